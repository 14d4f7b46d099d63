# Rates at the top level

The long runs drive the FPGA top level in Verilator against the tester link, the SDRAM model and the reference
model, which scores every flit as in the short runs. `make -C tb/top rates` runs the five tests of
`tb/top/test_rates.py`, each in its own simulation from power-up. Their model is built in a folder of its own
with a Verilator configuration that makes a few internal signals readable (the core clock, the RX and TX flit
stages of the link, the banks' input and stage-3 signals, the packer's offers and the SDRAM model's command
counters), because the top-level build exposes only the testbench's controls.

The runs below took commit 713d4f0 with the rate testbench added (`test_rates.py`, `scenarios_rates.py` and
the `rates` target), exported into a build folder, with `SEED=1`, five tests at a time and Verilator's own `-j 4`:

```
make -C tb/top rates JOBS=5 BUILD=<folder> VERILATOR_BASE="--timing -j 4 ..."
```

| Test | Seed | Result | Simulated | Wall |
|---|---|---|---|---|
| `test_link_full_rate` | 245045115 | pass | 2.94 ms | 331 s |
| `test_required_load` | 1643986674 | pass | 6.10 ms | 538 s |
| `test_required_load_interleaved` | 855834826 | pass | 5.05 ms | 467 s |
| `test_same_line_each_bank` | 565617482 | fail | 2.83 ms | 298 s |
| `test_drs_latency_at_maximum` | 1102736067 | pass | 2.54 ms | 274 s |

The bring-up to an active link (the link PLL's lock and two eye searches) takes 1.9 to 2.6 ms of each
simulation. The whole make run took 11 min 42 s, about 5 min of it the model build. The same run a little
earlier, with the machine's load average above 50 and without the stage-3 probe, gave the same figures in
20 min 34 s (829 to 1,215 s a test).

## Link at full rate

For 1 ms the host sends two MemInv a flit to lines it never caches, on top of the required load below, so that
every flit in both directions carries messages. Flits are counted at four places over the same window: the
tester's own flits as they start at its pins, the device's CRC check (`flit_end`, and `in_order` for a protocol
flit taken in sequence), the device's TX header stage and the tester's receiver.

| Counted at | Flits | Protocol flits | Idle | Replays or bad CRC |
|---|---|---|---|---|
| tester TX | 4,688 | 4,688 | 0 | 0 |
| device RX | 4,687 | 4,687 | | |
| device TX | 4,688 | 4,688 | | 0 |
| tester RX | 4,687 | 4,687 | 0 | 0 |

1 ms holds 4,687.5 flit times of 213.3 ns, so both directions carried a protocol flit in every flit time, with
50,000 core cycles counted in the window. The flits were about a third full (2 MemInv, 0.43 MemRd and 0.43
writes a flit one way, and their responses the other). The scoreboard matched 11,517 Cmp and 2,059 MemData with
no error. The latencies stayed at the floors, so 2,222 responses left late, and `LATE_RESPONSES` rose by exactly
as many.

## The required load

The host issues 4 M accesses a second, paced flit by flit: half MemRd, a quarter MemWr and a quarter MemWrPtl
with random byte enables, to lines drawn over the whole memory, so nearly every access opens a row. In
`test_required_load` each access draws its kind on its own. In `test_required_load_interleaved` the accesses
come in shuffled groups of two reads, a write and a partial write, so no long run of partial writes occurs.
Each phase lasts 1 ms after a lead-in of 100 flits, and every response is collected before the next one. The
search starts at the floors, raises each class by its worst lateness, and lowers it a slot at a time until a
response of that class is late. The SDRAM figures are the model's READ and WRITE commands (burst length 1, so one
data cycle each) over its clock cycles in the window.

| Mix | NDR | DRS | Rate | SDRAM data cycles | Refreshes | Late Cmp | Late MemData | `LATE_RESPONSES` |
|---|---|---|---|---|---|---|---|---|
| independent | 4 | 8 | 4.002 M/s | 73.2 % | 150 | 506, up to 7 slots | 1,730, up to 8 slots | 2,236 |
| independent | 11 | 16 | 3.998 M/s | 71.5 % | 150 | 1 | 1 | 2 |
| independent | 12 | 17 | 4.002 M/s | 71.5 % | 150 | 0 | 2 | 2 |
| independent | 12 | 18 | 4.002 M/s | 72.0 % | 150 | 0 | 0 | 0 |
| interleaved | 4 | 8 | 4.000 M/s | 72.0 % | 149 | 155, up to 1 slot | 1,862, up to 4 slots | 2,017 |
| interleaved | 5 | 12 | 4.000 M/s | 72.0 % | 150 | 0 | 0 | 0 |
| interleaved | 5 | 11 | 4.000 M/s | 72.0 % | 150 | 0 | 8 | 8 |

The device carried the load in every phase, and the scoreboard's late count equalled `LATE_RESPONSES` each time.
The controller refreshed every 6.7 µs, the longest gap being 7.06 µs against the 7.8 µs of tREFI. The data cycles
match the arithmetic of the SDRAM budget: a read or a full write moves 18 columns and a partial write 36, so the
load needs 22.5 of the 31.25 cycles a line, 72 %.

The lowest pair with no late response is NDR 12, DRS 18 for independent draws and NDR 5, DRS 12 for the
interleaved mix, with late responses one slot below in each class. At the floors the responses left at these
latencies (slots:count):

```
independent  NDR 4:1584 5:408 6:43 7:37 8:5 9:10 11:3
             DRS 8:266 9:727 10:626 11:246 12:92 13:20 14:11 15:7 16:1
interleaved  NDR 4:1887 5:155
             DRS 8:182 9:1058 10:723 11:79 12:2
```

Most MemData are ready 9 or 10 slots after their request under this load. The long tail of the independent mix
most likely comes from runs of partial writes, each of which holds the SDRAM for about 46 cycles, and the queue
they leave in front of the bridge. This was not traced further. Two earlier runs agree. The first, with the
independent mix on the same seed, gave the same four phases figure for figure. The second, with the interleaved
mix on the seed of `test_required_load`, also ended at NDR 5, DRS 12, with 4 late MemData at DRS 11.

The two required-load tests were run again with `SEED=2` (seeds 737571983 and 1241760851, 587 s and 559 s):

| Mix | NDR | DRS | Late Cmp | Late MemData |
|---|---|---|---|---|
| independent | 4 | 8 | 401, up to 8 slots | 1,682, up to 9 slots |
| independent | 12 | 17 | 0 | 0 |
| independent | 11 | 16 | 2 | 1 |
| interleaved | 4 | 8 | 162, up to 1 slot | 1,836, up to 4 slots |
| interleaved | 5 | 12 | 0 | 0 |
| interleaved | 5 | 11 | 0 | 8 |

With this seed the independent mix needs DRS 17 instead of 18, and the other three figures hold. We take NDR 12,
DRS 18 as the lowest pair for the required load, and NDR 5, DRS 12 where the host spreads its partial writes
evenly.

## Same line back to back

For each bank in turn the host sends MemInv meta I to one line of that bank as fast as its credits allow, and the
bank's `input_take` is counted every core cycle over 10.7 µs (535 cycles). Every bank took 167 or 168
operations, 0.312 a cycle. The target is one a cycle, so the test fails.

| Bank | Operations | Cycles | A cycle | Req waiting untaken | Stage 3 waiting for a scheduler entry |
|---|---|---|---|---|---|
| 0 | 167 | 535 | 0.312 | 368 | 368 |
| 1 | 167 | 535 | 0.312 | 368 | 367 |
| 2 | 167 | 536 | 0.312 | 369 | 368 |
| 3 | 167 | 535 | 0.312 | 368 | 369 |
| 4 | 167 | 535 | 0.312 | 368 | 367 |
| 5 | 168 | 535 | 0.314 | 367 | 367 |
| 6 | 167 | 535 | 0.312 | 368 | 367 |
| 7 | 167 | 535 | 0.312 | 368 | 369 |

The bank loop is not the limit. In every cycle in which a Req waited at the head of its queue and the bank took
nothing, stage 3 was stalled waiting for `alloc_ready` from its scheduler, while the scheduler still had room.
The scheduler runs allocations, frees and calendar splices through one operation port and never grants two
allocations in consecutive cycles. Every MemInv takes an entry and later frees it, so a scheduler allocates about
once every 3.2 cycles, and its two banks share that rate. Traffic spread over all four schedulers should still
reach the tracker's one message a cycle (four times 0.31), but one line, or one pair of banks, cannot. Spread
traffic was not measured this way. Because the requests wait in the Req queue while their deadlines run from
arrival, 2,090 of the 2,130 Cmp left late, all of them counted. No fix was made in this run.

## DRS latency at 200 µs

`LATENCY_DRS` was written with 1,023 and read back 937, the interface document's maximum (199.9 µs). Reads then
ran for 400 µs at 0.6 M a second, spread evenly over the eight banks. Rate times latency puts about 30 lines in
each scheduler's quarter of the read buffer (32 lines), and the buffer would be full at 0.64 M a second.

| Reads | MemData at the pins | Latency at the pins | Off their slot | `LATE_RESPONSES` |
|---|---|---|---|---|
| 240 | 240 | 120,000.000 UI for every one | 0 | +0 |

120,000 UI is 128 × 937 + 64 UI, so every response left on its slot.

## Run again on e6b10b0

The five tests were run again on the RTL of e6b10b0 (the scheduler's line groups and drains for the fence, the
queued trace and the link's core side held in reset with the link domains), `SEED=1`, five at a time, in a
worktree of that commit with the uncommitted test changes of the day, under a load average of about 16:

| Test | Result | Figures |
|---|---|---|
| `test_link_full_rate` | pass | 4,688 flits each way in 1 ms, every one a protocol flit; 2,269 late, all counted |
| `test_required_load` | pass | 4.00 M/s, SDRAM data cycles 71.5 to 73.2 %, refresh gap at most 7.06 µs; lowest pair NDR 12, DRS 18 (DRS 17 gives 2 late) |
| `test_required_load_interleaved` | pass | 4.00 M/s, 72.0 %; lowest pair NDR 5, DRS 12 (DRS 11 gives 9 late) |
| `test_same_line_each_bank` | fail | 167 or 168 operations in 535 cycles in every bank, 0.312 a cycle |
| `test_drs_latency_at_maximum` | pass | 240 MemData at 120,000 UI each, 0 off their slot |

Every figure is within a few responses of the run on 713d4f0, so the fence's line groups cost nothing at the
required load, and same-line traffic is still held to the scheduler's allocation rate.

With the scoreboard that judges late responses from the device's own events (d09025f, and b5f58b4 for a latency
write before the first read), `test_link_full_rate`, both required-load tests and `test_drs_latency_at_maximum`
pass again on `SEED=1`, and `test_same_line_each_bank` fails with the same 0.312 a cycle.

## Two more draws at NDR 12, DRS 18

`test_required_load` was run with `SEED=3` and `SEED=4` (seeds 1850718657 and 1071702091) on the RTL of 7def540,
whose data path is that of e6b10b0, with `RATE_LATENCIES="12,18"`, so each ran the one pair for 1 ms and no
search. Each took about 290 s of simulation after a shared model build.

| Seed | Rate | SDRAM data cycles | NDR at the pins | DRS at the pins | `LATE_RESPONSES` |
|---|---|---|---|---|---|
| 3 | 4.000 M/s | 72.4 % | 12:2100 | 18:1985 21:1 | +1 |
| 4 | 4.001 M/s | 72.1 % | 12:2078 13:1 | 18:2007 | +1 |

Neither draw is clean at 12 and 18. Seed 4 left one Cmp of a write one slot late, and seed 3 one MemData three
slots late, each counted and matched by the scoreboard. The lowest clean pair therefore moves by at least three
DRS slots between draws of the same traffic, and the specification states the figures as measurements with a
margin of four slots.

## Not shown or not checked

- The directory bank's one operation a cycle under same-line traffic is not shown at the top level, because the
  scheduler's allocation rate limits it to 0.31 (see above).
- Each latency pair was run for 1 ms on three seeds at most (12 and 18 on seeds 1, 3 and 4). The lowest pair is
  a sample of the tail: seeds 1 and 2 differ by a slot in DRS, and seed 3 left a MemData three slots late at
  DRS 18. The two mixes differ by 7 slots in
  NDR and 6 in DRS, so the figure depends on how bursty the host's partial writes are.
- The full-rate test fills about a third of each flit's slots. It shows a protocol flit in every flit time, not
  full flits.
- The read-buffer limit itself was not run: reads above 0.64 M a second at 937 slots, where the schedulers should
  stop allocating and the credits slow the tester, and reads that land unevenly on the schedulers.
- No CRC errors, replays, resets or clock drift were injected during the long runs. Apart from the two
  required-load tests, only `SEED=1` was run.
- The runs took an exported copy of the commit plus the new files, not a clean checkout.

Each check of these tests was seen to fail once on a bad input, in a separate run kept out of the repository: a
flit count against a wrong flit time, the link without the MemInv filler (idle flits both ways), a write pool of
one line (writes not sent), one message a flit into a bank over 5 µs, a wrong register maximum, a planted latency
sample and a late count that rises. The phase checks and the latency search were fed made-up phases in Python,
including a search cut short and a class that is late where it was clean before.
