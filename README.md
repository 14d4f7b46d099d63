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
| `make test` | the test command that CI runs: lint, documents, model tests and self-test, cell mapping, pin and flow checks, the hold and crossing checks on their cases, the planted-fault table, synthesis of the whole design and packing with the I/O-register check, and the short top-level testbench with the loopback bench | about 15 min |
| `make lint` | Verilator `-Wall` on the core and the FPGA top level with the waivers of `flow/lint.vlt` | 1 min |
| `make planted-faults` | every open row of `tests/cases/planted_faults.csv` planted in its own copy and caught by its check | 6 min |
| `make pnr` | place, route and pack the whole design on the committed seed (`SEED=n` for another) | see `runs/` |
| `make ooc` | each unit alone out of context, a third faster than its clock | not timed as one target |
| `make test-top-short`, `make test-top-long` | the top-level testbench on the real top level, 4 tests, or 21 tests on three seeds each, with the loopback bench | 15 min, about 3 h with 6 jobs |
| `make test-top-rates` | the long top-level runs at the stated rates (`runs/rates.md`) | 12 min |
| `make test-reset-ports` | each of the twelve reset-port assertions planted with a fault and required to fire | about 1 h |
| `make utilization` | utilization by unit beside the requirements' estimates, from a flat and a kept-hierarchy synthesis | 20 min |
| `make timing-signoff RUN=dir SEED=n` | hold slack per clock from the routed SDF, and every clock crossing against `constraints/crossings.csv` | 2 min |
| `make check-timing-scripts` | the hold and crossing checks on routed test cases, with a planted hold violation and an unlisted crossing that must fail (in `make test`) | 1 min |
| `make test-ecp5-models` | the behavioural ECP5 primitive models and the cells on them | 4 min |
| `make model` | both Murphi models, and the old rules and planted faults that must each fail | 6 to 12 min |

Unit benches have their own entry points under `tb/` (`tb/sdram/Makefile`, `tb/core/*/run.py` or `Makefile`,
`tb/link/run.sh`, `tb/host`). A top-level test listed in `tb/top/known_misses.txt` is reported as a known miss
when it fails and fails the run when it passes, so the list always matches the known issues below.

## Status

The top-level figures come from commit c6e6fc3 (`make test-top-long`) and the synthesis, place-and-route and
timing figures from commit 3056b9c (`runs/full-design.md`), whose RTL differs from c6e6fc3 in the packer's late
counting, the core's request edge detector and packer reset, and the link TX reset synchronizer. The run records
name their own commits.

Met:
- The interface document, the specification and the review table exist, and the review table names a covering test
  or run for every finding. The documents parse without warnings (`make check-docs`).
- The reference model passes 397 tests written from the interface document, and its co-simulation with a CXL 3 host
  model passes. 36 bugs planted in copies of the model are each caught (`tests/model/mutate.py`).
- Both Murphi models pass, and every old rule and planted fault fails for its stated reason (`make model`).
- Every top-level port has a pin and an I/O standard from the Trellis database, and the check finds all twelve
  planted pin faults.
- All fourteen top-level tests and the six loopback tests pass on the real top level against the reference model,
  one seed each (c6e6fc3): link training; reads and writes of every class and size; same-line traffic back to
  back; directory evictions with BISnp and BIRsp; CRC errors both ways with replays, including a replay of the full
  32 flits; a writeback crossing a snoop; BIConflict; 17 and more requests parked on one entry; an SDRAM reset in
  mid-traffic; latency decreases and increases in mid-traffic; the idle latency at the floors with drifting
  clocks; the idle latency over tester retrains, register retrains, clock losses and core resets; each reset
  alone in mid-traffic; and a core reset before and after a register retrain, which holds the link in the flit
  stage without a new eye search (that test fails with the core's old request edge detector). `LATE_RESPONSES`
  rises by exactly the number of late responses the testbench sees, except for the allowance of known issue 12.
  The harness's check that the device's flit stage follows a whole eye search fails, as it should, when the link
  control's old restart condition is put back. The idle latency is exactly 128 L + 64 UI at the pins (1,088 UI for
  DRS at 8 slots, 576 UI for NDR at 4), and TX flit k leaves exactly 64 UI after RX flit k in every training.
- CI lints, runs the short top-level testbench, synthesizes and packs the whole design, and catches all five open
  rows of the planted-fault table, one of them in the LPF. `.ci/run` passed on a clean clone of 17e2a81 with an
  empty HOME in 12 min 40 s.
- Each core unit meets 67 MHz out of context, the SDRAM controller and the host port 167 MHz, and the link
  200 MHz on both link clocks on three of four seeds (`runs/ooc-units.md`).
- The whole design synthesizes (53,105 LUT4s, 2,965 carry cells, 842 distributed-RAM cells, 43,246 flip-flops and
  165 block RAMs), packs into 66,527 of the device's 83,640 logic cells (79 %), and was placed and routed to
  completion on three seeds (router1 in 99 to 150 minutes), with the run record, worst paths and placement
  picture in `runs/full-design.md`. `rx_sclk` (198 to 218 MHz) and `eth_rx_clk` (132 to 162 MHz) meet their
  clocks, and the routed phase-locked crossings (at most 2.68 to 2.88 ns) are inside their 10 ns budget.

Open: see Known issues. Timing fails on four clocks in the routed runs, `core_clk` at 42.8 to 44.5 MHz against
50 MHz.

## Known issues

Misses of targets, parts not yet built and weaknesses found, each with its reason.

1. **Timing fails on four clocks in the routed runs** (seeds 1 to 3, synthesis of 3056b9c; best of the three):
   `core_clk` 44.45 MHz against 50 MHz, `tx_sclk` 131.42 MHz against 150 MHz, `sdram_clk` 101.86 MHz against
   125 MHz and `eth_clk` 117.40 MHz against 125 MHz. Routing is three quarters or more of each failing path, and
   each clock's worst path has the same cause on all three seeds. The `core_clk` path is the
   scheduler-to-packer offer and take of one cycle, spread across the die (22.50 to 23.35 ns, 17.1 to 18.0 ns of
   it routing); the `tx_sclk` path is the release of the TX reset, which crosses the die twice; the `sdram_clk`
   path runs along the top edge inside the SDRAM controller; the `eth_clk` paths are in the host port. Commit
   cdd33e7 gives the TX logic a reset synchronizer of its own for the `tx_sclk` path; its two runs were stopped
   unfinished (35,000 and 40,000 arcs left after 97 minutes of routing), so the fix is not yet confirmed.
   No hold figure exists, because nextpnr prints no hold analysis for ECP5 (`runs/full-design.md`).
2. **Utilization is above the estimates.** 64,087 LUT4 positions (77 %, counting two for each carry cell and six
   for each distributed-RAM cell) and 165 block RAMs (79 %) against the estimates of 53,000 and 148, on the
   synthesis of 3056b9c. The largest overruns, counted on the synthesis of 48950be, are the schedulers (about
   2,200 LUT4s and 2,330 flip-flops each against 1,500), the tracker (3,571), the link (7,745 LUT4s against 4,000,
   two 256-bit CRC steps of about 1,700 each) and the unpacker's RwD data store (15 block RAMs, because the DP16KD
   wrapper tiles at 18 bits wide; a 36-bit PDPW16KD mapping would make it 8). At 82 % of the logic cells no run
   finished routing; the write buffer of 3056b9c brought it to 79 %, and router1 then finished in 99 minutes.
3. **Out-of-context misses.** The SDRAM subsystem closes 125 MHz but not the third in hand (142 to 155 MHz
   against 167 MHz). The link's rx_sclk misses 200 MHz on one seed of four by 0.01 ns.
4. **Responses are late under heavy load.** At the floors and 70 to 80 % of the link rate many responses miss
   their slot while the SDRAM queue is long (1,082 of 2,818 in `test_latency_change_mid_traffic`). The interface
   document allows this and the device counts them; the testbench checks that `LATE_RESPONSES` rises by exactly
   the number it sees. Whether the floors should be higher is not settled.
5. **Scheduler and packer under load.** A response is guaranteed its exact slot only when at most two responses,
   one with data, fall in its slot. The packer takes one offer a cycle, so a flit carries at most 11 one-slot
   messages, against 15 in the reference model. A scheduler's read buffer keeps about 22 of its 32 lines usable, so
   2 M reads a second at 64 µs is not met for one scheduler's share.
6. **The fence names only a line's last served response.** With two state-granting requests to one line
   outstanding and a latency decrease between them, a snoop can leave before the older response. A CXL 3 host
   keeps one transaction a line; the ordering checker counts the case.
7. **A poisoned SDRAM word with one more flipped bit can be miscorrected** (measured 22 % of such cases),
   because the (72,64) code's weight-5 columns collide with the inverted check pattern.
8. **The ordering checker's early-snoop input is tied low** in `cx_core`; the scheduler does not yet report it.
   The link's `event_link_reset` output is unused, which makes one planted fault equivalent.
9. **The reference model differs from the RTL in a few corners:** it counts every directory read's correction
   where the bank counts only used ones, it invalidates on BIRsp whether or not the entry still holds the line, it
   does not count responses held back by a flit the link did not open as late, it packs up to 15 messages a
   flit, and it has no SDRAM timing.
10. **The top-level scoreboard relaxes three checks where the model cannot know the device's timing.** When a
    response's data are late on the device, a response behind it in the model's order may take its room first, so
    a response at or after its deadline is accepted while one the model packed ahead of it is still owed; the
    packing order among ready responses is therefore checked exactly only by the loopback bench. A request that
    arrives while a latency write is on its way may take either latency, and one that leaves exactly on the other
    latency's slot is counted on time. Device flits that arrive after the tester's own link went down are scored
    only for their late count. Every top-level test has been run with one seed.
11. **`DROPPED_ON_RESET` misses responses the packer had already taken** when a reset dropped them, while the
    reference model counts them. No top-level test checks this register.
12. **A clock loss can cut off flits whose late responses were counted.** The device counts a late response when
    it begins to send its flit, about a flit time before the pins, so up to two flits counted before the loss is
    detected can be cut off. The interface document says so, and the testbench's late-count check allows up to 30
    more counted than seen in a stretch with a clock loss, so an overcount of that size there would go unseen.
13. **The I/O trim of the link is taken from our primitive models.** TX flit k leaves 64 UI after RX flit k
    with a trim of 7 UI for DELAYF, IDDRX2F and ODDRX2F; the real cells must be measured on the first board.
14. **Not built yet:** the long Verilator runs that show the rates, line coverage, the netlist smoke test, the
    four-state Icarus run, the I/O timing budgets, the run at 200 µs latency, and a hold analysis.
15. **nextpnr only reports paths between clock nets.** It prints the worst routed path of each pair of clocks
    without checking it, and its `set_false_path` does nothing. The phase-locked crossings between `rx_sclk`,
    `tx_sclk` and `core_clk` were at most 2.68 to 2.88 ns in the routed runs against their 10 ns budget, a figure of the
    data path alone, without the skew between the PLL outputs; the hold-window assertions check them in
    simulation.
