# crescograph-cxl

A pre-silicon prototype of a CXL.mem Type-3 memory-expander controller in SystemVerilog, on a Lattice
LFE5U-85F (grade 8, CABGA554). The protocol tester sends 256-byte flits over a 9.6 Gb/s source-synchronous LVDS
link. An ASIC-style 50 MHz core locked to the link tracks host-cached lines in eight directory banks, holds each
response until a deadline that the host programs per class, and stores lines in a 32-bit SDR SDRAM with inline
SECDED. A gigabit RGMII port carries the registers and a trace stream over reliable UDP.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | everything visible at the link, the registers and the UDP port: flits, CRC, training, replay, credits, message encoding, directory semantics, ordering, the latency rule, registers, trace, SDRAM line format, ECC |
| `doc/specification.rst` | clocks, units, derived rates and sizes, latency floors, SDRAM budget, resets, clock loss, error handling, model checking |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/pins.rst` | pin and bank plan |
| `models/` | Murphi models of the message protocol and of the directory bank pipeline |
| `model/cxmodel` | bit-exact Python model of the interface document, which the testbenches score against |
| `model/cxhost` | Python host library for the UDP register and trace port |
| `runs/` | run records: out-of-context timing, the stand-in top level, the full design |

## Source layout

| Folder | Contents |
|---|---|
| `rtl/cells` | the cell library's generic models (memories, clock gate, divider, synchronizers) |
| `rtl/ecp5` | the ECP5 wrappers of the cells, the FPGA clocking and the link I/O cells |
| `rtl/link` | flit link: training, alignment, deskew, framing, CRC, replay, credits |
| `rtl/core` | core: unpacker, tracker, directory banks, arbiter, schedulers, packer, registers, trace, `cx_core` |
| `rtl/sdram` | SDRAM controller and its core-side bridge |
| `rtl/host` | host port: RGMII MAC, ARP, IPv4 and UDP, reliable transport, register bridge, trace stream |
| `rtl/top` | the FPGA top level `cx_top` |
| `constraints` | pin table and the LPF generated from it |
| `flow` | synthesis, place and route, and pack scripts |
| `tb` | unit benches, the behavioural ECP5 primitive models, and the top-level testbench (`tb/top`) |
| `tests` | model tests (`tests/model`) and test inputs (`tests/cases`) |

## Building and testing

The tools are the ones on the project's machine image: Yosys with `read_slang`, nextpnr-ecp5, ecppack,
Verilator 5, Icarus Verilog, Python 3.11, and rumur for the models. `.ci/run` installs the Debian and Python
packages it uses (pytest, docutils, cocotb) and calls the test command.

| Command | What it does | Time |
|---|---|---|
| `make test` | the test command that CI runs: lint, documents, model tests and self-test, cell mapping, pin and flow checks, the planted-fault table, synthesis of the whole design and packing, and the short top-level testbench with the loopback bench | about 15 min |
| `make lint` | Verilator `-Wall` on the core and the FPGA top level with the waivers of `flow/lint.vlt` | 1 min |
| `make planted-faults` | every open row of `tests/cases/planted_faults.csv` planted in its own copy and caught by its check | 6 min |
| `make pnr` | place, route and pack the whole design on the committed seed (`SEED=n` for another) | see `runs/` |
| `make ooc` | each unit alone out of context, a third faster than its clock | not timed as one target |
| `make test-top-short`, `make test-top-long` | the top-level testbench on the real top level, 4 and 13 tests, with the loopback bench | 15 min, 40 min |
| `make test-ecp5-models` | the behavioural ECP5 primitive models and the cells on them | 4 min |
| `make model` | both Murphi models, and the old rules and planted faults that must each fail | 6 to 12 min |

Unit benches have their own entry points under `tb/` (`tb/sdram/Makefile`, `tb/core/*/run.py` or `Makefile`,
`tb/link/run.sh`, `tb/host`). A top-level test listed in `tb/top/known_misses.txt` is reported as a known miss
when it fails and fails the run when it passes, so the list always matches the known issues below.

## Status

The top-level figures come from commit 13e79f8 (`make test-top-long`) and the synthesis figures from commit
07b7d9d (`runs/full-design.md`), whose RTL differs from 13e79f8 in the bank's eviction stall and the link's
reset. The run
records name their own commits.

Met:
- The interface document, the specification and the review table exist, and the review table names a covering test
  or run for every finding. The documents parse without warnings (`make check-docs`).
- The reference model passes 397 tests written from the interface document, and its co-simulation with a CXL 3 host
  model passes. 36 bugs planted in copies of the model are each caught (`tests/model/mutate.py`).
- Both Murphi models pass, and every old rule and planted fault fails for its stated reason (`make model`).
- Every top-level port has a pin and an I/O standard from the Trellis database, and the check finds all twelve
  planted pin faults.
- The real top level trains with the tester at the pins, and reads and writes of every class and size, same-line
  traffic back to back, directory evictions with BISnp and BIRsp, a writeback crossing a snoop, BIConflict, 17 and
  more requests parked on one entry, the idle latency at the floors with drifting clocks, and the idle latency over
  tester retrains, register retrains, clock losses and core resets pass the top-level testbench against the
  reference model. The harness's check that the device's flit stage follows a whole eye search fails, as it
  should, when the link control's old restart condition is put back (flit stage 0.02 µs after a restart). The idle latency is exactly 128 L + 64 UI at the pins (1,088 UI for DRS at 8 slots,
  576 UI for NDR at 4), and TX flit k leaves exactly 64 UI after RX flit k in every training.
- CI lints, runs the short top-level testbench, synthesizes and packs the whole design, and catches all five open
  rows of the planted-fault table, one of them in the LPF. `.ci/run` passed on a clean clone of b3ef325 with an
  empty HOME in 13 min 46 s.
- Each core unit meets 67 MHz out of context, the SDRAM controller and the host port 167 MHz, and the link
  200 MHz on both link clocks on three of four seeds (`runs/ooc-units.md`).
- The whole design synthesizes (56,047 LUT4s, 2,966 carry cells, 697 distributed-RAM cells, 47,878 flip-flops and
  165 block RAMs) and packs into 68,605 of the device's 83,640 logic cells (82 %).

Open: see Known issues. Four of the thirteen top-level tests fail, and no place-and-route run of the whole
design has finished routing (`runs/full-design.md`).

## Known issues

Misses of targets, failing tests and parts not yet built, each with its reason.

1. **Responses around a latency write or an SDRAM reset leave before the scoreboard has them.** In
   `test_latency_change_mid_traffic` and `test_sdram_reset_mid_traffic` some responses leave earlier than the
   reference model's slot. The scheduler remembers one latency change a class and gives a request the value of
   its arrival from it, so a request that waits in the bank and SDRAM queues across two changes gets the newer
   one. Under that test's load (1,340 late responses) requests wait longer than the 80 flits between writes,
   which makes this the leading candidate; the scoreboard's window for requests that arrive while a write is on
   its way is the other. Not settled.
2. **LATE_RESPONSES counts a few more responses than leave late around resets.** In
   `test_each_reset_mid_traffic` the counter rose by 1 to 6 more than the late responses the testbench saw
   in each stretch between two resets (for example 144 against 138), while every response and snoop was
   scored. Responses that a reset drops after their slot has passed are the likely difference. Not settled.
3. **Three write completions leave one TX flit early around replays** in `test_crc_errors_and_replays`. They
   belong to MemWr messages near a flit that the tester corrupted and the device had replayed; the arrival that
   the device and the scoreboard give such a message differs by one flit. The other 507 responses and 74
   replayed flits match.
4. **Place and route has not finished.** The whole design fills 82 % of the logic cells, and no routing run has
   completed: router1 in the first attempt, router2 on seeds 1 and 2 (overuse fell to 33,378 wires and then
   rose), router1 on seeds 4 and 5 of the synthesis of 48950be (43,841 and 47,463 of 315,962 arcs left after two
   to three hours) and on seeds 1 and 2 of the synthesis of 07b7d9d (57,897 and 52,612 left after 100 minutes).
   The placement estimates fail every clock but `eth_rx_clk`, `core_clk` at 33.8 to 37.2 MHz against 50 MHz. No
   routed worst path, hold figure or achieved frequency exists. Routing the design needs its utilization down
   first (`runs/full-design.md`).
5. **Utilization is above the estimates.** 66,161 LUT4 positions (79 %, counting two for each carry cell and
   six for each distributed-RAM cell) and 165 block RAMs (79 %) against the estimates of 53,000 and 148. The
   largest overruns, counted on the synthesis of 48950be, are the schedulers (about 2,200 LUT4s and 2,330
   flip-flops each against 1,500), the memory arbiter (3,386 LUT4s, in no budget line), the tracker (3,571), the link (7,745 LUT4s against
   4,000) and the unpacker's RwD data store (15 block RAMs, because the DP16KD wrapper tiles at 18 bits wide; a
   36-bit PDPW16KD mapping would make it 8).
6. **Out-of-context misses.** The SDRAM subsystem closes 125 MHz but not the third in hand (142 to 155 MHz
   against 167 MHz). The link's rx_sclk misses 200 MHz on one seed of four by 0.01 ns.
7. **Responses are late under heavy load.** At the floors and 70 to 80 % of the link rate many responses miss
   their slot while the SDRAM queue is long (1,340 of 2,818 in `test_latency_change_mid_traffic`). The interface
   document allows this and the device counts them; the testbench checks that `LATE_RESPONSES` rises by exactly
   the number it sees. Whether the floors should be higher is not settled.
8. **Scheduler and packer under load.** A response is guaranteed its exact slot only when at most two responses,
   one with data, fall in its slot. The packer takes one offer a cycle, so a flit carries at most 11 one-slot
   messages, against 15 in the reference model. A scheduler's read buffer keeps about 22 of its 32 lines usable, so
   2 M reads a second at 64 µs is not met for one scheduler's share.
9. **The fence names only a line's last served response.** With two state-granting requests to one line
    outstanding and a latency decrease between them, a snoop can leave before the older response. A CXL 3 host
    keeps one transaction a line; the ordering checker counts the case.
10. **A poisoned SDRAM word with one more flipped bit can be miscorrected** (measured 22 % of such cases),
    because the (72,64) code's weight-5 columns collide with the inverted check pattern.
11. **The ordering checker's early-snoop input is tied low** in `cx_core`; the scheduler does not yet report it.
    The link's `event_link_reset` output is unused, which makes one planted fault equivalent.
12. **The reference model differs from the RTL in a few corners:** it counts every directory read's correction
    where the bank counts only used ones, it invalidates on BIRsp whether or not the entry still holds the line, it
    does not count responses held back by a flit the link did not open as late, and it packs up to 15 messages a
    flit.
13. **The I/O trim of the link is taken from our primitive models.** TX flit k leaves 64 UI after RX flit k
    with a trim of 7 UI for DELAYF, IDDRX2F and ODDRX2F; the real cells must be measured on the first board.
14. **Not built yet:** the long Verilator runs that show the rates, line coverage, the netlist smoke test, the
    four-state Icarus run, the routed-delay report of every clock crossing, the I/O timing budgets, the run at 200
    µs latency, and timing of the other seeds.
15. **nextpnr does not time paths between clock nets,** and its `set_false_path` does nothing, so the
    phase-locked crossings between `rx_sclk`, `tx_sclk` and `core_clk` are bounded only by the design's
    construction and the hold-window assertions, not by a routed-delay report yet.
