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
| `rtl/cells` | the cell library's generic models (memories, clock gate, divider, synchronizers). The divider's output edges fall on rising edges of its input (its rise on a falling edge for an odd ratio) at a phase that is random after each reset, as the PLL output that it maps onto is after each lock, and logic on it is held in reset until `locked` |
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
| `make test` | the test command that CI runs: lint, documents, model tests and self-test, cell mapping, pin and flow checks, the hold and crossing checks on their cases, the planted-fault table, the ECP5 primitive models with the cells and the divider phase detector on them, the unit benches of the link, the host port and the core registers, synthesis of the whole design and packing with the I/O-register check, and the short top-level testbench with the loopback bench | about 15 min |
| `make lint` | Verilator `-Wall` on the core and the FPGA top level with the waivers of `flow/lint.vlt` | 1 min |
| `make test-host`, `make test-registers` | the host port's unit bench with the trace stream's bench (11 tests), and the core registers' bench (7 tests), both in `make test` | 56 s for both side by side (RTL of 49cde5a) |
| `make planted-faults` | every open row of `tests/cases/planted_faults.csv` planted in its own copy and caught by its check | 6 min |
| `make pnr` | place, route and pack the whole design on the committed seed (`SEED=n` for another) | see `runs/` |
| `DIR=dir ALLOW_FAIL=1 bash flow/layout.sh` | one synthesis, then place, route and the timing sign-off on seeds 1 to 4 side by side (`SEEDS=` for others) | 1 h 30 min to 2 h 20 min a seed at 84 % of the logic cells (49cde5a, beside the long set) |
| `make ooc` | each unit alone out of context, a third faster than its clock | not timed as one target |
| `make test-top-short`, `make test-top-long` | the top-level testbench on the real top level, 4 tests, or 33 tests on three seeds each, with the loopback bench | 15 min, 2 h 7 min with 5 jobs (49cde5a) |
| `make test-top-rates` | the long top-level runs at the stated rates (`runs/rates.md`) | 12 to 20 min |
| `make test-reset-ports` | each of the twelve reset-port assertions planted with a fault and required to fire | about 1 h |
| `make utilization` | utilization by unit beside the requirements' estimates, from a flat and a kept-hierarchy synthesis | 20 min |
| `make timing-signoff RUN=dir SEED=n` | hold slack per clock from the routed SDF, and every clock crossing against `constraints/crossings.csv` | 2 min |
| `make check-timing-scripts` | the hold and crossing checks on routed test cases, with a planted hold violation and an unlisted crossing that must fail (in `make test`) | 1 min |
| `make test-ecp5-models` | the behavioural ECP5 primitive models, the cells and the divider phase detector on them (in `make test`) | 3 to 6 min |
| `make model` | both Murphi models, and the old rules and planted faults that must each fail | 6 to 12 min |

Unit benches have their own entry points under `tb/` (`tb/sdram/Makefile`, `tb/core/*/run.py` or `Makefile`,
`tb/link/run.sh`, `tb/host`). `make test` runs those of the link, the host port and the core registers; the others
run on demand and as the checks of their planted-fault rows (known issue 31). A top-level test listed in
`tb/top/known_misses.txt` is reported as a known miss when it fails and fails the run when it passes, so the list
always matches the known issues below.

## Status

The RTL of db6cc21 has the mends of every design fault found so far and the mends of the timing that their layouts
lost: the scheduler's fence checks off its read-address choice, the banks' readies and verdict worked out ahead of
the take and the decision selects, the trace's inputs registered, the SDRAM controller's DQ-side copies, the host
MAC's end positions loaded at the start and each divider aligner's own reset registers; the flow also places the
divider phase detectors. On e288c63, whose RTL differs only in the aligners' reset, the long top-level set (`make
test-top-long`: 33 tests on three seeds, the six loopback tests and the link's partner-restart test) gave 102
passes and three known misses, the three runs of `test_latency_change_mid_traffic` (known issue 20), in 3 h 5 min
with 4 jobs beside the layout, and the reset-port plants catch 11 of 12 with a clean control (known issue 30).
`.ci/run` passed on a clean clone of db6cc21 in 11 min 12 s. The layout of db6cc21 routed on seeds 1, 3 and 4
(seed 2 unfinished) passes the hold and crossing sign-off, meets every clock but `sdram_clk` on seeds 1 and 3 and
every clock but `sdram_clk` and `core_clk` on seed 4, and reaches e6b10b0's figures except on `sdram_clk`, which
misses them by 0.07 MHz on seed 1 and by 3.3 MHz on seed 4 (known issues 1 and 25, `runs/full-design.md`).

The figures below name the commit they come from. The full top-level set (`make test-top-long`, 21 tests on three
seeds and the loopback bench) ran on 22bf263. The later commits changed the clock-loss sequence (5a40080), after
which the four clock-loss and reset tests ran again on three seeds, and the scoreboard (d09025f), after which the
whole set ran again on seed 1. The utilization by unit comes from the RTL of 9056961, the synthesis, packing and
routing from db6cc21 (earlier layouts in `runs/full-design.md`), and the rates from e6b10b0 (`runs/rates.md`).

Met:
- The interface document, the specification and the review table exist. The review table names a covering test or
  run for every finding of the plan's review, and marks the open rows of the review of the timing changes. The
  documents parse without warnings (`make check-docs`).
- The reference model passes 415 tests written from the interface document, and its co-simulation with a CXL 3 host
  model passes. 36 bugs planted in copies of the model are each caught (`tests/model/mutate.py`).
- Both Murphi models pass, and every old rule and planted fault fails for its stated reason (`make model`).
- Every top-level port has a pin and an I/O standard from the Trellis database, and the check finds all twelve
  planted pin faults.
- The full top-level set passes on three seeds on 22bf263: 63 runs of 21 tests and the six loopback tests, against
  the reference model, with no known miss. With the narrower scoreboard of d09025f, 20 of the 21 tests pass on
  seed 1 and `test_latency_change_mid_traffic` fails on two device faults (known issue 20).
- Trace capture at the top level: arm, filter, a trigger on an event code with a line mask, the post-trigger count,
  a wrap of all 8K entries and the readout of every entry over the UDP trace stream, with frames dropped and
  duplicated on the RGMII side, each entry checked against the events the testbench caused
  (`test_trace_capture_over_udp`).
- Host port at the top level: register access with frames lost, duplicated and reordered and with the window of 8
  full; a host-port reset alone in mid-traffic, with the link undisturbed and a frame taken in the first cycle
  after the reset; the control requests across a host-port reset (a test that failed on the old edge detector);
  a hung core held in reset and with its clock stopped, with register timeouts after 10 µs, a core reset through
  the host port and the trace read out; and the first access through each port after power-on.
- Host port from power-up: the transmitter sends every frame with its preamble, SFD and FCS whatever its latched
  frame size held before the start, 4,089, 4,085 and 4,073 included (`test_first_frame_after_power_up`, which fails
  on the MAC before be8c498), and a connection opened within two cycles of a trace clear streams from the new
  origin (`test_open_around_clear` in the trace stream's unit bench, which fails before 49cde5a).
- Clock loss in mid-traffic: `CLOCK_STATUS` reports it, registers answer on the local oscillator, no device flit
  reaches the tester between the clock stop and the next eye search, the link retrains when the clock returns, and
  every line written before the loss reads back (`test_clock_loss_mid_traffic`).
- Twelve assertions at the port boundaries (link, register bridge on both clocks, SDRAM bridge, trace stream, host
  port) check that nothing is accepted while the logic behind it is in reset. On e288c63, as on 49cde5a,
  `make test-reset-ports` catches 11 of the 12 planted faults, and the unplanted control fires none; the TX one is
  not caught (known issue 30). Three of the faults had stopped finding their lines and were mended first.
- `LATE_RESPONSES` rises by exactly the number of late responses the testbench sees, and `DROPPED_ON_RESET` by the
  requests that each link or core reset dropped, within the bound the testbench can know (known issue 10).
- The fence: a BISnp waits for every older response of its line, whatever latency writes fall between them (the
  scheduler's fence and order-group tests fail on the old RTL, and the model test on the old model). The ordering
  checker's early-snoop input is connected and the scheduler reports it; `DROPPED_ON_RESET` counts responses the
  packer had taken. The specification derives the read buffer's usable lines (22 of 32 for each scheduler).
- The rates at the top level (`runs/rates.md`, 713d4f0 and again e6b10b0 with the same figures): both link directions carried a protocol flit in every
  flit time for 1 ms; the device carried 4.00 M accesses a second at the required mix for 1 ms with refresh every
  6.7 µs, and no response was late at NDR 12 and DRS 18 slots on seed 1 and at 12 and 17 on seed 2 (NDR 5,
  DRS 12 with interleaved partial writes); DRS at its 937-slot maximum left every
  response on its slot (120,000 UI).
- CI lints, runs the short top-level testbench and the unit benches of the link, the host port and the core
  registers, synthesizes and packs the whole design with the I/O-register check, runs the hold and crossing checks
  on their cases, and catches all seven open rows of the planted-fault table. `.ci/run` passed on a clean clone
  of 0d5b24f with an empty HOME in 8 min 50 s.
- Each core unit meets 67 MHz out of context, the SDRAM subsystem 167 MHz (175.07 and 178.16 MHz on e288c63), the
  host port 200 MHz on `eth_clk` (204.54 to 211.10 MHz on seeds 1 to 4, host RTL of e288c63), and the link 200 MHz
  on both link clocks on two seeds of three (`runs/ooc-units.md`).
- The whole design synthesizes at full size (RTL of db6cc21: 57,385 LUT4s, 3,609 carry cells, 923 distributed-RAM
  cells, 42,425 flip-flops, 158 block RAMs), packs into 73,209 of the 83,640 logic cells (87 %), and routes on
  seeds 1, 3 and 4 in 95, 111 and 71 minutes (seed 2 unfinished). Each meets `tx_sclk`, `eth_clk`, `rx_sclk` and
  `eth_rx_clk`, seeds 1 and 3 also `core_clk` (51.97 and 50.11 MHz), and seeds 1 and 4 reach e6b10b0's `core_clk`
  and `tx_sclk` figures. Each passes hold on every clock with the assumed skew (worst +0.017 ns), keeps the divider
  phase detectors inside their windows and every phase-locked crossing inside its 10 ns window (3.85 ns at most
  with the assumed skew). The placement picture and report excerpts are in `runs/full-design.md`.

Open: see Known issues. Timing is not closed: the routed runs of db6cc21 fail `sdram_clk` on seeds 1 and 4, below
e6b10b0's figures, and `core_clk` on seed 4 (known issues 1 and 25). Same-line traffic reaches 0.31 directory
operations a cycle in a bank against one, and `test_latency_change_mid_traffic` fails on the late latency write
(known issue 20).

## Known issues

Misses of targets, parts not yet built and weaknesses found, each with its reason.

1. **Timing of the whole design is not closed.** The synthesis of db6cc21 routed on seeds 1, 3 and 4 meets
   `tx_sclk` (172.18 to 176.77 MHz), `eth_clk` (133.05 to 161.34 MHz), `rx_sclk` and `eth_rx_clk`, and `core_clk`
   on seeds 1 and 3 (51.97 and 50.11 MHz; 48.93 on seed 4). It fails `sdram_clk` (116.85, 111.04 and 115.04 MHz
   against 125); seed 2 did not finish routing. The worst `sdram_clk` paths still cross the top edge once: on seed
   1 a command-side register of the controller to the bridge's `words_held`, because the DQ side's column decision
   still reads `cur_active`, `cur_rcd_ready` and the activation permission from the command side, and on seeds 3
   and 4 `map_opcode` through the take to the write claim count, because the map's output registers feed both
   sides. Neither was copied. The worst `core_clk` paths (19.06 to 20.44 ns) run from the unpacker's BIRsp queue
   head to a bank's ready or the write buffer and inside bank 7 from its stage-3 decision to `req_ready`. The same
   RTL less the aligners' reset registers (e288c63) gave `core_clk` 50.10 to 54.82 MHz and `sdram_clk` 104.06 to
   125.98 MHz on seeds 1 to 4, so the spread between placements is still larger than the margin. A region for the
   whole SDRAM subsystem (`FLOORPLAN_REGIONS=sdram`) cut the `core_clk` estimate to 21 MHz on 49cde5a, so it is off
   (`runs/full-design.md`).
2. **Utilization is above the estimates.** The synthesis of 9056961 takes 69,349 LUT positions with the units kept
   (counting two for each carry cell and six for each distributed-RAM cell) against the estimate of 53,000, and 158
   block RAMs against 148; nextpnr packs it into 70,022 of the 83,640 logic cells (84 %). The largest overruns are
   the four schedulers with their read buffer (16,284 positions and 28 block RAMs against 6,000 and 12: the line
   groups and the occupancy copy of the fence fix, and a buffer 256 bits wide), the link (8,019 against 4,000) and
   the directory banks with the arbiter (24,512 against 20,000). The table by unit is in `runs/full-design.md`
   (`make utilization`). At 82 % no earlier run finished routing.
3. **Out-of-context misses.** On f35cd25 the link misses 200 MHz on seed 3 of three (`tx_sclk` 197.01 MHz, the
   read stage's position through the line-word mux; `rx_sclk` passes at 201.37), and meets both link clocks on
   seeds 1 and 2 (`runs/ooc-units.md`).
4. **Responses are late under heavy load at the floors.** At the required load no response was late at NDR 12 and
   DRS 18 slots on seed 1 and at 12 and 17 on seed 2 (5 and 12 with interleaved partial writes), against floors
   of 4 and 8, but at 12 and 18 seed 4 left one Cmp one slot late and seed 3 one MemData three slots late.
   These are measurements of 1 ms draws, so the specification tells a host to add four slots (NDR 16, DRS 22).
   Above that, at 70 to 80 % of the link rate, many responses are late and counted. The floor table's rows are not yet
   recomputed from the SDRAM bench's measured read and write times (review R1 and R9).
5. **Same-line traffic reaches 0.31 directory operations a cycle in a bank, not one** (`test_same_line_each_bank`,
   713d4f0). The scheduler runs allocations, frees and calendar splices through one operation port and never
   grants two allocations in consecutive cycles, so one bank, or one pair of banks, is limited to its scheduler's
   allocation rate. MemInv at the full link rate to lines spread over all banks, with credits returning fast
   enough for 64 M/s, reaches 0.94 messages a core cycle (47 M/s) at the tracker, against one a cycle.
6. **Scheduler and packer under load.** The packer takes one message a core cycle and a response of one scheduler
   every other cycle (review R3), so a flit carries at most 11 messages (10 for the third flit of a superframe)
   and six responses of one scheduler; the interface document gives these limits under Flit packing. A scheduler
   must also stage each response before offering it, so under load the device can pack fewer, and those responses
   leave late and are counted. First fit applies only across schedulers (review R4).
7. **The read buffer covers 44 µs at 2 M reads a second, not 64 µs.** 22 of each scheduler's 32 lines are sure to be
   used, because admission closes while fewer than 10 are free (the specification derives it); at 64 µs the buffer
   carries 1.37 M reads a second. Beyond that the credits slow the tester down and nothing is dropped.
8. **A BIConflictAck keeps the single named fence,** so it can leave ahead of an older response of its line when a
   latency decrease or late data reorder them; a BISnp waits for all of them. A CXL 3 host keeps one transaction a
   line.
9. **A poisoned SDRAM word with one more flipped bit can be miscorrected** (measured 22 % of such cases),
   because the (72,64) code's weight-5 columns collide with the inverted check pattern.
10. **The top-level scoreboard still relaxes some checks.** It judges late responses from the device's own events
    (allocation, data in the read buffer, write accepted), but with margins of two flits: a response whose data
    were ready in the flit before its slot may still leave late, and late data may take two flits to leave, so a
    ready response held back by one or two flits goes unseen (held three flits, it is caught). A flit carrying
    older late messages still excuses the on-time responses it leaves out, and the packer closing a flit with a
    response still waiting counts as a full flit, which the interface document does not list. Device flits that
    reach the tester after its own link went down are checked against the device's events but not against the
    model. The packing order among ready responses is checked exactly only by the loopback bench.
    `DROPPED_ON_RESET` is checked against a bound: requests that arrived within eight flit times of the tester's
    link going down may have been cut off before the device took them, so they count only towards the upper bound.
11. **The reference model is exact only in what the interface document fixes.** It packs every flit up to the
    packer's limits, which the device reaches only when its schedulers have their responses staged (issue 6), and
    it has no SDRAM timing; the scoreboard's relaxations (issue 10) cover both. The RTL parks a request behind a
    parked request for the same entry even when the entry is not pending, which only an uncorrectable directory
    read can reach; the model parks only on a pending entry. The messages a flit carries, the counting of
    directory corrections, a BIRsp for a line the entry no longer holds and late counting in flits the link does
    not open are settled in the interface document and agree in the model and the RTL.
12. **Clock loss.** The clocking sequence now resets the link 24 ns before `core_clk` leaves the link PLL (review
    R2), and a testbench check requires it at every switch, but the asynchronous reset path that must beat those
    24 ns is not timed, and the simulation's primitive models never tear a capture. A clock loss can also cut off
    flits whose late responses were counted; the late-count check allows that many more counted than seen there.
13. **A hung core's flits.** While the core is held in reset, the device's flits leave with a bad CRC, a broken
    frame lane or a start off the grid, as the interface document allows; the hung-core tests count them and fail
    on any other error.
14. **No Murphi model of the scheduler's take, skid and fence pipeline** (review R7); the scheduler and packer unit
    benches and their mutant tables cover it. The link bench's planted fault `tx_crc_out_of_step` survives, so
    `tb/link/mutants.sh` exits 1.
15. **The pin-to-pin offset rests on assumed I/O figures.** Each lane now derives from its eye centre how many
    forwarded-clock edges after its start at the pins its first bit is taken, and the transmitter sends that
    many UI earlier, so `test_pin_offset_over_lane_phases` gives 64.000 UI at every phase on three seeds. The tap
    of 25 ps, sampling exactly on the pin clock's edges, the 2-tap edge guard, the IDDRX2F window of 0.32 ns and
    the 6 UI trim are assumed or come from our models, and the real tap varies with voltage and temperature, so
    all of them must be measured on the first board. A lane whose first bit starts less than about 0.03 UI after
    a forwarded-clock edge is within the receiver's resolution and may be counted one UI off. The link bench's
    channel uses the same lag rule as the RTL, so only the top-level bench on the primitive models checks the
    rule independently. Before 830221e the tester could drive a pin change up to 0.83 ns
    late when its accumulated edge time fell a fraction of a femtosecond ahead, so earlier top-level results may
    have run with that jitter. The EHXPLLL model's free-running wait can still round the same way.
16. **Hold and crossings use assumed skews.** `scripts/hold_check.py` takes 0.3 ns of clock skew and 0.5 ns of PLL
    output phase error; neither figure comes from the device's data. With them, the hold and crossing checks pass
    on the routed seeds 1, 3 and 4 of db6cc21 and 1 to 4 of e288c63: hold worst +0.017 ns, the divider phase
    detectors 0.488 ns inside their 0.833 ns hold windows and their samples 1.653 and 1.718 ns against 2.5 ns, and
    all 1,342 crossing endpoints listed. The flow places each detector's toggle and samplers in three neighbouring
    tiles, since on seed 2 of 49cde5a, placed apart, the TX sample took 2.714 ns. The mends of the two reset
    synchronizers that took an AND of resets (six findings on e6b10b0) and of the phase detectors' probe edge (hold
    failed on 3aa3bb7) hold on these runs. nextpnr's `set_false_path` does nothing and it does not time paths
    between clock nets.
17. **Trace capture at full rate.** The store takes one event a core cycle. A tester that keeps the link full both
    ways for longer than the 16-entry queues cover, or a burst of parked requests while responses leave, loses
    events, which `TRACE_LOST` counts. Two banks' events in one cycle share one source, and only the lower bank's
    is traced.
18. **Not built yet:** line coverage, the netlist smoke test, the four-state Icarus run, the I/O timing budgets
    of the link and RGMII ports, and a floorplan that helps: `FLOORPLAN=1` places the units in their regions but
    cost `core_clk` about 35 % in its trial, and the SDRAM region alone halved the `core_clk` estimate, so it is
    off.
19. **Testbench gaps.** The top-level bench finds power-up faults only through Verilator's random initial values;
    the crossings from core registers to `eth_clk` at power-on were not all reviewed for the fault the trace had.
    The host-port units were read for compares against fields that settle a cycle or more after the event that
    uses them, which found the MAC's and the trace stream's faults; only those two have tests. The trace stream's
    unit bench moves the write pointer and the clear toggle in the same cycle, while in the device the pointer
    arrives a cycle before the toggle.
    The loopback bench's emulated device sends the messages held by a replay in flits of their own instead of
    leading the next open flit, and the loopback bench does not check `LATE_RESPONSES`. After a host-port reset
    alone the trace's read side reports one extra clear; it falls in the stream's settling time with the index at
    0 and changes nothing.
20. **A latency write takes effect one RX flit late** (`test_latency_change_mid_traffic`, a known miss since
    d09025f). The scheduler applies a new latency from the RX flit numbered `tx_slot - 1`, while the flit whose CRC
    passes next is `tx_slot - 2`, so requests in that flit take the old latency against the interface document's
    rule. This is not fixed. The test's second fault, a scheduler's second MemData of a slot missing a flit with
    room, did not appear on any of three seeds since the read data left the offers (RTL of 1a4dcce), because a
    MemData no longer waits for its staging load before it is offered; no test targets that case directly.
21. **A late response can wait several flits behind a long late list.** The scheduler reads one late-list entry
    every second cycle, and less often while due entries take turns, so a response that becomes ready with L
    entries ahead of it is offered after about 2L to 4L core cycles (L/5 to L/2.5 flits). Since a write's Cmp
    waits for the SDRAM bridge to take the write, write Cmps join the late list under write load: on seed 1 of
    `test_clock_loss_mid_traffic` 43 responses left three or four flits after their data. The interface document
    says a late response leaves in the first TX flit it can and gives no bound, and the scoreboard's two-flit
    allowance (issue 10) holds only while the late list is shorter than about eight entries. That test passes on
    seed 1, where full flits excuse those responses, and can fail on other seeds.
22. **The SDRAM read capture rests on assumed figures.** With the pin clock 270 degrees behind `sdram_clk` and the
    capture five cycles after READ, a -6 part reads back with 0.5 ns of setup and 1.3 ns of hold slack at the DQ
    input registers (specification, SDRAM I/O timing budget), but every FPGA and board figure of that budget is
    assumed, and the capture sits 0.4 ns ahead of the window's centre so that the zero-delay testbench also reads.
23. **Between a clock stop and its detection the link crossings have no phase.** For up to 136 ns after the
    forwarded clock stops, before the clock-loss sequence resets the link domains, `core_clk` and the link clocks
    run on coasting PLLs, so a TX word can be torn; the link reset discards it. The top-level crossing checks judge
    only while the forwarded clock runs. A partner that goes from its eye search straight into a new one is found
    only by the receiver's alignment timeout of 2^19 link cycles.
24. **Two control requests of one kind inside two `core_clk` cycles are lost.** The link-retrain and SDRAM-reset
    requests cross from `eth_clk` to `core_clk` as toggles, so two writes of the same request in one register
    burst return the toggle to its old level before the core samples it, and neither takes effect. A host-port
    reset in the middle of the core reset handshake also cuts the hold short, so whether the core resets is then
    left to chance. Neither case has a test.
25. **The layout of the current RTL falls short of e6b10b0's `sdram_clk`.** The mends of the design faults had to
    be laid out and reach at least the figures of e6b10b0 (seed 1: `core_clk` 46.72, `tx_sclk` 149.57, `sdram_clk`
    116.92 MHz; seed 4: 44.26, 161.73, 118.37). Three layouts of the mended RTL (2232a61, f35cd25 and 49cde5a)
    missed them. e288c63 reached them on both seeds (52.15, 190.95 and 119.59 MHz on seed 1, 54.82, 190.37 and
    125.98 on seed 4) but failed `eth_clk` on every seed on the TX aligner's reset. db6cc21 mends that and passes
    `eth_clk`, and reaches the `core_clk` and `tx_sclk` figures on seeds 1 and 4, but `sdram_clk` gives 116.85 MHz
    on seed 1 and 111.04 and 115.04 on seeds 3 and 4, so the target is still missed on that clock (known issue 1).
    At 87 % of the logic cells a seed routes in 58 to 130 minutes.
26. **A divider that never restarts is taken as aligned.** The divider phase detector compares two samples of a
    toggle, and a toggle that does not move always agrees, so `phase_good` rises after 16 probe cycles. The
    alignment loop reads the verdict only after it has restarted the edge clock, but if the edge clock or the
    CLKDIVF failed to restart, a dead divider would be marked aligned and the failure would show only as a link
    that does not train. The detector's testbench prints this case and does not check it.
27. **A stopped core clock always costs a retrain, and the packer relies on the link for its announces.** After
    `core_clk` stops and runs again without a reset, the RX beat sampler reports the missed core edge and the device
    restarts training itself, however short the stop (the interface document's Core hung row). Keeping the link up
    instead would need the TX replay buffer mended: while the core clock is stopped on an active link, the flits
    sent meanwhile overwrite its copies, which no path reaches now. The packer does not restart its slot handling on
    an announce it did not expect; its check holds because the TX grid runs on through a slip, and the one test of
    that slip forces it in the link bench. `test_core_clock_stop_and_return` turns the RTL's checks into failures
    only through Verilator's error limit of 1, and it samples the stops' phases at random rather than sweeping them.
    It takes about 37 minutes a seed.
28. **Limits of the overdue flag.** The flag of a Req or RwD is exact in the class queues and sticky once set, but
    two cases rest on reasoning alone. While a bank's stage 3 waits for a scheduler entry, a request without the
    flag ages unwatched; the admission rule keeps that wait short, and nothing checks it. A jump of 32 or more in
    the RX flit number on an active link would skip a note of the unpacker's ring and could stretch the 991-flit
    bound; the link never makes one. The lead of the TX slot over the last RX flit number (two to three flits) was
    measured in the unpacker's link loop bench only. The top-level tests of the flag allow 7 core cycles for each
    parked request replayed ahead of a response, a figure measured on the bank, not stated in the documents.
29. **Two scheduler mutants depend on their seeds.** Since the read data left the offers, the planted faults on the
    reserved entry and on the early report after a reallocation are caught only on the bench seeds that reach those
    cases (`full` seed 12, `refence` seed 27), which `tb/core/scheduler/mutants.sh` names.
30. **The reset-port check of the link TX is not seen to fire.** With both TX reset synchronizers tied off,
    `test_power_on_first_accesses` counts the same 16,851 TX takes and 1,031 cycles of TX domain reset as the
    unplanted control and no take of a valid word inside the reset, because the core offers no valid word while the
    TX domain is in reset at power-on. The check stands unproven until a test resets the TX domain under traffic;
    `make test-reset-ports` reports the miss.
31. **Most unit benches are outside `make test`.** CI runs the unit benches of the link, the host port and the
    core registers. The benches of the directory bank, the memory arbiter, the scheduler, the tracker, the packer,
    the unpacker, the trace and the SDRAM units run only on demand and as the checks of their rows in the
    planted-fault table, so a fault in those units that only its unit bench shows, and that the short top-level
    testbench does not reach, passes CI. Rows F07 and F08 of the planted-fault table, in the ARP match of the
    host parser and the counter decode of the core registers, are faults of that kind in units whose benches
    `make test` does run. The other benches were not timed together for CI.
32. **Three planted faults pass their unit benches.** In the directory bank's bench, `release-forward` survives and
    `forward-stage1` is caught only by the event check, not by the check it names. In the host bench,
    `full_margin_lost` (the receive buffer's full flag at `DEPTH + 2` instead of `DEPTH - 2`) is not caught. All
    three behave the same on 49cde5a and on e288c63, so the benches, not the changes of e288c63, leave them open.
33. **Synthesis goes on after an ABC failure.** When ABC's `&mfs` step aborted on one form of the scheduler's fence
    check (return code 134), yosys printed a warning and finished with a poorer mapping (55,487 LUT4s), and
    `flow/synth.tcl` does not look for that warning. That form is not in the tree, and the synthesis of e288c63
    printed no warning, but a later change could bring the case back unnoticed.
