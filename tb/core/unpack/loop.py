#!/usr/bin/env python3
"""The unpacker and packer behind two real links: stimulus from the model, then every message scored."""

import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from cxmodel.flit import core_words_to_flit  # noqa: E402
from cxmodel.messages import (CLASS_OF, CODES, NAME_OF, SLOT_BYTES, SLOT_COUNT, Message,  # noqa: E402
                              decode_slots, encode_slots)
from test_unpacker import Host, expected_messages  # noqa: E402

LINK_SOURCES = ["cx_link_pkg.sv", "cx_link_crc_data.sv", "cx_link_beat.sv", "cx_link_delay_line.sv",
                "cx_link_rx_lane.sv", "cx_link_rx.sv", "cx_link_rx_core.sv", "cx_link_control.sv", "cx_link_tx_core.sv",
                "cx_link_tx.sv", "cx_link.sv"]
RESPONSES = ["Cmp", "Cmp-S", "Cmp-E", "BIConflictAck", "MemData"]
META = {"Cmp": 0, "Cmp-S": 1, "Cmp-E": 2, "BIConflictAck": 0, "BISnpInv": 0, "BISnpData": 0}


def host_stimulus(rng, flits):
    host = Host(rng)
    host.malformed_rate = 0.05
    lines, expected, malformed = [], {name: [] for name in ("Req", "RwD", "BIRsp")}, 0
    for number in range(flits):
        host.mix = (rng.random(), rng.random(), rng.random())
        slots, _, _ = host.build(True)
        messages, bad = expected_messages(slots)
        malformed += bad
        counts = [sum(1 for m in messages if CLASS_OF[m.name] == name) for name in ("Req", "RwD", "BIRsp")]
        for message in messages:
            expected[CLASS_OF[message.name]].append((number, message))
        raw = bytes(8) + slots + bytes(8)
        words = [int.from_bytes(raw[32 * c:32 * c + 32], "little") for c in range(8)]
        lines.append(" ".join(str(count) for count in counts) + " " + " ".join(f"{w:064x}" for w in words))
    return lines, expected, malformed


def scheduler_stimulus(rng, count):
    items = [[] for _ in range(4)]
    for _ in range(count):
        scheduler = rng.randrange(4)
        # Bursts: many items due in one slot fill flits and make some late
        delay = rng.choice([rng.randrange(1500), 200, 201, 700])
        if rng.random() < 0.15:
            name = rng.choice(["BISnpInv", "BISnpData"])
            message = Message(name, tag=rng.getrandbits(16), line=rng.getrandbits(31))
            data = rng.getrandbits(512)
        else:
            name = rng.choice(RESPONSES)
            if name == "MemData":
                payload = rng.randbytes(64)
                message = Message(name, tag=rng.getrandbits(16), line=rng.getrandbits(31), meta=rng.randrange(3),
                                  poison=rng.getrandbits(1), data=payload)
                data = int.from_bytes(payload, "little")
            else:
                message = Message(name, tag=rng.getrandbits(16), line=rng.getrandbits(31), meta=META[name])
                data = rng.getrandbits(512)
        items[scheduler].append((delay, message, data, rng.getrandbits(9)))
    for scheduler in items:
        scheduler.sort(key=lambda item: item[0])
    return items


def fields(message):
    data = int.from_bytes(message.data, "little") if message.data is not None else 0
    return (CODES[message.name], message.meta, message.tag, message.line, message.be, data)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flits", type=int, default=800)
    parser.add_argument("--items", type=int, default=3000)
    parser.add_argument("--rtl", default=str(ROOT / "rtl/core"))
    parser.add_argument("--build", default=str(ROOT / "build/unpack/loop"))
    arguments = parser.parse_args()

    build = Path(arguments.build)
    stimulus = build / f"seed_{arguments.seed}"
    stimulus.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)

    host_lines, expected, malformed = host_stimulus(rng, arguments.flits)
    (stimulus / "host_flits.hex").write_text("\n".join(host_lines) + "\n")
    items = scheduler_stimulus(rng, arguments.items)
    for index, scheduler in enumerate(items):
        (stimulus / f"scheduler_{index}.hex").write_text("".join(
            f"{delay} {CODES[m.name]:02x} {m.meta} {m.poison} {m.tag:04x} {m.line:08x} {tracker:03x} {data:0128x}\n"
            for delay, m, data, tracker in scheduler))

    binary = build / "obj" / "tb_link_loop"
    sources = ([ROOT / "rtl/cells/cx_sram_1r1w.sv", ROOT / "rtl/cells/cx_reset_sync.sv", ROOT / "rtl/core/cx_pkg.sv"]
               + [ROOT / "rtl/link" / name for name in LINK_SOURCES]
               + [Path(arguments.rtl) / "cx_unpacker.sv", Path(arguments.rtl) / "cx_packer.sv",
                  ROOT / "tb/link/tb_link_channel.sv", ROOT / "tb/link/tb_stoppable_clock.sv",
                  ROOT / "tb/core/unpack/tb_link_loop.sv"])
    command = ["verilator", "--binary", "--timing", "--assert", "-O3", "-Wno-fatal", "-Wno-WIDTH",
               "-Wno-UNUSEDSIGNAL", "-Wno-PINCONNECTEMPTY", "--top-module", "tb_link_loop",
               "--Mdir", str(build / "obj"), "-o", "tb_link_loop"] + [str(s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        print(result.stdout[-3000:], result.stderr[-3000:])
        print("FAIL build")
        return 1
    run = subprocess.run([str(binary), f"+seed={arguments.seed}", f"+stimulus={stimulus}"],
                         capture_output=True, text=True, cwd=ROOT)
    log = run.stdout + run.stderr
    (stimulus / "run.log").write_text(log)

    failures = []
    for line in log.splitlines():
        if "FAIL" in line or "%Error" in line or "Assertion failed" in line:
            failures.append(line)
    if "simulation done" not in log:
        failures.append("the simulation did not finish")

    # Unpacker: every message the model decodes from the host's flits, in order per class
    got = {"Req": [], "RwD": [], "BIRsp": []}
    goods = []
    malformed_seen = 0
    unpacked_file = stimulus / "unpacked.txt"
    for line in unpacked_file.read_text().splitlines() if unpacked_file.exists() else []:
        parts = line.split()
        if parts[0] == "malformed":
            malformed_seen += 1
            continue
        if parts[0] == "good":
            goods.append(int(parts[1]))
            continue
        code, meta, tag, line_address, be, arrival, data = parts[1:]
        got[parts[0]].append(((int(code, 16), int(meta), int(tag, 16), int(line_address, 16), int(be, 16),
                               int(data, 16)), int(arrival)))
    checked = 0
    for name in got:
        want = expected[name]
        if len(got[name]) != len(want):
            failures.append(f"{name}: {len(got[name])} messages unpacked, the model decodes {len(want)}")
        for (fields_got, arrival), (number, message) in zip(got[name], want):
            if fields_got != fields(message):
                failures.append(f"{name}: unpacked {fields_got}, model {fields(message)}")
                break
            # Host flit k is the k-th flit the device's link passed as good
            if number >= len(goods) or arrival != goods[number] % 1024:
                failures.append(f"{name}: host flit {number} arrives as {arrival}, the link numbered it "
                                f"{goods[number] if number < len(goods) else 'never'}")
                break
            checked += 1
    if malformed_seen != malformed:
        failures.append(f"event_malformed {malformed_seen} times, the model finds {malformed} malformed flits")

    # Packer: the flits the tester received carry the taken messages, in order, encoded bit for bit
    taken_file = stimulus / "taken.txt"
    taken = [tuple(map(int, line.split())) for line in taken_file.read_text().splitlines()] \
        if taken_file.exists() else []
    sent = [items[scheduler][index][1] for scheduler, index in taken]
    received = []
    received_file = stimulus / "received.txt"
    flits = received_file.read_text().splitlines() if received_file.exists() else []
    for line in flits:
        raw = core_words_to_flit([int(word, 16) for word in line.split()])
        slots = raw[8:8 + SLOT_BYTES * SLOT_COUNT]
        try:
            messages = decode_slots(slots, "d2h")
        except Exception as error:
            failures.append(f"received flit does not decode: {error}")
            break
        if encode_slots(messages) != slots:
            failures.append("received flit differs from the model's encoding of its messages")
            break
        received.extend(messages)
    key = [(m.name, m.tag, m.line, m.meta, m.poison, m.data) for m in received]
    want = [(m.name, m.tag, m.line, m.meta, m.poison, m.data) for m in sent]
    if key != want:
        first = next((i for i, (a, b) in enumerate(zip(key, want)) if a != b), min(len(key), len(want)))
        failures.append(f"tester received {len(key)} messages, packer took {len(want)}, first difference at {first}")
    if len(want) != sum(len(s) for s in items):
        failures.append(f"{len(want)} of {sum(len(s) for s in items)} scheduler items taken")

    summary = next((line for line in log.splitlines() if line.startswith("summary")), "no summary")
    print(summary)
    print(f"unpacked messages checked {checked}, malformed flits {malformed}, packed messages checked {len(key)} "
          f"in {len(flits)} flits")
    for failure in failures[:20]:
        print("FAIL", failure)
    print(f"seed {arguments.seed}: {'pass' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
