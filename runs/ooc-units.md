# Units out of context

Each unit was synthesized alone with `synth_ecp5` (read_slang) and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context`, against a clock a third faster than its own:
67 MHz for `core_clk` units, 200 MHz for the link clocks, 167 MHz for `sdram_clk` and `eth_clk`. The scripts are
each unit's `ooc.sh` under `tb/`. The RTL timed is the file as committed with the unit. nextpnr times only paths
inside one clock net, so port-to-port paths and crossings are not in these figures.

| Unit | Target | Fmax (seeds) | LUT4 | FF | EBR | Worst path |
|---|---|---|---|---|---|---|
| `cx_dir_bank` | 67 MHz | 110.2 / 109.4 / 100.1 | 2,545 | 2,428 | 8 | ECC correct, forward mux, tag compare (9.08 ns); seed 3: stage-3 queue hits to queue push |
| `cx_dir_bank`, every port registered | 67 MHz | 99.1 / 107.4 | 2,846 cells | 3,924 | 8 | stage-3 decision to in-flight slot enable (10.09 ns) |
| `cx_dir_bank`, every port registered, 72ab5f6 | 67 MHz | 82.7 / 80.2 / 79.6 | 2,852 cells | 3,923 | 8 | |
| `cx_memory_arbiter` | 67 MHz | 109.9 | 3,209 | 629 | 0 | |
| `cx_scheduler` | 67 MHz | 75.6 (seed 1) | 2,693 + 382 carry + 140 RAM | 2,341 | 4 | fill-wait compare, offer pick, due-list fetch, link-RAM address (13.2 ns, 70 % routing) |
| `cx_scheduler_buffer` | 67 MHz | 193 | 513 cells | 27 | 8 | |
| `cx_tracker` | 67 MHz | 91.2 / 87.3 / 90.8 | 4,365 | 978 | 9 | free-entry search, 512 bits through the first-free tree (11.0 ns, 12 levels) |
| `cx_core_registers` | 67 MHz | 200 | 1,976 | 693 | 0 | |
| `cx_trace` | 67 / 167 MHz | 110 core, 380 eth | 1,748 | 777 | 32 | |
| `cx_unpacker` | 67 MHz | 104.3 / 102.9 / 103.0 | 2,572 + 154 RAM | 1,453 | 15 | |
| `cx_packer` | 67 MHz | 82.7 / 78.6 / 82.6 | 3,430 + 64 RAM | 1,044 | 0 | `tx_slot` through the deadline compare and offer choice to the late counter |
| `cx_link`, `rx_sclk` | 200 MHz | 221.5 / 220.5 / 199.8 / 214.5 | 8,961 + 672 carry (whole link) | 6,522 | 4 | deskew compare `lane_skew` to `skew_later` (4.5 ns); seed 3: RX training next-state logic (5.01 ns) |
| `cx_link`, `tx_sclk` | 200 MHz | 243.3 / 231.2 / 216.1 / 227.4 | | | | position counter through the 8:1 read mux (4.3 to 4.6 ns), replay header patch |
| `cx_link`, `core_clk` | 67 MHz | 104.3 / 102.8 / 108.2 / 102.8 | | | | 256-bit CRC to word 7 (9.7 ns), CRC-good to replay pointer (9.6 ns) |
| `cx_host_port`, `eth_clk` | 167 MHz | 180.3 / 174.2 / 173.6 / 178.2 | 3,980 cells | 2,844 | 8 | transport window update and trace-stream flags, 65 to 75 % routing |
| `cx_host_port`, `eth_rx_clk` | 167 MHz | 209.3 / 207.9 / 199.0 / 210.9 | | | | |
| `cx_sdram_ctrl` | 167 MHz | 192.4 / 178.9 / 176.8 / 192.2 | 2,062 | 1,759 | 0 | merged partial-write word through the encoder to the check-byte registers (5.20 ns) |
| `cx_sdram` (bridge and controller) | 167 / 67 MHz | `sdram_clk` 142 to 155, `core_clk` 101 to 107 | 4,123 | | 8 | write-data loop between controller and bridge, refresh logic, correction stage |

## What the runs decided

The bank met 67 MHz on its first run, so its changes went to area: the snoop fields moved to distributed RAM and
the BIRsp release mask reuses stage 2's compare, which took it from 3,224 to 2,545 LUT4s. The scheduler's first
run passed at 69.8 MHz with a placement estimate of 57.4 MHz, so the link-RAM address compare moved one cycle later,
which gave 75.6 MHz. The register block's counter clear was rewritten, from 3,454 to 1,976 LUTs with the same
behaviour. In the SDRAM controller a `keep` on the column-issue decision was worth about 25 MHz.

Commit 72ab5f6 made the bank's stall wait for the scheduler only when the decision offers it an allocation,
which fixed a deadlock on the first eviction at the top level. The stall now depends on the stage-3 decision,
and the registered bank fell from about 100 to 80 MHz, still a fifth above its 67 MHz target.

The host port's first pass reached 99.8 MHz on eth_clk; about ten pipelining changes (the transmit header mux in
three stages, the acknowledgement, frame choice, trace flags and address decode registered) brought it to the
figures above (commit fdfe4ba).

## What failed or was not checked

- The SDRAM subsystem as a whole reaches 142 to 155 MHz on `sdram_clk`, so it closes its own 125 MHz but not the
  third in hand (167 MHz). It is listed in the README's known issues.
- The link's rx_sclk misses 200 MHz on seed 3 by 0.01 ns (199.8 MHz). Its first run gave 78 MHz on rx_sclk and
  114 MHz on tx_sclk; registering every wide decode, pipelining the deskew, per-lane pointers and registered lane
  controls brought it to the figures above (commit 68131a2).
- The link is 8,961 LUT4s against its 4,000 estimate, mostly two 256-bit CRC-32C steps of about 1,714 LUT4s each on
  core_clk. Moving them to 64 bits on the link clocks would save about 2,700 LUT4s.
- Every unit is over its LUT estimate except the register block and trace. The estimates are not targets; the
  figures are recorded as they are.

## Timing and area changes for the whole device

The routed whole design (`runs/full-design.md`) failed four clocks with routing three quarters of every failing
path, so each unit on a failing path was given more margin or fewer wires. Before is the unit as committed at
10340eb, after is the commit named; each figure comes from the unit's `ooc.sh` on the seeds shown (run under a load
average of 40 to 60, which does not change nextpnr's figures but does its run time).

| Unit, clock (target) | Before | After | Commit | Change |
|---|---|---|---|---|
| `cx_sdram`, `sdram_clk` (167 MHz) | 151.4 / 151.1 / 144.1 | 181.1 / 179.3 / 177.6 | 01d70a8 | command choice from flags, registered activation permissions, FIFO read register |
| `cx_sdram`, `core_clk` (67 MHz) | 95.9 / 105.2 / 100.0 | 152.5 / 155.5 / 155.7 | 01d70a8 | |
| `cx_sdram_ctrl`, `sdram_clk` (167 MHz) | 173.3 / 176.2 / 172.0 | 193.0 / 202.6 / 199.5 | 01d70a8 | |
| `cx_host_port`, `eth_clk` (200 MHz, was 167) | 180.3 / 174.2 / 173.6 | 209.7 / 200.6 / 215.3 | b24c72d | transport send choice, parser stages, trace-stream pointer |
| `cx_host_port`, `eth_rx_clk` (167 MHz) | 209.3 / 207.9 / 199.0 | 223.9 / 212.5 / 205.0 | b24c72d | |
| `cx_link`, `rx_sclk` (200 MHz) | 228.9 / 214.8 / 232.1 | 214.4 / 212.1 / 194.9 | 0883290 | CRC in 64-bit steps on the link clocks, local resets |
| `cx_link`, `tx_sclk` (200 MHz) | 223.6 / 227.8 / 213.7 | 204.7 / 214.1 / 182.8 | 0883290 | |
| `cx_link`, `core_clk` (67 MHz) | 101.1 / 106.9 / 103.1 | 107.5 / 104.7 / 101.9 | 0883290 | |
| `cx_scheduler`, `core_clk` (67 MHz) | 75.6 (seed 1) | 70.7 (seed 1) | 345165d | offer, skid and snoop shown from registers |
| `cx_packer`, `core_clk` (67 MHz) | 87.8 (seed 1) | 71.4 (seed 1) | 345165d | registered offers and take |
| `cx_scheduler`, `core_clk` (67 MHz) | 70.7 (seed 1) | 71.8 (seed 1) | 1340303 | line groups and drains for the fence, occupancy copy, early-snoop report |
| `cx_trace`, `core_clk` / `eth_clk` (67 / 167 MHz) | 110 / 380 | 100.0 / 433.3 (seed 1) | f45c780 | per-source queues, lost count, running flag |

| Unit | LUT4 before | LUT4 after | FF before | FF after |
|---|---|---|---|---|
| `cx_link` | 9,050 | 6,455 | 6,524 | 6,795 |
| `cx_sdram` (logic cells, nextpnr) | 4,332 | 4,563 | 4,643 | 4,923 |
| `cx_host_port` | 2,372 | 2,359 | 2,844 | 3,153 |
| `cx_scheduler` (logic cells) | 3,471 | 3,467 | 2,341 | 2,354 |
| `cx_packer` (logic cells) | 3,448 | 3,865 | 1,053 | 1,048 |
| `cx_scheduler` (logic cells), 1340303 | 3,467 | 4,707 | 2,354 | 2,756 |
| `cx_trace` (logic cells), f45c780 | 1,748 | 2,902 | 777 | 860 |

The scheduler and packer figures are lower than before because their worst paths are now inside each unit (the
scheduler's calendar read to the link-RAM address, the packer's choice from its registered offers at 14.0 ns),
where before they were the one-cycle offer and take that no out-of-context run could see whole. Both still meet
67 MHz, the packer with 4 MHz to spare. The link lost margin: on seed 3 it misses 200 MHz on both link clocks
(`tx_sclk` 182.8 MHz through the CRC data tree with one 2.21 ns hop, `rx_sclk` 194.9 MHz in the training next-state
logic); seeds 1 and 2 pass. The memory wrappers' PDPW16KD mapping (713d4f0) changed no unit's timing path.

The fence fix of 1340303 made each scheduler 1,240 logic cells and one block RAM larger (4,707 cells, 5 DP16KD with
the occupancy copy) and kept it at 71.8 MHz. Its worst path runs from the entry memory's read port (4.26 ns
clock-to-out) through the snoop store's free check to the snoop offer's enable (13.93 ns, 6.01 ns logic and 7.92 ns
routing). The trace's queues of f45c780 cost 1,150 cells and stay well clear of both clocks. In the whole design
the four schedulers now take 16,323 LUT positions against the estimate of 6,000 (`runs/full-design.md`).

## The link after the capture-lag correction (7049942)

The pin-offset mend adds a capture lag to each lane, a second skew compare (`pin_skew` to `pin_later`) beside the
deskew compare, and two bits that cross with the alignment delay. `tb/link/ooc.sh` on 7049942, seeds 1 to 3:

| Clock (target) | 0883290 | 7049942 | Worst path on 7049942 |
|---|---|---|---|
| `rx_sclk` (200 MHz) | 214.4 / 212.1 / 194.9 | 195.05 / 214.04 / 223.06 | seed 1: RX training next-state logic (`centre_last` to `check_end` to `guard_end`, 1.42 ns logic, 3.25 ns routing); seed 3: the new `pin_skew` compare |
| `tx_sclk` (200 MHz) | 204.7 / 214.1 / 182.8 | 214.18 / 196.50 / 206.83 | seed 2: from a TX word register (`r1_word`) |
| `core_clk` (67 MHz) | 107.5 / 104.7 / 101.9 | 107.40 / 104.28 / 110.22 | |

The link is 6,563 LUT4s, 782 carry cells and 6,880 flip-flops (6,455 and 6,795 before). It misses 200 MHz on one
seed of three on each link clock, as before the change, and the new compare is not the worst path of a failing
seed. This run was not repeated on the whole design, whose
layout is of d09e3bb, before the change (`runs/full-design.md`).

## The overdue flag (f046792)

The unpacker now keeps 16-bit entry counts for the Req and RwD queues, a 32 × 32 ring of notes in distributed RAM
and two limits, the tracker passes one more bit to the banks, and a bank keeps the flag with a parked request.
`ooc_dir_bank` used to leave `tx_slot` and `alloc_overdue` unconnected, so the bank's age scan was swept away in
its runs. It now registers both, and the before column is the RTL of 483d277 timed with the same wrapper, without
the new input. Seeds 1 to 3, post-route figures:

| Unit (target 67 MHz) | Before | After | Cells before | Cells after |
|---|---|---|---|---|
| `cx_unpacker` | 96.81 / 99.01 / not run | 98.18 / 93.56 / 90.88 | 1,453 FF, 2,588 comb, 154 RAMW | 1,557 FF, 3,152 comb, 170 RAMW |
| `cx_tracker` | 85.00 / 85.03 / 89.42 | 90.56 / 89.37 / 91.47 | 978 FF, 4,582 comb | 978 FF, 4,440 comb |
| `cx_dir_bank`, every port registered | 85.76 / 87.25 / 84.92 | 76.92 / 78.30 / 75.98 | 2,267 FF, 2,912 comb | 2,269 FF, 2,911 comb |

The unit counts move by several hundred LUTs for a change of one gate: with the tracker's flag tied to zero yosys
maps 4,395 LUT4s, with the flag as committed 4,378, and with the flag also gated off beside a BIRsp 4,888. The
synthesis of the whole design is the better measure, and there the change costs 117 flip-flops, 16 distributed RAM
cells and 26 carry cells, with 11 LUT4s fewer (56,798 to 56,787 LUT4s, 46,075 to 46,192 flip-flops).

The bank's worst path is the same before and after, from the stage-3 decision through the stall and the replay
entry to the admission count and `req_ready` (13.0 ns on seed 1, 4.18 ns of it logic against 3.47 ns before), and
the flag is not on it. A copy whose park clears the flag as before, with only the new input added, reaches 75.65 and
80.03 MHz on seeds 1 and 2, so the loss comes from how that path is mapped, not from the flag. The bank still
meets 67 MHz with 1.8 ns to spare on its worst seed.

## The link after the core clock stop mend (4fdabb1)

The mend adds a missed-edge flag to the RX beat sampler, which joins the crossing's loss flag, a word counter and
an index compare on the core side of RX, and lets the TX grid run on through a slip. `tb/link/ooc.sh` on 483d277
and on 4fdabb1, seeds 1 to 3, one synthesis each:

| Clock (target) | 483d277 | 4fdabb1 | Worst path on 4fdabb1 |
|---|---|---|---|
| `rx_sclk` (200 MHz) | 195.05 / 214.04 / 223.06 | 206.48 / 207.60 / 205.80 | seed 1: RX training timers (`guard_end` to `refill_end`, 1.48 ns logic, 3.37 ns routing); seed 3: a lane's delay line to `crc_data` |
| `tx_sclk` (200 MHz) | 214.18 / 196.50 / 206.83 | 200.64 / 211.19 / 207.77 | `r2_position` through the line-word mux to `lane_word` (1.42 ns logic, 3.3 to 3.6 ns routing) |
| `core_clk` (67 MHz) | 107.40 / 104.28 / 110.22 | 111.73 / 108.87 / 113.25 | `flit_end` through the replay receiver to `replay_next` (8.8 to 9.2 ns) |

The link is 6,544 LUT4s, 786 carry cells and 6,891 flip-flops (6,563, 782 and 6,880 before). All three seeds
meet every clock, against one miss on each link clock before. No worst path runs through the changed logic, so the
differences are placement noise. Seed 1 on `tx_sclk` passes by 0.64 MHz. The figures on 483d277 match those
recorded above for 7049942, whose link RTL is the same. The whole design was not placed again.

## Read data out of the offers (9056961)

The schedulers now offer a MemData's read buffer line instead of its 512 bits, and the packer reads the line from
the buffer in two 256-bit halves, so the staging and offer data registers, the load handshake and the packer's
payload register are gone. The buffer grew from 128 to 256 bits a word (eight PDPW16KD instead of four) and lost
its load arbiter. The figures before are of 483d277 on the same scripts and seeds; the packer's seeds 2 and 3 and
the scheduler's were run for both where shown.

| Unit, clock (target) | 483d277 | 9056961 | Worst path on 9056961 |
|---|---|---|---|
| `cx_scheduler`, `core_clk` (67 MHz) | 72.97 (seed 1) | 73.92 / 73.39 / 74.16 | due-list tail through the pick and the entry read address to `check_free` (13.53 ns) |
| `cx_packer`, `core_clk` (67 MHz) | 72.84 / 68.56 / 74.32 | 68.92 / 69.14 / 71.88 | the flit's used count through the fit compare and the choice to the stage registers, as before |
| `cx_scheduler_buffer`, `core_clk` (67 MHz) | 200.04 (seed 1) | 334.56 (seed 1) | |

| Unit | Cells before | Cells after | FF before | FF after | Block RAMs before | after |
|---|---|---|---|---|---|---|
| `cx_scheduler` (logic cells) | 4,531 | 4,487 | 2,756 | 1,734 | 5 | 5 |
| `cx_packer` (logic cells) | 3,845 | 2,471 | 1,058 | 682 | 0 | 0 |
| `cx_scheduler_buffer` | 612 | 296 | 27 | 8 | 4 | 8 |

Each scheduler loses its two 512-bit data registers (1,022 flip-flops with the load state) but hardly any logic
cells, because those registers shared slices with other logic. The packer loses its 512-bit payload register and
the four-way OR of the offers' data, 1,374 cells. Both still meet 67 MHz on every seed, the packer by 2 MHz at
worst. An out-of-context run sees neither the path from a scheduler's offer stage to the buffer's read address nor
the one from the buffer's output to the packer's flit buffer, because each crosses two units.

## TX reset, take and delay near their users, and the drain's empty test (f35cd25)

f35cd25 gives the TX logic an active-high reset straight from its synchronizer, a reset copy and a delay register
in each lane, and `take` one register away from the beat sampler's new `last_phase`; the scheduler tests an empty
drain without the adder. `tb/link/ooc.sh` (one synthesis, seeds 1 to 3) and `tb/core/scheduler/ooc.sh` (seeds 1 to
3, each with its own synthesis) on f35cd25, beside the whole-design layout:

| Unit, clock (target) | Before (4fdabb1, 9056961) | f35cd25 | Worst path on f35cd25 |
|---|---|---|---|
| `cx_link`, `rx_sclk` (200 MHz) | 206.48 / 207.60 / 205.80 | 221.14 / 209.16 / 201.37 | seed 3: the RX reset through an inverter to `rx_delay_move` (0.86 ns logic, 4.10 ns routing) |
| `cx_link`, `tx_sclk` (200 MHz) | 200.64 / 211.19 / 207.77 | 214.50 / 210.93 / 197.01 | `r2_position` through the line-word mux to `lane_word` (5.08 ns on seed 3), as before |
| `cx_link`, `core_clk` (67 MHz) | 111.73 / 108.87 / 113.25 | 103.89 / 110.96 / 109.70 | |
| `cx_scheduler`, `core_clk` (67 MHz) | 73.92 / 73.39 / 74.16 | 71.39 / 70.54 / 73.55 | the entry RAM through the snoop check to `snoop_offer` (14.0 to 14.2 ns); seed 3: the calendar RAM to the link RAM's address |

The link is 6,566 LUT4s, 787 carry cells and 6,988 flip-flops (6,544, 786 and 6,891 before; the 97 more
flip-flops are the lanes' delay registers). Out of context the TX reset and `take` paths never showed, because the
placer keeps the whole link together; they limited `tx_sclk` only in the whole design. Seed 3 misses 200 MHz on
`tx_sclk` by 3 MHz on the read stage's mux, which the change does not touch, so that is placement; the whole
design's `tx_sclk` on f35cd25 is 180.57 to 194.44 MHz against 150. The scheduler passes 67 MHz on every seed, 2 to
4 % below before, on paths the change does not touch.


## Allocation on its grant, and the host-port power-up mends (49cde5a)

49cde5a fires a scheduler's allocation on its grant alone, compares each of the host MAC's end positions only in its
own phase, and holds the trace stream's restart point at the origin for two cycles after a clear.
`tb/core/scheduler/ooc.sh` and `tb/host/ooc.sh` ran on seed 1, and the host port also on seed 2, beside the
whole-design layout; the host port of 1916fd4 ran on seed 1 beside them for comparison.

| Unit, clock (target) | Before | 49cde5a | Worst path on 49cde5a |
|---|---|---|---|
| `cx_scheduler`, `core_clk` (67 MHz) | 71.39 (f35cd25, seed 1) | 76.06 (seed 1) | |
| `cx_host_port`, `eth_clk` (200 MHz) | 209.73 (1916fd4, seed 1) | 180.70 / 191.86 | seed 1: the trace stream's `commit` to the transport's `send_seq` (5.53 ns, 4.06 ns routing); seed 2: the MAC's `fcs_last_position` through the end-of-frame logic to the transport's choice (5.21 ns) |
| `cx_host_port`, `eth_rx_clk` (167 MHz) | 223.91 | 201.25 / 208.81 | |

The host port grew by 20 LUT positions (4,015 against 3,995) and one flip-flop. It now misses the 200 MHz that
`tb/host/ooc.sh` asks of `eth_clk`, though it keeps more than the third above 125 MHz (167 MHz) that the other
units are held to, and the whole design's `eth_clk` is 148.15 to 166.33 MHz on 49cde5a. The phase terms sit in
the MAC's end-of-frame logic on seed 2's path; seed 1's path does not pass through either change, and whether
the miss there is placement alone was not studied.


## Mends of the routed shortfalls (e288c63)

The layouts of 49cde5a fell short of e6b10b0's routed `core_clk` and `sdram_clk` figures, and the host port missed
the 200 MHz that `tb/host/ooc.sh` asks of `eth_clk`. e288c63 shortens the paths behind each. Every change keeps the
values at its unit's ports on every cycle, except the trace's inputs, which are registered once (below). The
proofs and lockstep compares named here were run on each branch before the merge and are not in the tree, except
the SDRAM proof (`make -C tb/sdram equiv`).

### Host port

be8c498 had kept stale end positions out of a frame's first cycle by testing the phase in each of the transmit
MAC's end-of-phase compares, one LUT more in the end-of-frame logic. Now the start loads `frame_last_position`,
`fcs_last_position` and `last_position` with all ones, a value the position never reaches (a frame ends at 2,124
at most), and from the next cycle they follow `frame_bytes` as before. The compares are those of 1916fd4 again.
Loading the true ends at the start was tried first and gave 142.7 to 152.6 MHz with the padding choice ahead of the
adders, and 193.09 to 201.94 MHz with the sums formed first, because `transmit_length` then sat on the start's path.

Seed 1's worst path on 49cde5a, the trace stream's `commit` to the transport's window count, runs through RTL that
is the same as on 1916fd4. Synthesis had mapped it one LUT deeper (6, 5, 4 and 3 LUTs from `commit` to the four
bits of `filled`, against 5, 4, 4 and 2), and reverting either change of 49cde5a alone restored the shallower
mapping. With the phase terms gone it is 5, 4, 4 and 2 again and off the worst list.

| `tb/host/ooc.sh`, `eth_clk` (200 MHz) | 1916fd4 | 49cde5a | e288c63 | Worst `eth_clk` path on e288c63 |
|---|---|---|---|---|
| seed 1 | 209.73 | 180.70 | 206.74 | the trace stream's pointer wrap to `eligible` (4.84 ns, 3.54 ns routing) |
| seed 2 | 200.56 | 191.86 | 205.59 | the transport's `ack_distance` to `release_next_send` (4.86 ns) |
| seed 3 | 215.33 | 196.77 | 204.54 | the parser's access state to its own register (4.89 ns) |
| seed 4 | 205.47 | 209.07 | 211.10 | the parser's header bytes to `arp_fields` (4.74 ns) |

`eth_rx_clk` gives 206.83 to 222.97 MHz against 167. The port takes 3,994 LUT positions and 3,153 flip-flops. The
end-of-phase block of 49cde5a and the new one were proved equal by k-induction (SymbiYosys with yices) from
power-on, reset in the first cycle and every unreset register arbitrary; the same miter finds a difference in
three cycles against 1916fd4's block. The host RTL of e288c63 is that of the branch these figures were taken on.

### Scheduler

The worst `core_clk` path of 49cde5a seed 1 ran from `ev_payload` to `check_free`, the free test of the entry read
in the cycle before. It depended on `entry_read_address`, the end of the offer pipeline's whole decision
(judgement's `line_filled` and fill-queue look-ups, the decision, the payload issue, the pick and the address mux).
The fence check after a read always reads a known entry, so each kind (judgement's, and a snoop's verify or poll)
now has its own free test and bypass from the entry it names. Judgement's `ev_filled` and `ev_fill_waits` are
looked up a cycle ahead, its fence read is registered at the load, and the due list is told directly whether a
spliced row is a chain. Assertions check each new register against the expression it replaces.

| `tb/core/scheduler/ooc.sh` (67 MHz) | 49cde5a | e288c63 |
|---|---|---|
| seed 1 | 76.06 | 79.17 |
| seed 2 | 78.53 | 77.68 |
| seed 3 | 82.37 | 78.63 |
| logic cells, `ev_payload` to the free test (`-nowidelut`) | 18 | 8 |
| logic cells, judgement's registers to the link memory address | 13 | 7 |

The unit bench passes its 24 runs and catches 37 of 37 planted faults. A lockstep compare of every scheduler
output against 49cde5a's scheduler was identical over the 24 bench runs and 78 more runs on other seeds. No formal
proof: the new registers equal the old expressions only on reachable states.

### Directory banks and the trace

Three changes in the banks and `cx_core`:

- The bank works out its counts and readies for each way a cycle can go (nothing taken, a take that claims no
  in-flight entry, a claiming take, a request), and the take from the unpacker's bus only picks one. The chain
  from the bus valids to `req_ready` falls from 10 to 7 cells, from the bus message from 14 to 12.
- The stage-3 verdict (holds, park, evict, serve, allocations, release) is worked out for each of the three entry
  views, and `decide_use_last` and `decide_same_line` only pick one. The 16 in-flight slots are in four groups, each
  driven by its own kept copies of the two selects, and `free_select` holds the free slot decoded. From the selects
  to the slot registers this is 6 LUT levels instead of 14.
- `cx_core` registers every input of the trace after the bank merge, the settings included, and the trace's cycle
  counter starts one behind, so each entry keeps the cycle of its event (the specification's trace section).

| `cx_dir_bank` out of context, seed 1 (67 MHz) | 49cde5a | readies | readies and verdict (e288c63) |
|---|---|---|---|
| Fmax | 82.65 | 85.57 | 86.35 |
| TRELLIS_COMB / FF | | 3,013 / 1,909 | 3,183 / 1,933 |
| worst path | | `decide_tag_equal` to `slot_to_send` (11.69 ns) | `decide_op` to `replay_go` (11.58 ns) |

yosys `equiv_make`, `equiv_simple` and `equiv_induct` prove each new bank equal to the one before it (5,734 and
5,742 cells, the directory RAM a black box shared by both). The bank bench passes its 15 runs and catches 48 of 50
planted faults, the same two missed as before (README known issues). The trace bench passes 8 tests and catches
17 of 17; a delayed trace against a direct one matched on every entry over 73,121 cycles on 3 seeds.

### SDRAM controller

The SDRAM address and command pins sit at x = 6 to 54 on the top edge and the DQ pins at x = 69 to 116. Each issue
decision of the controller is one kept LUT, and most drive logic at both ends, so the routed worst paths crossed
the edge twice. The DQ pins, the write pop and the responses now take `_dq` copies of `next_take`, `next_moving`,
`cur_finishing`, `write_column_ok`, `column_ready`, `column_issue`, `steal_ok`, `poison_push` and `drop_pop`, and
of the slot registers both ends read (`next_valid`, `cur_valid`, `cur_index`, `return_busy`, the kind flags,
`cur_last`, `cur_steal_window`, `side_count`, the turnaround timer), each loaded exactly as its original and kept
from merging. `cur_id`, `next_id` and `column_offset`, read by the DQ side alone, are loaded by the `_dq`
decisions. `act_next`, `act_cur`, `cur_active`, `cur_rcd_ready` and `write_valid` stay single.

| `tb/sdram/ooc_subsystem.sh` | 49cde5a | decision copies (f147ce3) | all copies (e288c63) |
|---|---|---|---|
| `sdram_clk` (167 MHz), seeds 1 / 2 | 181.13 / 179.34 | 177.59 / 177.24 | 178.16 / 175.07 |
| `core_clk` (67 MHz), seeds 1 / 2 | 152.49 / 155.47 | 160.21 / 166.28 | 151.17 / 151.15 |
| LUT4 / FF (synthesis) | 3,555 / 4,923 | 3,605 / 4,931 | 3,605 / 4,959 |

Without pins these runs show only that the copies cost little; the gain is for the routed design.
`make -C tb/sdram equiv` proves the controller equal to 49cde5a's with every copy matched to its original (2,376
cells) and expects two wrong copies to fail. `make -C tb/sdram all` passes on c59b7ff, and `make -C tb/sdram fails` catches 19 of 19
planted faults on ba8e89a, whose SDRAM RTL is that of e288c63.

### Tried and not merged

The unpacker's three queues were given a registered head entry and `head_valid` (the head and the entry after it
from the even and odd memories, with a bypass for an entry written in the same cycle), proven equal with the
reset held off. It cost about 800 LUTs and took the unpacker from 98.18 to 86.96 MHz out of context, with a new
worst path from the RX flit's drop through the room check into the head register's bypass, which would run from
the link's RX core across the die. The bank-side change above already shortens the path it was for, so it was
left out of the layout.
