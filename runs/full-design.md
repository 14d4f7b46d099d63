# Whole design at full size

## Layout of db6cc21 (each divider aligner's own reset registers), routed

db6cc21 adds one change to the RTL of e288c63: each divider aligner takes the Ethernet reset through two registers
of its own, because on every seed of e288c63 below the Ethernet reset's register by the left edge reached the TX
aligner's reset pins by the right edge through one inverter and failed `eth_clk`. The commits after it change
documents only. `flow/layout.sh` ran seeds 1 to 4 side by side, started while e288c63's seeds were still routing.
The synthesis has 57,385 LUT4s, 3,609 carry cells, 42,425 flip-flops and 158 block RAMs, packed into 73,209 logic
cells (87 %). HeAP took 460 to 557 s, the annealer 565 to 701 s, and router1 71 minutes on seed 4, 95 on seed 1 and
111 on seed 3. Seed 2 still had 47,381 of its arcs to route after 111 minutes, gaining about 300 arcs a minute,
when this record was written, so it is reported unfinished.

| Clock | Target | e6b10b0, seed 1 | e6b10b0, seed 4 | db6cc21, seed 1 | db6cc21, seed 3 | db6cc21, seed 4 | e288c63, seed 1 | e288c63, seed 4 |
|---|---|---|---|---|---|---|---|---|
| `core_clk` | 50 MHz | 46.72 | 44.26 | 51.97 | 50.11 | 48.93 | 52.15 | 54.82 |
| `tx_sclk` | 150 MHz | 149.57 | 161.73 | 172.18 | 176.77 | 175.84 | 190.95 | 190.37 |
| `sdram_clk` | 125 MHz | 116.92 | 118.37 | 116.85 | 111.04 | 115.04 | 119.59 | 125.98 |
| `eth_clk` | 125 MHz | 166.00 | 139.90 | 133.05 | 161.34 | 141.98 | 123.72 | 117.95 |
| `rx_sclk` | 150 MHz | 202.59 | 215.84 | 200.84 | 225.73 | 207.30 | 214.68 | 219.01 |
| `eth_rx_clk` | 125 MHz | 202.92 | 179.34 | 136.50 | 156.13 | 162.39 | 194.17 | 172.74 |

`eth_clk` passes again on the three routed seeds, and no aligner reset is among its worst paths: seed 4's is the
trace's `late` flag to the trace stream's `pointer_in` (7.04 ns). `core_clk` passes 50 MHz on seeds 1 and 3 (51.97
and 50.11 MHz) and meets e6b10b0's seed-4 figure on seed 4 (48.93 against 44.26), and `tx_sclk` passes on all
three. `sdram_clk` misses e6b10b0's figures: by 0.07 MHz on seed 1 (116.85 against 116.92, one endpoint, 8.56 ns),
and on seeds 3 and 4 (111.04 and 115.04 against 118.37). The netlist differs from e288c63's by four registers, so
the placement does too, and the same RTL that gave 119.59 and 125.98 MHz there gives 116.85 and 115.04 here.

The worst `sdram_clk` paths still cross the top edge once:

- seed 1: a command-side register of the controller at (12,4) to the bridge's `words_held` at (99,5), 8.56 ns. The
  DQ side's `column_issue_dq` still reads `cur_active`, `cur_rcd_ready` and the activation permission from the
  command side, which were not copied.
- seed 4: `map_opcode` at (70,3) through the entry choice and the take to the write claim count's carry chain,
  8.69 ns (29 endpoints over 8 ns); seed 3: `map_opcode` at (79,3) to a command-side register at (13,4), 9.01 ns.
  The map's output registers feed both copies of `next_take` and were not copied.

The worst `core_clk` paths are those of e288c63: bank 7's `decide_op` to its `req_ready` (19.24 ns on seed 1, 20.44
on seed 4) and the unpacker's BIRsp queue head to a bank's `rwd_ready` or the write buffer (19.06 and 20.16 ns).

`make timing-signoff` passed on seeds 1, 3 and 4: hold in every clock, worst +0.017 ns with the assumed skew; the
divider phase detectors 0.488 ns of hold slack inside their 0.833 ns windows and samples of 1.653 and 1.718 ns
against 2.5 ns; 1,342 crossing endpoints, all listed; the worst phase-locked crossing `core_clk` to `tx_sclk`, 3.71
to 4.05 ns with the assumed skew against 10 ns.

![Placement, synthesis of db6cc21, seed 1, routed](placement-db6cc21-seed1.png)

Colours as in the picture of 3056b9c below.

## Layout of e288c63 (the mends of the routed shortfalls), routed

e288c63 adds to the RTL of 49cde5a the changes that `runs/ooc-units.md` describes under "Mends of the routed
shortfalls": the scheduler's fence checks off its read-address choice, the banks' readies and stage-3 verdict
worked out ahead of the take and the decision selects (with the slot table in four groups on their own copies of
the selects), the trace's inputs registered, the SDRAM controller's DQ-side copies of its decisions and slot
registers, and the host MAC's end positions loaded at the start. The flow now also places each divider phase
detector's toggle and samplers in three neighbouring tiles (`flow/place_detectors.py`), because on seed 2 of
49cde5a nothing kept them together. `flow/layout.sh` ran seeds 1 to 4 side by side, beside the long top-level set
(4 jobs), the reset-port plants and CI. The synthesis has 57,362 LUT4s, 3,634 carry cells, 923 distributed-RAM
cells, 42,420 flip-flops, 133 DP16KD and 25 PDPW16KD, packed into 73,286 of the 83,640 logic cells (87 %), 2,703
more than 49cde5a, most of them the banks' verdict for each entry view and their readies for each way of the take.
HeAP took 431 to 477 s, the annealer 518 to 746 s, and router1 58 minutes on seed 4 and 120 to 130 on seeds 1 to 3.

| Clock | Target | e6b10b0, seed 1 | e6b10b0, seed 4 | e288c63, seed 1 | e288c63, seed 2 | e288c63, seed 3 | e288c63, seed 4 | 49cde5a, seed 1 | 49cde5a, seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| `core_clk` | 50 MHz | 46.72 | 44.26 | 52.15 | 52.03 | 50.10 | 54.82 | 43.91 | 45.46 |
| `tx_sclk` | 150 MHz | 149.57 | 161.73 | 190.95 | 179.05 | 181.52 | 190.37 | 183.52 | 177.18 |
| `sdram_clk` | 125 MHz | 116.92 | 118.37 | 119.59 | 118.84 | 104.06 | 125.98 | 112.65 | 103.33 |
| `eth_clk` | 125 MHz | 166.00 | 139.90 | 123.72 | 121.02 | 117.23 | 117.95 | 159.34 | 166.33 |
| `rx_sclk` | 150 MHz | 202.59 | 215.84 | 214.68 | 215.38 | 215.66 | 219.01 | 213.36 | 210.97 |
| `eth_rx_clk` | 125 MHz | 202.92 | 179.34 | 194.17 | 182.82 | 194.86 | 172.74 | 176.30 | 193.57 |

`core_clk` passes 50 MHz on all four seeds and `sdram_clk` meets e6b10b0's figures on seed 1 (119.59 against
116.92 MHz) and on seed 4 (125.98 against 118.37, which also meets 125 MHz), so each seed's `core_clk`, `tx_sclk`
and `sdram_clk` reach those figures. Seed 3 falls short on `sdram_clk` (104.06 MHz). But `eth_clk`, met on every
earlier layout, now fails on all four seeds (117.23 to 123.72 MHz).

Every failing `eth_clk` endpoint, 9 to 14 a seed (the routed SDF through `scripts/sdf_timing.py`), is a reset pin of
the TX divider aligner (`tx_align`), which sits by the TX ECLKSYNCB at x = 115 to 124, y = 64 to 69. The Ethernet
reset's register sits by the left edge (x = 5 to 8, y = 13 to 17), and the one inverter in front of every active-low
reset pin lies between:

```
seed 4:  clk-to-q 0.40  Source clocks.eth_reset_n_TRELLIS_FF_Q.Q
         routing  2.97  Net host_reset_n (6,15) -> (23,57)
         logic    0.18  Source clocks.eth_reset_n_LUT4_D.F
         routing  4.65  Net clocks.eth_reset_n_LUT4_D_Z (23,57) -> (124,67)
         setup    0.29  clocks.tx_align.eclk_stop_TRELLIS_FF_Q_CE_LUT4_Z_B_TRELLIS_FF_Q.LSR      8.48 ns
```

db6cc21 gives each aligner the reset through two registers of its own, which the placer can spread along the way
(the layout above).

The worst `core_clk` paths (19.17 to 19.96 ns against 20 ns) still cross the die, but none of the three of 49cde5a
shows: seed 1, the unpacker's BIRsp queue head at (52,68) to bank 4's `rwd_ready` at (79,38), 19.17 ns, 15.35 ns of
it routing; seeds 2 and 4, bank 7's `last_entry` to its own `req_ready` (19.22 and 18.24 ns); seed 3, bank 2's
`decide_entry_hit_other` at (76,80) to its `queue_count` at (57,25), 19.96 ns. The worst `sdram_clk` paths: seed
1, the bridge's `hold_acknowledge` at (19,6) to the response FIFO's write pointer at (108,4), 8.36 ns; seed 2, the
activation flag to the slot's finishing copy, 8.41 ns; seed 3, `map_opcode` at (19,3) to the same register at (9,5),
9.61 ns with 8.14 ns routing; seed 4, `cur_is_sdram_dq` at (11,3) to the write-data register at (91,3), 7.94 ns.
The DQ-side copies did what they were for on seeds 1, 2 and 4; on seed 3 the controller's command side was spread
from x = 9 to 19 and down to row 5, and its own registers' paths set the figure.

`make timing-signoff` passed on all four seeds: hold in every clock, worst +0.058 ns with the assumed skew; the
divider phase detectors 0.488 ns of hold slack inside their 0.833 ns windows on every seed, and the TX and RX
samples 1.653 and 1.718 ns with the assumed allowances against their 2.5 ns setup windows (2.714 ns on seed 2 of
49cde5a), the same on every seed because the flow now places those registers; 1,342 crossing endpoints, all
listed; the worst phase-locked crossing `core_clk` to `tx_sclk`, 3.78 to 4.28 ns with the assumed skew against 10 ns.

### What was not run

Seeds 5 and beyond. The unpacker's registered queue heads (`runs/ooc-units.md`) were not laid out.

## Layout of 49cde5a (allocation on its grant, host-port power-up mends), routed

49cde5a adds three changes to the RTL of f35cd25: a scheduler's allocation fires on its grant alone, without the
bank's `alloc_valid` (19a54b3, the same values on the same cycles), the host MAC's end-of-phase compares count only
in their own phase (be8c498), and the trace stream restarts at the new origin after a clear (49cde5a). The later
commits up to this record change tests and documents only. `flow/layout.sh` ran seeds 1, 4 and 2 side by side,
beside the long top-level set (5 jobs) and, for the first hour, the two seeds of the floorplan trial below. The
synthesis has 55,249 LUT4s, 3,468 carry cells, 921 distributed-RAM cells, 41,818 flip-flops, 133 DP16KD and 25
PDPW16KD, packed into 70,583 of the 83,640 logic cells (84 %). HeAP took 292 to 385 s, the annealer 597 to 722 s,
and router1 125 minutes on seed 1, 119 on seed 4 and 68 on seed 2.

| Clock | Target | e6b10b0, seed 1 | e6b10b0, seed 4 | 49cde5a, seed 1 | 49cde5a, seed 4 | 49cde5a, seed 2 | f35cd25, seed 1 | f35cd25, seed 4 |
|---|---|---|---|---|---|---|---|---|
| `core_clk` | 50 MHz | 46.72 | 44.26 | 43.91 | 45.46 | 47.20 | 48.38 | 41.21 |
| `tx_sclk` | 150 MHz | 149.57 | 161.73 | 183.52 | 177.18 | 164.47 | 192.83 | 180.57 |
| `sdram_clk` | 125 MHz | 116.92 | 118.37 | 112.65 | 103.33 | 120.61 | 93.63 | 112.88 |
| `eth_clk` | 125 MHz | 166.00 | 139.90 | 159.34 | 166.33 | 148.15 | 181.52 | 151.61 |
| `rx_sclk` | 150 MHz | 202.59 | 215.84 | 213.36 | 210.97 | 219.44 | 197.43 | 218.44 |
| `eth_rx_clk` | 125 MHz | 202.92 | 179.34 | 176.30 | 193.57 | 183.99 | 201.53 | 184.57 |

Against e6b10b0 on the same seeds, seed 4 now passes `core_clk` (45.46 against 44.26 MHz) and `tx_sclk`, and seed 1
passes `tx_sclk` only: its `core_clk` fell from 48.38 to 43.91 MHz. `sdram_clk` passes on neither seed. Seed 2,
which the target does not name, gives the best `core_clk` and `sdram_clk` of any routed run of the mended RTL.

The allocation change did what it was for. No worst path on any seed runs from a bank's decision into a
scheduler's allocation any more; the worst paths are the second tier that f35cd25's seed 4 showed between 22.0 and
22.8 ns:

- seed 1: inside one scheduler's event engine, `ev_payload` at (108,24) to `check_free` at (102,65), 22.78 ns, 17.74
  ns of it routing;
- seed 4: the unpacker's BIRsp queue head at (55,63) to bank 3's `req_ready` at (66,24), 22.00 ns, 17.14 ns routing;
- seed 2: bank 5's `event_parked` to the trace's event count, 21.19 ns.

Each crosses 40 rows or more, and which of them is worst changes with the seed, so the spread between seeds is
still larger than the gain.

`sdram_clk` fails on the same families as before, and the routes show why. A one-LUT decision whose net is kept
(`(* keep *)`) in the controller feeds logic at both ends of the top edge, so the LUT is placed at one end and the
path crosses the edge twice:

- seed 4: `cur_is_poison` at (15,13), the `poison_push` LUT at (103,9), the side count's enable at (16,3), 9.68 ns,
  8.92 ns of it routing;
- seed 1: a return-side register at (16,5), the `next_take` LUT at (77,5), the next slot's input at (19,5), back to
  (77,5), 8.88 ns, 7.94 ns routing;
- seed 2: `next_is_write` to the bridge's `words_held`, 8.29 ns.

`poison_push` drives the side count by the address pins and the response registers by the bridge, and `next_take`
drives the next slot and the bridge-side word claims. A copy of each for each side (one that yosys does not merge
back into one cell) or a region for the controller alone is the next change; neither was tried.

`make timing-signoff` passed on seeds 1 and 4: hold in every clock, worst +0.058 ns with the assumed skew; the
divider phase detectors 0.566 and 0.571 ns (RX) and 0.587 and 0.639 ns (TX) inside their 0.833 ns hold windows;
1,342 crossing endpoints, all listed; the worst phase-locked crossing `core_clk` to `tx_sclk` 3.17 and 3.00 ns
against 10 ns. On seed 2 hold passes but the crossing check fails: the TX phase detector's sample of the toggle
takes 2.714 ns with the assumed allowances, outside its 2.5 ns setup window, because the toggle and its sampler
were placed apart. Nothing in the RTL keeps those two registers together.

![Placement, synthesis of 49cde5a, seed 4, routed](placement-49cde5a-seed4.png)

Colours as in the picture of 3056b9c below.

### SDRAM region trial

`FLOORPLAN=1 FLOORPLAN_REGIONS=sdram` ran on the same synthesis for seeds 1 and 4. The script placed the SDRAM
subsystem in X57..95, Y2..38 (4,474 of the region's 10,608 LUT positions) and moved 1,037 and 1,018 tile blocks into
it. After the refining placement the estimates were:

| Seed | `sdram_clk`, plain | `sdram_clk`, region | `core_clk`, plain | `core_clk`, region |
|---|---|---|---|---|
| 1 | 69.80 | 95.50 | 34.32 | 21.06 |
| 4 | 67.72 | 103.40 | 38.53 | 21.54 |

On every earlier run the routed `core_clk` came out at most about 11 MHz above the placement estimate (f35cd25:
40.11 to 48.38, 30.05 to 41.21), so the region could not reach the target on `core_clk`. Both seeds were stopped
before routing to leave the machine to the plain seeds. As in the earlier trial with four regions, the region
costs `core_clk` far more than it gains on `sdram_clk`.

### What was not run

Seeds 3, 5 and 6 and the routing of the region trial. The reset-port plants ran on 49cde5a after the layout and
catch 11 of 12 with a clean control, as on 2053974 (README known issue 30).

## Layout of f35cd25 (TX reset, take and delay near their users), routed

f35cd25 carries the TX and scheduler changes that the layout of 2232a61 below decided; its RTL is that of the
later commits up to this record. `flow/layout.sh` ran seeds 1 to 6 side by side, beside the long top-level set
(7 jobs) and the reset-port plants, under a load average of about 13. The synthesis has 55,471 LUT4s, 3,496 carry
cells, 921 distributed-RAM cells, 41,817 flip-flops, 133 DP16KD and 25 PDPW16KD, which nextpnr packs into 70,901 of
the 83,640 logic cells (84 %) and 158 block RAMs: 330 LUT4s more than 2232a61, and 97 flip-flops more, nearly
all of them the lanes' own delay registers. HeAP took 355 to 525 s and the annealer 543 to 712 s. The `tx_sclk` estimate after
placement rose from 66 to 75 MHz on 2232a61 to 119 to 165 MHz.

router1 finished seed 3 in 69 minutes (4,115 s), seed 2 in 81 (4,867 s), seed 4 in 95 (5,672 s) and seed 1 in
167 (9,999 s). Seeds 5 and 6 finished in 131 and 104 minutes: `core_clk` 43.05 and 39.78 MHz, `tx_sclk` 162.05
and 182.22 MHz, `sdram_clk` 100.64 and 105.41 MHz; their paths and sign-off were not read.

| Clock | Target | e6b10b0, seed 1 | e6b10b0, seed 4 | f35cd25, seed 1 | f35cd25, seed 4 | f35cd25, seed 2 | f35cd25, seed 3 |
|---|---|---|---|---|---|---|---|
| `core_clk` | 50 MHz | 46.72 | 44.26 | 48.38 | 41.21 | 43.08 | 43.85 |
| `tx_sclk` | 150 MHz | 149.57 | 161.73 | 192.83 | 180.57 | 184.33 | 194.44 |
| `sdram_clk` | 125 MHz | 116.92 | 118.37 | 93.63 | 112.88 | 106.67 | 108.60 |
| `eth_clk` | 125 MHz | 166.00 | 139.90 | 181.52 | 151.61 | 156.94 | 163.08 |
| `rx_sclk` | 150 MHz | 202.59 | 215.84 | 197.43 | 218.44 | 200.28 | 199.00 |
| `eth_rx_clk` | 125 MHz | 202.92 | 179.34 | 201.53 | 184.57 | 173.70 | 193.72 |

Against e6b10b0 on the same seeds: on seed 1 `core_clk` (48.38 MHz) and `tx_sclk` pass its figures and
`sdram_clk` (93.63 MHz) falls far short; on seed 4 `tx_sclk` passes and `core_clk` and `sdram_clk` fall short.
Across the six routed seeds `core_clk` runs from 39.78 to 48.38 MHz on paths of one kind, and the two routed seeds
of 2232a61 gave 46.24 and 46.25, so the spread between seeds is larger than any difference between the two
syntheses; the TX and drain changes do not touch that path.

The TX changes did what they were for: `tx_sclk`'s worst path is now inside the TX logic beside the pins (the read
stage's position to a lane word, 5.43 ns on seed 2; the pattern mode to the line stage, 5.14 ns on seed 3), and
no path of the TX reset, `take` or the delay shows. `core_clk` and `sdram_clk` did not gain:

- `core_clk`: every routed seed's worst path starts at a directory bank's decision register and ends inside a
  scheduler, through the bank's stall and the scheduler's allocation (`alloc_fire`): to the read-buffer line count
  on seeds 2 and 4 (23.21 and 24.3 ns, 19 ns and more of it routing, the path's scheduler cells between rows 14
  and 84), to the offer room on seeds 3 and 1 (22.81 and 20.67 ns). The drain countdown no longer shows. A bank's decision reaches a scheduler's allocation in
  the same cycle by design, and the banks and schedulers fill most of the die, so this path crosses 50 to 60
  columns whatever the placement; cutting it means a register between the banks' decision and the schedulers'
  allocation, which moves every response's ready time by one core cycle and was not attempted.
  Against e6b10b0's seed-4 period (22.6 ns), 76 endpoints of seed 4 fail (the routed SDF through
  `scripts/sdf_timing.py`): 66 of them start at one bank's `decide_use_last` register, the bypass of the previous
  decision's entry, and end in the scheduler's read-buffer line allocation (`line_filled`, `lines_free`,
  `lines_fresh`, `line_store_read`, `stack_top`). The bypass decides the hit, the hit decides whether the bank
  allocates a response (`allocate_scheduler`, hence `alloc_valid`), and the allocation drives the line counters
  in the same cycle; that is where a next change would act.
- `sdram_clk`: the same families as on 2232a61, inside the controller between the address and command pins
  (x = 6 to 54) and the DQ pins (x = 69 to 116): a busy flag to the next command's choice (9.38 ns on seed 2,
  10.68 ns on seed 1 from (10,2) to (84,2), 9.21 ns of it routing) and
  `cur_index` to a DQ output register (9.21 ns on seed 3, from (42,4) to (122,16)). The SDRAM RTL is unchanged
  since e6b10b0.

`make timing-signoff` passed on seeds 1 to 4: hold in every clock, worst +0.017 ns (seed 1) and +0.058 ns (seeds 2
to 4) with the assumed skew, and in the divider phase detectors' 0.833 ns windows 0.434 to 0.570 ns (TX) and 0.564
to 0.731 ns (RX); 1,342 crossing endpoints, all listed in `constraints/crossings.csv`; the worst phase-locked
crossing `core_clk` to `tx_sclk`, 3.57 to 3.85 ns with the assumed skew against 10 ns. The lanes' delay registers are new endpoints of that
crossing and are inside its window.

![Placement, synthesis of f35cd25, seed 4, routed](placement-f35cd25-seed4.png)

Colours as in the picture of 3056b9c below.

## Layout of 2232a61 (the RTL of 1a4dcce), routed

2232a61 has the RTL of 1a4dcce. `flow/layout.sh` ran on seeds 1 to 6 on a machine that ran nothing else for the
first hour (load average about 6). The synthesis is the same as that of 1a4dcce below (55,141 LUT4s, 41,720
flip-flops, 70,503 logic cells after packing, 84 %), and seeds 1 to 4 placed exactly as they did there. HeAP took
357 to 485 s and the annealer about 510 s, against 957 to 1,168 s for HeAP under a load of 13 to 30, and router1
finished seed 5 in 52 minutes (3,150 s) and seed 4 in 75 minutes (4,508 s), where under that load no seed had
finished after 2 h 10 min. So the load beside the runs, not the size alone, made the earlier layouts of this size
so slow. Seeds 1, 2, 3 and 6 had 44,725, 41,633, 20,036 and 34,644 arcs left after 80 to 95 minutes when they were
stopped to free the cores for the next layout.

| Clock | Target | e6b10b0, seed 1 | e6b10b0, seed 4 | 2232a61, seed 4 | 2232a61, seed 5 |
|---|---|---|---|---|---|
| `core_clk` | 50 MHz | 46.72 | 44.26 | 46.24 | 46.25 |
| `tx_sclk` | 150 MHz | 149.57 | 161.73 | 115.09 | 110.79 |
| `sdram_clk` | 125 MHz | 116.92 | 118.37 | 106.02 | 111.99 |
| `eth_clk` | 125 MHz | 166.00 | 139.90 | 162.31 | 147.62 |
| `rx_sclk` | 150 MHz | 202.59 | 215.84 | 212.72 | 219.54 |
| `eth_rx_clk` | 125 MHz | 202.92 | 179.34 | 184.88 | 189.00 |

The worst paths, read from nextpnr's report and, for every failing endpoint of a clock, from the routed SDF with
the timing graph of `scripts/sdf_timing.py`:

- `tx_sclk`, 62 failing endpoints on seed 5 in three families. The TX reset went from its synchronizer's register
  at (27,63) through the inverter that every active-low reset needs in front of the FPGA's reset pins, placed at
  (115,77) among the lanes, and back to `take` at (32,72) (9.03 ns, 8.16 ns of it routing), and to the lanes'
  reset synchronizers (7.5 to 7.7 ns). `take`, placed beside the beat sampler, fed the flit kind and replay
  address registers next to the pins (7.1 ns). The one delay register at (78,76) fed the delay lines of the 17
  lanes (7.2 ns). Seed 4 has the same first path (8.69 ns).
- `core_clk`: on both seeds from a bank's decision register through its event, the banks' stall, the scheduler's
  allocation (`alloc_fire`), the adder of the drain's start count and the drain countdown to a snoop's
  `snoop_drains` (21.62 and 21.63 ns, 4.7 ns of logic), across 70 to 80 columns.
- `sdram_clk`: inside the SDRAM controller and bridge, between the address and command pins at x = 6 to 54 and the
  DQ pins at x = 69 to 116 on the top edge: the write-data pop to the bridge's `words_held` (8.93 ns on seed 5), a
  busy flag to the read-or-write choice (9.43 ns on seed 4), and `cur_index` to the DQ output registers. The SDRAM
  RTL is unchanged since e6b10b0, where the worst paths were in the same command and column choice, so the loss is placement: the
  controller's cells lie at both ends of the top edge.

`make timing-signoff` passed on both seeds. Hold: worst +0.058 ns in every clock with the assumed skew; the divider
phase detectors, which failed hold on 3aa3bb7, have 0.607 ns (TX) and 0.841 ns (RX) of slack in their 0.833 ns
windows on seed 4. Crossings: 1,246 endpoints, all listed; the worst phase-locked one is `core_clk` to `tx_sclk`,
3.86 ns with the assumed skew against 10 ns (seed 5), and the beat samplers 1.77 ns against 3.33 ns.

What this decided: commit f35cd25 takes on the `tx_sclk` families and the `core_clk` path inside the scheduler,
each with flops that take the same values on the same cycles as before. The TX logic takes an active-high reset
straight from its synchronizer's register, each lane a copy of it (`cx_reset_copy`), the beat sampler gives
`last_phase` (phase 2 with the phase valid, from a register of its own) so that `take` is one register away from
it, and each lane keeps its own delay register, loaded with `take` as the one register was. The scheduler tests for
an empty drain with `busy_count == 0 && !alloc_fire` instead of the adder's sum, equal because `busy_count` never
exceeds 512, which a new assertion checks. Nothing was changed for `sdram_clk`.

## Layout of 1a4dcce under load (the overdue flag, the core clock stop and the read data out of the offers)

1a4dcce carries every mend of the design faults found so far. `flow/layout.sh` synthesized it once (55,141 LUT4s,
3,478 carry cells, 921 distributed-RAM cells, 41,720 flip-flops, 133 DP16KD and 25 PDPW16KD) and ran seeds 1 to 4
side by side with `ALLOW_FAIL=1` (router1), beside the long top-level set and CI, under a load average of 13 to 30.
nextpnr packed 70,503 of the 83,640 logic cells (84 %) and 158 block RAMs. HeAP took 957 to 1,168 s. The estimates
after placement were below those of d09e3bb on every failing clock, and they are only estimates:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 50 MHz | 30.71 | 33.10 | 37.47 | 35.30 |
| `tx_sclk` | 150 MHz | 66.95 | 69.55 | 75.40 | 68.08 |
| `sdram_clk` | 125 MHz | 55.83 | 73.69 | 57.22 | 72.36 |
| `eth_clk` | 125 MHz | 93.28 | 99.01 | 96.64 | 106.88 |

The annealer ended with 502,920 to 529,511 units of wire, against 544,302 for 80db8ee (483d277's RTL, placed alone
for comparison without routing), so the wide offer buses took out about 5 % of the wire. Router1 went faster than
on d09e3bb (52,000 to 61,000 arcs left after 3 h 35 min) but still slowly:

| Seed | Arcs left after 1 h of routing | At the stop, after about 2 h 10 min |
|---|---|---|
| 1 | 115,759 | 75,786 |
| 2 | 106,043 | 64,292 |
| 3 | 157,391 | 51,694 |
| 4 | 61,922 | 20,624 |

Seed 4 slowed to about 130 arcs a minute at 61,000 left, and then went on at 500 to 800 a minute; after 2 h it had
30,945 left and seed 1 83,149. All four runs ended unfinished when the machine running them stopped, so this
synthesis has no routed result, no critical path and no hold or crossing figure. At seed 4's last pace it needed
roughly another hour.

## Where the scheduler's cells go

At 59f223c the whole design packs into 70,503 of the 83,640 logic cells (84 %), and the four `cx_scheduler`
instances are its largest overrun against the requirements' estimate. To find where one scheduler's cells go we
synthesized it alone with the options of `flow/synth.tcl` (`synth_ecp5 -nowidelut`), packed it with
`nextpnr-ecp5 --pack-only`, and then did the same with scratch copies in which one function at a time is tied off.
The scheduler's RTL at 59f223c is that of 9056961. Synthesized this way one scheduler is 4,211 logic cells.
`tb/core/scheduler/ooc.sh` maps with wide LUTs and gives 4,487, the figure in the out-of-context record. Each
synthesis took 20 to 30 seconds.

### Breakdown of one scheduler

| Function cut from the copy | LUT4 | FF | CCU2C | DPR16X4 | Block RAMs | Logic cells |
|---|---|---|---|---|---|---|
| none (as committed) | 3,321 | 1,734 | 231 | 35 | 4 DP16KD, 1 PDPW16KD | 4,211 |
| line groups and drains, with the groups' look-up in the snoop checks | −825 | −287 | −35 | 0 | 0 | −923 |
| of which the drains | −99 | −39 | −10 | 0 | 0 | −127 |
| snoop store and queue, verify, poll and snoop offer | −716 | −213 | −2 | −17 | 0 | −826 |
| read buffer lines, await and order queues | −341 | −154 | −52 | −18 | 0 | −625 |
| of which the filled and poison flags of the lines | −170 | −73 | 0 | 0 | 0 | −170 |
| of which the await queues and the fill check | −46 | −24 | −20 | −6 | 0 | −150 |
| of which the order queues | −57 | −28 | −18 | −8 | 0 | −165 |
| fence checks: entry-free look-ups and renaming compares | −261 | −14 | −15 | 0 | 0 | −303 |
| of which the five renaming compares | −214 | −2 | 0 | 0 | 0 | −214 |
| of which the three entry-free look-ups | −61 | −2 | −15 | 0 | 0 | −103 |
| early-snoop report | −167 | −79 | −5 | 0 | 0 | −181 |
| occupancy copy, once the groups and the report are cut | −90 | −40 | 0 | 0 | −1 PDPW16KD | −90 |
| free stack | −62 | −20 | −11 | 0 | 0 | −92 |
| skid stage (n) | −75 | −94 | 0 | 0 | 0 | −75 |
| class latency history | −32 | −42 | −15 | 0 | 0 | −74 |
| dropped count | +7 | −10 | −7 | 0 | 0 | −15 |
| all of the above but the free stack and the skid stage, cut together | −2,125 | −828 | −124 | −35 | −1 PDPW16KD | −2,715 |

A cut removes the function and whatever only it feeds, so the rows overlap. The snoop checks' group look-up and
fence compares fall under both their own rows and the snoops. Cut one at a time, the main rows without the free
stack and the skid stage add up to 3,037 cells, and cut together they remove 2,715. The 1,496 cells left after
that cut are the engine with the calendar, the due and late lists, the free entries, the offer stages, the sweep
and the counters. Two encodings of the same group number in copy A to C below gave 3,958 and 3,903 cells, so a
difference of less than about 50 cells is within what the mapping moves by itself.

The groups cost most because every group keeps a 29-bit line that is compared three times: with each allocation
in stage B, with each release, and in the snoop checks, where the verify and the poll each had a look-up of their
own. The snoops keep eight 50-bit records in LUT RAM, three 50-bit copies of a record (verify, poll and offer), and
two compares of 29 bits against each allocation. The read buffer lines keep two 32-bit flag vectors, each read
through a 32-to-1 multiplexer, and four 16-entry queues.

### Changes that keep the ports and the timing

| Scratch copy | LUT4 | FF | DPR16X4 | Logic cells | Saving |
|---|---|---|---|---|---|
| as committed | 3,321 | 1,734 | 35 | 4,211 | |
| A: each group member's entry records its group | 3,200 | 1,736 | 35 | 4,090 | 121 |
| B: one look-up and one fence compare serve the three checks | 3,214 | 1,734 | 35 | 4,104 | 107 |
| A and B | 3,062 | 1,736 | 35 | 3,952 | 259 |
| A, B and C: one held snoop record for verify and poll | 3,013 | 1,703 | 35 | 3,903 | 308 |
| D: free lines queued during the sweep, poison flags in LUT RAM | 3,278 | 1,697 | 37 | 4,170 | 41 |
| A to D | 2,935 | 1,666 | 37 | 3,827 | 384 |
| A to C with two groups instead of four (changes the timing) | 2,787 | 1,601 | 35 | 3,649 | 562 |

A, for the groups. A response that opens or joins a group writes the group's number into two spare bits of its
payload word, beside the member flag, and carries it through the offer stages. A release then counts its group
down by that number instead of comparing its line with all four groups. This holds because a line has at most one
group and a group stays open until each of its members has left. If a later change broke either rule, a group
would close early and let a snoop out ahead of an older response, or never close and hold the line's snoops.

B, for the groups and the snoops. The acknowledgement check, the verify and the poll read the entry memory in
different cycles, so one compare of the status word and one group look-up serve all three, on a line chosen by
which check is in flight. The look-up for the verify and the poll had been built twice. The compare moves behind a
multiplexer of registered lines, which settles long before the memory's read data. B must be undone if two checks
are ever given the same cycle.

C, for the snoops. A verify and a poll are never issued in the same cycle, so they can share one held copy of the
snoop record. The saving is near the noise. The rest of the snoop logic follows from eight slots that are polled,
and only fewer slots would cut it much, which changes when snoops leave.

D, for the read buffer lines. The 32 free lines are written into the free-line queue during the calendar sweep,
which comes before the first allocation after every reset and flush, so the count of lines never used goes. The
poison flags are written only when a fill ends, so they fit in LUT RAM. The filled flags have two writers and stay
in flip-flops. The saving is also near the noise. The queues themselves are needed, because reads and write
acceptances come back in bank order and are matched against them.

Each copy was checked with the scheduler's unit bench (`make -C tb/core/scheduler test RTL=...`): all 24 runs pass
on A to C and on A to D. Every run was then traced (`+trace_from=0 +trace_snoop`) on the committed RTL and on the
copy, and the port events were compared cycle by cycle: allocations, takes, snoop acceptances, slot starts and the
shown response and snoop offers. They are the same on 24 of 24 runs for A to C and for A to D. With two groups, the
bench still passes but the events differ on 22 of the 24 runs, and the allocations and takes alone differ on 22 as
well, so the comparison does see a change of timing, and two groups are not a candidate under this rule.

Twelve of the bench's planted faults, those in the fence checks, the groups, the drains, the snoop offer and the
early-snoop report, were planted in the copy with A to C and all twelve were caught. Two faults in the new logic
were caught as well: the group number dropped in the skid stage (8 snoops never leave) and the acknowledgement check
given the snoop's line (a BIConflictAck offered while its fence holds).

Before any of these changes lands the unit bench and its planted faults (`make -C tb/core/scheduler test mutants`)
must pass again, with the top-level short set and, from the long set, `test_same_line_back_to_back`,
`test_writeback_crossing_snoop`, `test_biconflict`, `test_latency_change_mid_traffic`, `test_each_reset_mid_traffic`
(which ends with a snoop pending across a link reset) and, for D, `test_core_reset_during_sweep`. The scheduler's
out-of-context timing and the whole design's synthesis and layout follow.

### Whole design and timing

`flow/synth.tcl` and `flow/pack.sh` on copies of 59f223c with the scheduler replaced, 12 to 15 minutes each under a
load average of 10 to 16:

| Figure | 59f223c | A to C | A to D |
|---|---|---|---|
| LUT4 | 55,141 | 53,823 | 53,850 |
| CCU2C | 3,478 | 3,466 | 3,456 |
| TRELLIS_DPR16X4 | 921 | 921 | 929 |
| flip-flops | 41,720 | 41,596 | 41,448 |
| logic cells after packing (TRELLIS_COMB) | 70,503 (84 %) | 69,145 (83 %) | 69,190 (83 %) |

A to C take 1,358 logic cells out of the whole design, a little more than four times their saving in one
scheduler. D saves 41 cells in the unit alone and 76 on top of A to C, but nothing here, where A to D pack into 45
cells more than A to C, so its saving is noise and D is not worth making.

`tb/core/scheduler/ooc.sh` on the copy with A to D gives 4,065 logic cells (4,487 committed) and 73.76, 75.84 and
74.35 MHz on seeds 1 to 3, against 73.92, 73.39 and 74.16 MHz for 9056961. The worst path of seed 1 is in the
engine, from the calendar's read port through the splice and the due list's fetch to the link memory's address
(13.56 ns, 6.29 ns logic and 7.27 ns routing), so none of the changed logic is on it.

### What was not run

The changes were made only in scratch copies and none has landed. No layout of the whole design was run with
them. The synthesis that routed, 3056b9c, packed into 66,527 logic cells (79 %), so A to C alone, at 69,145, do not
bring the design back there. The top-level tests and 20 of the scheduler's 32 planted faults were not run on the
copies, the planted faults not at all on A to D, and no equivalence proof was attempted. The trace comparison
covers only what the bench's stimulus reaches.

## Synthesis of 9056961 (read data out of the offers)

The widest buses left in the core were the response data: each scheduler copied a line from the read buffer into
a 512-bit staging register and then a 512-bit offer register, and the packer ORed the four offers into a 512-bit
payload register. Commit 9056961 keeps the data in the buffer. A scheduler offers the line's index, and the packer
reads the line in two 256-bit halves while it writes the header, so the last slot write lands in the same cycle as
before. `flow/synth.tcl` took 11 min 55 s and `make test`'s synthesis of the same RTL 25 min under a load average
of 40 to 50, and both gave the figures below. The tree before is 483d277, synthesized the same way beside it.

| Figure | d09e3bb | 483d277 | 9056961 |
|---|---|---|---|
| LUT4 | 56,469 | 56,798 | 54,906 |
| CCU2C | 3,316 | 3,442 | 3,422 |
| TRELLIS_DPR16X4 | 909 | 909 | 905 |
| flip-flops | 46,005 | 46,075 | 41,592 |
| DP16KD | 133 | 133 | 133 |
| PDPW16KD | 21 | 21 | 25 |
| logic cells after packing (TRELLIS_COMB) | 71,257 (85 %) | 72,014 (86 %) | 70,022 (84 %) |
| block RAMs after packing | 154 | 154 | 158 (76 %) |

The change removes 4,483 flip-flops and 1,892 LUT4s against 483d277, and 1,992 logic cells. The buffer takes four
more block RAMs because it is now 256 bits wide. 483d277 is larger than d09e3bb by the capture-lag correction in
the link and the core reset handshake. No layout of 9056961 was run, so whether router1 now finishes, and the
timing of the two new cross-unit paths (a scheduler's offer stage to the buffer's read address, and the buffer's
output to the packer's flit buffer), are not known. The unit figures are in `runs/ooc-units.md`.

`make utilization` on the same RTL took 8 min 53 s. Against the table of e6b10b0 further down, the schedulers keep
their LUT positions and lose 4,107 flip-flops, because the data registers shared slices with other logic, and the
packer falls from 3,282 to 1,778 positions without the four-way OR of the offers' data:

| Unit | Count | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | PDPW16KD | LUT positions | LUT estimate | Block RAMs | Block RAM estimate |
|---|---|---|---|---|---|---|---|---|---|---|---|
| **Flit link RX and TX** | 1 | 6,343 | 736 | 34 | 6,785 | 4 | 0 | **8,019** | 4,000 | **4** | 6 |
| cx_top.core.link | | 6,343 | 736 | 34 | 6,785 | 4 | 0 | 8,019 | | 4 | |
| cx_top.link_io | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | | 0 | |
| **Flit unpacker and packer** | 1 | 2,603 | 142 | 218 | 2,053 | 0 | 8 | **4,195** | 5,000 | **8** | 8 |
| cx_top.core.unpacker | | 1,375 | 59 | 154 | 1,453 | 0 | 8 | 2,417 | | 8 | |
| cx_top.core.packer | | 1,228 | 83 | 64 | 600 | 0 | 0 | 1,778 | | 0 | |
| **Directory bank** | 8 | 21,098 | 288 | 473 | 15,837 | 64 | 0 | **24,512** | 20,000 | **64** | 64 |
| cx_top.core.banks[0].directory | | 2,571 | 36 | 41 | 1,901 | 8 | 0 | 2,889 | | 8 | |
| cx_top.core.banks[1].directory | | 2,584 | 36 | 41 | 1,901 | 8 | 0 | 2,902 | | 8 | |
| cx_top.core.banks[2].directory | | 2,586 | 36 | 41 | 1,901 | 8 | 0 | 2,904 | | 8 | |
| cx_top.core.banks[3].directory | | 2,560 | 36 | 41 | 1,901 | 8 | 0 | 2,878 | | 8 | |
| cx_top.core.banks[4].directory | | 2,522 | 36 | 41 | 1,901 | 8 | 0 | 2,840 | | 8 | |
| cx_top.core.banks[5].directory | | 2,539 | 36 | 41 | 1,901 | 8 | 0 | 2,857 | | 8 | |
| cx_top.core.banks[6].directory | | 2,569 | 36 | 41 | 1,901 | 8 | 0 | 2,887 | | 8 | |
| cx_top.core.banks[7].directory | | 2,558 | 36 | 41 | 1,901 | 8 | 0 | 2,876 | | 8 | |
| cx_top.core.memory_arbiter | | 609 | 0 | 145 | 629 | 0 | 0 | 1,479 | | 0 | |
| **Request tracker and ordering checker** | 1 | 3,866 | 22 | 0 | 853 | 9 | 0 | **3,910** | 6,000 | **9** | 10 |
| **Response scheduler** | 4 | 13,652 | 896 | 140 | 6,900 | 16 | 12 | **16,284** | 6,000 | **28** | 12 |
| cx_top.core.schedulers[0].scheduler | | 3,361 | 224 | 35 | 1,723 | 4 | 1 | 4,019 | | 5 | |
| cx_top.core.schedulers[1].scheduler | | 3,331 | 224 | 35 | 1,723 | 4 | 1 | 3,989 | | 5 | |
| cx_top.core.schedulers[2].scheduler | | 3,349 | 224 | 35 | 1,723 | 4 | 1 | 4,007 | | 5 | |
| cx_top.core.schedulers[3].scheduler | | 3,327 | 224 | 35 | 1,723 | 4 | 1 | 3,985 | | 5 | |
| cx_top.core.read_buffer | | 284 | 0 | 0 | 8 | 0 | 8 | 284 | | 8 | |
| **SDRAM controller and bridge** | 1 | 3,627 | 342 | 0 | 5,058 | 0 | 5 | **4,311** | 2,500 | **5** | 8 |
| **Trace capture** | 1 | 1,157 | 86 | 40 | 493 | 32 | 0 | **1,569** | 3,000 | **32** | 32 |
| **Host port** | 1 | 2,305 | 613 | 5 | 3,009 | 8 | 0 | **3,561** | 4,000 | **8** | 8 |
| **Registers, clocks and resets, cell wrappers** | 1 | 2,194 | 397 | 0 | 1,092 | 0 | 0 | **2,988** | 2,500 | **0** | 0 |
| cx_top.core.registers | | 1,233 | 347 | 0 | 725 | 0 | 0 | 1,927 | | 0 | |
| cx_top.core.register_bridge | | 8 | 0 | 0 | 92 | 0 | 0 | 8 | | 0 | |
| cx_top.clocks | | 175 | 23 | 0 | 125 | 0 | 0 | 221 | | 0 | |
| rest of cx_core and cx_top | | 778 | 27 | 0 | 150 | 0 | 0 | 832 | | 0 | |
| Total, units kept | | 56,845 | 3,522 | 910 | 42,080 | 133 | 25 | 69,349 | 53,000 | 158 | 148 |
| Total, flat synthesis | | 54,906 | 3,422 | 905 | 41,592 | 133 | 25 | 67,180 | 53,000 | 158 | 148 |

## Synthesis of d09e3bb (the divider probe moved off the divided-clock edge)

d09e3bb has every mend of the design faults except the pin-offset correction and the core reset handshake, which
came later (7049942). Against 3aa3bb7 it moves the divider probe to 2.5 ns after `core_clk`, so that the phase
detectors get a hold window of 0.83 ns instead of zero, and it has the `DROPPED_ON_RESET` fix. `flow/synth.tcl`
took 7 min 8 s and gave 56,469 LUT4s, 3,316 carry cells, 909 distributed-RAM cells, 46,005 flip-flops, 133 DP16KD
and 21 PDPW16KD, with no ABC abort. nextpnr packed 71,257 of the 83,640 logic cells (85 %). Seeds 1 to 4 ran side
by side with `ALLOW_FAIL=1` (router1). HeAP took 811 to 1,300 s. The estimates after placement were:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 50 MHz | 31.14 | 36.71 | 35.21 | 36.19 |
| `tx_sclk` | 150 MHz | 80.68 | 87.23 | 78.72 | 76.48 |
| `sdram_clk` | 125 MHz | 84.10 | 82.58 | 80.57 | 79.33 |

No seed finished routing. The runs were stopped after about 3 h 35 min of routing, with the session's time for
layout spent:

| Seed | Arcs left after 1 h of routing | 2 h | 3 h | At the stop |
|---|---|---|---|---|
| 1 | 118,578 | 87,545 | 68,120 | 60,817 |
| 2 | 131,585 | 88,202 | 61,811 | 53,492 |
| 3 | 113,105 | 81,801 | 63,692 | 58,147 |
| 4 | 102,607 | 73,585 | 60,653 | 51,702 |

These are as slow as the slower seeds of e6b10b0 (67,510 and 46,451 left after 3 h 36 min, neither finished after
282 minutes), where the faster seeds of that synthesis finished after 265 and 289 minutes of routing. With placement
(about 40 minutes) a layout of this design needs most of six hours or more, so no routed result exists for the new
probe phase, and the hold and crossing checks with the windows of the crossings list have not run on it. No
placement picture was written, because nextpnr writes nothing before routing ends.

## Synthesis of 3aa3bb7 (the fault mends)

`flow/synth.tcl` on 3aa3bb7 gave 56,673 LUT4s, 3,330 carry cells, 909 distributed-RAM cells, 46,005 flip-flops,
133 DP16KD and 21 PDPW16KD. ABC aborted once (exit 134) during that synthesis and the run went on; the netlist has
no unmapped cell, and the CI synthesis of a0fb5d1 gave 56,469 LUT4s. The later RTL of main differs in the
`DROPPED_ON_RESET` count only. `flow/pnr.sh` ran seeds 1 to 4 side by side with `ALLOW_FAIL=1` (router1).

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| `core_clk` | 50 MHz | 42.67 FAIL | 41.92 FAIL |
| `tx_sclk` | 150 MHz | 118.55 FAIL | 130.92 FAIL |
| `sdram_clk` | 125 MHz | 116.01 FAIL | 109.18 FAIL |
| `rx_sclk` | 150 MHz | 202.51 | 208.55 |
| `eth_clk` | 125 MHz | 172.38 | 154.80 |
| `eth_rx_clk` | 125 MHz | 160.05 | 205.09 |

Seed 1 took 326 minutes in all and seed 2 287. Seeds 3 and 4 had 9,908 and 147,737 arcs left after about 340
minutes when the session's runs ended. `make timing-signoff` on seeds 1 and 2: hold passes inside every clock
(worst +0.058 ns with the assumed skew), but the hold check fails on the divider phase detectors
(`rx_sclk -> clocks.probe_clk` and `tx_sclk -> clocks.probe_clk`), whose hold window is now zero; the crossing
check therefore did not run. On seed 1 the hold report gives the phase-locked rows
positive hold slack (RX crossing registers 2.936 ns, epoch sample 10.107 ns, RX beat 3.464 ns); seed 2's rows were
not read.
Nothing here was analysed further: the worst paths of the failing clocks were not read, and `tx_sclk` fell from
149.57 and 161.73 MHz on e6b10b0. The placement picture is `placement-3aa3bb7-seed1.png`.

## The timing changes, synthesis of e6b10b0

Between 3056b9c and e6b10b0 each failing path of the routed runs below was taken on in its own unit: the TX logic's
own reset synchronizer (cdd33e7), the link CRC in 64-bit steps on the link clocks (0883290), the SDRAM command
choice pipelined with its pins in the I/O cells (01d70a8), the host port's send choice, parser and trace pointer
registered (b24c72d), and the offer and take between the schedulers and the packer registered both ways
(345165d). The memory wrappers map 36-bit-wide memories onto PDPW16KD (713d4f0). Two function changes then added
area: the scheduler's line groups and drains for the fence (1340303) and the trace's per-source queues (f45c780).
Each unit's out-of-context figures are in `runs/ooc-units.md`.

`flow/synth.tcl` on the RTL of e6b10b0 gave 55,840 LUT4s, 3,236 carry cells, 885 distributed-RAM cells, 45,648
flip-flops, 133 DP16KD and 21 PDPW16KD, which nextpnr packs into 70,250 of the 83,640 logic cells (83 %) and 154
block RAMs (74 %). The RTL of the final commit differs from it only in the trace's running flag (one register
fewer). `make utilization` on the same RTL:

| Unit | Count | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | PDPW16KD | LUT positions | LUT estimate | Block RAMs | Block RAM estimate |
|---|---|---|---|---|---|---|---|---|---|---|---|
| **Flit link RX and TX** | 1 | 6,251 | 621 | 34 | 6,702 | 4 | 0 | **7,697** | 4,000 | **4** | 6 |
| cx_top.core.link | | 6,251 | 621 | 34 | 6,702 | 4 | 0 | 7,697 | | 4 | |
| cx_top.link_io | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | | 0 | |
| **Flit unpacker and packer** | 1 | 4,102 | 142 | 218 | 2,429 | 0 | 8 | **5,694** | 5,000 | **8** | 8 |
| cx_top.core.unpacker | | 1,370 | 59 | 154 | 1,453 | 0 | 8 | 2,412 | | 8 | |
| cx_top.core.packer | | 2,732 | 83 | 64 | 976 | 0 | 0 | 3,282 | | 0 | |
| **Directory bank** | 8 | 20,492 | 224 | 449 | 15,365 | 64 | 0 | **23,634** | 20,000 | **64** | 64 |
| cx_top.core.banks[0].directory | | 2,486 | 28 | 38 | 1,842 | 8 | 0 | 2,770 | | 8 | |
| cx_top.core.banks[1].directory | | 2,498 | 28 | 38 | 1,842 | 8 | 0 | 2,782 | | 8 | |
| cx_top.core.banks[2].directory | | 2,462 | 28 | 38 | 1,842 | 8 | 0 | 2,746 | | 8 | |
| cx_top.core.banks[3].directory | | 2,476 | 28 | 38 | 1,842 | 8 | 0 | 2,760 | | 8 | |
| cx_top.core.banks[4].directory | | 2,493 | 28 | 38 | 1,842 | 8 | 0 | 2,777 | | 8 | |
| cx_top.core.banks[5].directory | | 2,490 | 28 | 38 | 1,842 | 8 | 0 | 2,774 | | 8 | |
| cx_top.core.banks[6].directory | | 2,495 | 28 | 38 | 1,842 | 8 | 0 | 2,779 | | 8 | |
| cx_top.core.banks[7].directory | | 2,492 | 28 | 38 | 1,842 | 8 | 0 | 2,776 | | 8 | |
| cx_top.core.memory_arbiter | | 600 | 0 | 145 | 629 | 0 | 0 | 1,470 | | 0 | |
| **Request tracker and ordering checker** | 1 | 3,870 | 17 | 0 | 853 | 9 | 0 | **3,904** | 6,000 | **9** | 10 |
| **Response scheduler** | 4 | 13,667 | 896 | 144 | 11,007 | 16 | 8 | **16,323** | 6,000 | **24** | 12 |
| cx_top.core.schedulers[0].scheduler | | 3,289 | 224 | 36 | 2,745 | 4 | 1 | 3,953 | | 5 | |
| cx_top.core.schedulers[1].scheduler | | 3,269 | 224 | 36 | 2,745 | 4 | 1 | 3,933 | | 5 | |
| cx_top.core.schedulers[2].scheduler | | 3,306 | 224 | 36 | 2,745 | 4 | 1 | 3,970 | | 5 | |
| cx_top.core.schedulers[3].scheduler | | 3,316 | 224 | 36 | 2,745 | 4 | 1 | 3,980 | | 5 | |
| cx_top.core.read_buffer | | 487 | 0 | 0 | 27 | 0 | 4 | 487 | | 4 | |
| **SDRAM controller and bridge** | 1 | 3,610 | 343 | 0 | 5,035 | 0 | 5 | **4,296** | 2,500 | **5** | 8 |
| **Trace capture** | 1 | 1,155 | 86 | 40 | 494 | 32 | 0 | **1,567** | 3,000 | **32** | 32 |
| **Host port** | 1 | 2,305 | 613 | 5 | 3,009 | 8 | 0 | **3,561** | 4,000 | **8** | 8 |
| **Registers, clocks and resets, cell wrappers** | 1 | 2,222 | 397 | 0 | 1,090 | 0 | 0 | **3,016** | 2,500 | **0** | 0 |
| cx_top.core.registers | | 1,267 | 347 | 0 | 725 | 0 | 0 | 1,961 | | 0 | |
| cx_top.core.register_bridge | | 8 | 0 | 0 | 92 | 0 | 0 | 8 | | 0 | |
| cx_top.clocks | | 171 | 23 | 0 | 124 | 0 | 0 | 217 | | 0 | |
| rest of cx_core and cx_top | | 776 | 27 | 0 | 149 | 0 | 0 | 830 | | 0 | |
| Total, units kept | | 57,674 | 3,339 | 890 | 45,984 | 133 | 21 | 69,692 | 53,000 | 154 | 148 |
| Total, flat synthesis | | 55,840 | 3,236 | 885 | 45,648 | 133 | 21 | 67,622 | 53,000 | 154 | 148 |

Out of context the link went from 9,050 to 6,455 LUT4s with its CRC on the link clocks, and each scheduler from
3,467 to 4,707 logic cells and from four to five block RAMs with the fence fix (`runs/ooc-units.md`). Each
scheduler also holds two 512-bit data registers in its offer stages, 4,096 flip-flops in all, and the packer
selects among four 512-bit offers. No synthesis of 3056b9c was split by unit, so there is no unit-by-unit
comparison with it.

`flow/pnr.sh` ran seeds 1 to 4 side by side with `ALLOW_FAIL=1`, under a load average of 15 to 20 from the
testbenches that ran beside them. nextpnr's estimates after placement against those of the synthesis of 10340eb
(one seed of that synthesis):

| Clock | Target | 10340eb | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| `core_clk` | 50 MHz | 32.11 | 37.27 | 35.29 | 35.80 | 34.44 |
| `tx_sclk` | 150 MHz | 90.66 | 98.41 | 79.10 | 100.24 | 104.12 |
| `sdram_clk` | 125 MHz | 70.81 | 80.93 | 83.93 | 83.06 | 84.81 |
| `eth_clk` | 125 MHz | 93.12 | 114.47 | 114.47 | 102.80 | 93.83 |
| `rx_sclk` | 150 MHz | | 156.74 | 159.85 | 152.30 | 173.61 |
| `eth_rx_clk` | 125 MHz | | 173.64 | 171.79 | 190.01 | 159.87 |

The estimates rose by 10 to 20 % on `core_clk`, `sdram_clk` and `eth_clk`, but HeAP and the annealer took 2,000 to
2,400 s, and router1 works through the congestion of 83 % more slowly than on 3056b9c at 79 %:

| Run | Arcs left after 1 h of routing | 2 h | 3 h | 3 h 36 min |
|---|---|---|---|---|
| seed 1 | 89,350 | 52,884 | 31,582 | 20,832 |
| seed 2 | 131,441 | 94,421 | 75,183 | 67,510 |
| seed 3 | 117,449 | 78,892 | 57,514 | 46,451 |
| seed 4 | 96,637 | 59,291 | 35,428 | 24,444 |

The router took about 290,000 arcs on each seed. Seed 1 slowed to 640 arcs in ten minutes at about 21,000 left,
then went on and finished after 265 minutes of routing (1,464,419 iterations, 15,907 s), and seed 4 after 289
minutes (17,315 s), where seed 2 of 3056b9c had finished in 99. Seeds 2 and 3 were still routing, with 51,639 and
29,241 arcs left after 282 minutes, when this record was written.

### Seed 1, routed

```
Info:    1464419 |   519479     940391 |   77   299 |         0|       6.45   15907.49|
Info: Routing complete.
Warning: Max frequency for clock       '$glbnet$sdram_clock': 116.92 MHz (FAIL at 125.00 MHz)
Warning: Max frequency for clock           '$glbnet$tx_sclk': 149.57 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock           '$glbnet$rx_sclk': 202.59 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock '$glbnet$clocks.eth_rx_clk': 202.92 MHz (PASS at 125.00 MHz)
Warning: Max frequency for clock                  'core_clk': 46.72 MHz (FAIL at 50.00 MHz)
Info: Max frequency for clock           '$glbnet$eth_clk': 166.00 MHz (PASS at 125.00 MHz)
```

| Clock | Target | 3056b9c, best of three | e6b10b0, seed 1 | Worst path now | Logic / routing |
|---|---|---|---|---|---|
| `core_clk` | 50 MHz | 44.45 MHz | 46.72 MHz, fail | inside scheduler 0: the event stage's hold check, the offer block, the payload and verify issue, the pick and the due-list fetch to the link RAM's address (21.41 ns, from y = 5 to y = 77) | 4.17 / 17.24 ns |
| `tx_sclk` | 150 MHz | 131.42 MHz | 149.57 MHz, fail by 0.02 ns | the TX reset from its synchronizer at (65,69) to an inverter at (117,86) and back to the beat sampler's LSR at (65,87) (6.69 ns) | 0.86 / 5.82 ns |
| `sdram_clk` | 125 MHz | 101.86 MHz | 116.92 MHz, fail | the controller's `next_take` through `cur_finishing` to `next_is_sdram`, from x = 97 to x = 12 and back to x = 49 along the top edge (8.55 ns) | 1.29 / 7.26 ns |
| `eth_clk` | 125 MHz | 117.40 MHz | 166.00 MHz, pass | the transport's acknowledgement choice | 1.65 / 4.37 ns |
| `rx_sclk` | 150 MHz | 218.25 MHz | 202.59 MHz, pass | | |
| `eth_rx_clk` | 125 MHz | 162.28 MHz | 202.92 MHz, pass | | |

Seed 4 finished later and gives the same picture, with `tx_sclk` met:

| Clock | Target | Seed 1 | Seed 4 | Worst path on seed 4 |
|---|---|---|---|---|
| `core_clk` | 50 MHz | 46.72 MHz | 44.26 MHz, fail | inside scheduler 3, from the event stage's hold check to the read buffer's address (22.59 ns, 3.27 / 19.32 ns) |
| `tx_sclk` | 150 MHz | 149.57 MHz | 161.73 MHz, pass | |
| `sdram_clk` | 125 MHz | 116.92 MHz | 118.37 MHz, fail | the controller's `cur_index` through the column data choice (8.45 ns, 1.48 / 6.97 ns) |
| `eth_clk` | 125 MHz | 166.00 MHz | 139.90 MHz, pass | |
| `rx_sclk` | 150 MHz | 202.59 MHz | 215.84 MHz, pass | |
| `eth_rx_clk` | 125 MHz | 202.92 MHz | 179.34 MHz, pass | |
| hold, worst | | +0.058 ns | +0.058 ns | |
| phase-locked crossings, worst with assumed skew | 10 ns | 3.40 ns | 3.47 ns | |
| crossing check | | 1,243 listed, six findings | 1,243 listed, the same six findings | |

The host port now meets its clock with a third in hand on seed 1, and `tx_sclk` and `sdram_clk` gained 14 % and 15 %. The TX
reset synchronizer of cdd33e7 did not fix the `tx_sclk` path: the synchronizer sits next to the TX logic, but the
beat sampler's reset goes through an inverter that the placer put 50 columns away. `core_clk` gained 5 %, and its
worst path is now inside one scheduler, spread over 72 rows because the schedulers fill the right half around the
banks; the offer and take between the schedulers and the packer no longer shows. The SDRAM controller is split
between the two top corners (teal in the picture), so its command choice crosses the top edge twice. The next
steps: the TX reset inverted at its synchronizer so no LUT sits on it, the SDRAM controller kept together, and
area out of the schedulers so that they stay compact.

![Placement, synthesis of e6b10b0, seed 1, routed](placement-e6b10b0-seed1.png)

Colours as in the picture of 3056b9c below. The banks (blue) fill the upper half, the schedulers (green) the right
side from top to bottom, the link RX logic (red) the lower left and its TX logic the lower right.

`make timing-signoff` on this run:

| Check | Result |
|---|---|
| hold, every clock | pass, worst +0.058 ns (`core_clk`, `eth_clk`, `rx_sclk`, `sdram_clk`, `tx_sclk`) with the assumed 0.3 ns skew |
| crossings listed | 1,243 endpoints, all matched by `constraints/crossings.csv` |
| phase-locked crossings | worst `core_clk` to `tx_sclk`, 2.60 ns data + 0.80 ns assumed skew = 3.40 ns against 10 ns |
| synchronizer inputs | fail: the link's reset synchronizer takes the AND of the core, RX and TX resets, and the request edge detector's the AND of the power and host-port resets, so both are fed through logic (six findings) |

The run first also found three unlisted endpoints: the last stages of those two reset synchronizers, named by
Yosys after their output nets. The crossing list now has rows for them. The AND in front of a reset synchronizer
only ever asserts it sooner, but the check's rule is one register into every synchronizer, and it stands until the
two are split into one synchronizer per reset.

## Hold and crossings on the routes of 3056b9c

`scripts/hold_check.py` and `scripts/crossings.py` (`make timing-signoff`) ran on the three routed seeds of
3056b9c. Every clock passes hold, the worst slack +0.017 ns with the assumed clock skew of 0.3 ns. The crossing
check lists 1,228 endpoints fed from another clock net, all matched by `constraints/crossings.csv` but one, the
core-in-reset status, which reached its synchronizer through logic and is registered first since 1340303. The
worst phase-locked crossing is 3.68 ns with 0.8 ns of assumed skew between the link PLL's and the TX PLL's
outputs, against the window of 10 ns. The skews are assumptions, not figures from the device's data.


## Runs lost with the machine

The runs on the syntheses of 10340eb (53,268 LUT4s, 165 block RAMs, 79 % of the logic cells) and 345165d (51,793
LUT4s, 150 block RAMs) ran on a machine that was replaced before they finished, and their logs went with it. On
10340eb seeds 2 to 4 had been stopped to free the machine, and seed 1 had stalled at 19,401 arcs left after
173 minutes of routing under a load average of 30 to 60. On 345165d seed 4 placed with estimates of 34.62 MHz for
`core_clk`, 93.83 for `tx_sclk`, 85.26 for `sdram_clk` and 116.12 for `eth_clk`; none of its four seeds had
finished routing.

## Routed run: synthesis of 3056b9c, seed 2

The whole design was placed and routed once to completion. The run took the synthesis of commit 3056b9c (the
write data moved from the banks into the memory arbiter's write buffer) and ran `flow/pnr.sh` with `SEED=2` and
`ALLOW_FAIL=1` (router1, the default HeAP placer, `--timing-allow-fail` so that the run reports although clocks
fail). HeAP took 1,102 s, the annealer 692 s and router1 5,955 s (973,761 iterations), about 2 h 10 min in all.
Timing fails on four clocks, so this is not a release run.

```
Info:    973761 |   294197     675380 |  298   446 |         0|       6.58    5954.94|
Info: Routing complete.
Warning: Max frequency for clock           '$glbnet$tx_sclk': 124.64 MHz (FAIL at 150.01 MHz)
Warning: Max frequency for clock       '$glbnet$sdram_clock': 101.86 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock           '$glbnet$rx_sclk': 218.25 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock '$glbnet$clocks.eth_rx_clk': 146.09 MHz (PASS at 125.00 MHz)
Warning: Max frequency for clock                  'core_clk': 43.41 MHz (FAIL at 50.00 MHz)
Warning: Max frequency for clock           '$glbnet$eth_clk': 117.40 MHz (FAIL at 125.00 MHz)
```

| Resource | Used | Device | Share |
|---|---|---|---|
| logic cells (TRELLIS_COMB) | 66,527 | 83,640 | 79 % |
| flip-flops | 43,126 | 83,640 | 51 % |
| distributed-RAM write cells | 842 | 10,455 | 8 % |
| DP16KD | 165 | 208 | 79 % |
| PLL | 3 | 4 | |
| I/O | 114 | 365 | |

| Clock | Target | Routed | Worst path | Logic / routing |
|---|---|---|---|---|
| `core_clk` | 50 MHz | 43.41 MHz, fail | `tx_slot` from the packer through scheduler 3's due-list compare, the schedulers' offer blocking, the packer's choice and back into scheduler 2's offer data register (23.03 ns) | 5.18 / 17.85 ns |
| `tx_sclk` | 150 MHz | 124.64 MHz, fail | release of `tx_reset_n` from its synchronizer at (40,79) to its inverting LUT at (122,81) and back to the TX beat sampler's LSR at (44,85) (8.02 ns) | 0.86 / 7.16 ns |
| `sdram_clk` | 125 MHz | 101.86 MHz, fail | the controller's `cur_is_sdram` state through `poison_push` and `cur_finishing` to the next command, with hops from x = 11 to x = 69 and back along the top edge (9.82 ns) | 1.84 / 7.98 ns |
| `eth_clk` | 125 MHz | 117.40 MHz, fail | the transport's send-slot counter to `transmit_start` and back (8.52 ns) | 2.19 / 6.32 ns |
| `rx_sclk` | 150 MHz | 218.25 MHz, pass | a lane's bit rotation into the delay-line RAM (4.58 ns) | 1.12 / 3.47 ns |
| `eth_rx_clk` | 125 MHz | 146.09 MHz, pass | receive FIFO's committed-granule compare (6.85 ns) | 2.56 / 4.29 ns |

Routing makes up three quarters or more of every failing path. The `core_clk` path runs across the die: the packer
sits at x = 65 to 91, scheduler 2's offer logic at x = 111 to 116 and its offer data register at x = 46, and the
path has one hop from y = 65 to y = 38 and back. It is the scheduler-to-packer offer and take of one cycle, which
each unit alone times at 75 to 83 MHz (`runs/ooc-units.md`). The `tx_sclk` path is a reset release that crosses the
die twice because the placer put the reset's inverter next to the TX logic and the beat sampler next to the core
clock's toggle; a reset synchronizer inside the TX logic would make it one hop. These are the next changes, not
made in this run.

nextpnr reports the worst routed path of each pair of clocks without checking it. The phase-locked crossings,
whose budget the specification sets at 10 ns, are well inside it; nextpnr's figure is the data path alone, without
the skew between the PLL outputs:

```
Info: Max delay posedge $glbnet$rx_sclk           -> posedge core_clk                 : 1.54 ns
Info: Max delay posedge core_clk                  -> posedge $glbnet$rx_sclk          : 0.92 ns
Info: Max delay posedge core_clk                  -> posedge $glbnet$tx_sclk          : 2.88 ns
Info: Max delay posedge $glbnet$sdram_clock       -> posedge core_clk                 : 3.25 ns
Info: Max delay posedge core_clk                  -> posedge $glbnet$sdram_clock      : 1.02 ns
Info: Max delay posedge $glbnet$eth_clk           -> posedge $glbnet$tx_sclk          : 6.80 ns
```

The last line is the TX divider reset from the clocking logic to the TX I/O cells, a synchronized pulse that the
clocking sequence holds for many cycles. nextpnr prints no hold analysis for ECP5, so no hold figure exists.

![Placement, seed 2, routed](placement-seed2.png)

Tiles are coloured by the unit with the most cells in them: directory banks blue, schedulers green, link red, SDRAM
teal, host port brown, tracker yellow, unpacker orange, memory arbiter purple, packer pink, trace grey. The banks
fill the upper half between the SDRAM pins and the schedulers, the link RX logic sits at the lower left and its TX
logic at the lower right next to the TX pins.

### What made it route

Every earlier attempt on the synthesis of 48950be or 07b7d9d (below) stopped unfinished. router2's heat maps of
commit 3056b9c's synthesis showed congestion spread over the whole die in proportion to each unit's size, with no
single hot spot, so the fix was to take wide buses and logic out rather than to move anything. Commit 3056b9c
moved each bank's 578-bit write register into one eight-word distributed-RAM buffer in the memory arbiter, so the
tracker's 512-bit data bus reaches one place instead of eight and the arbiter selects 48 bits instead of 625.

| Figure | d076528 | 3056b9c |
|---|---|---|
| LUT4 | 56,260 | 53,105 |
| flip-flops | 47,870 | 43,246 |
| distributed-RAM cells | 697 | 842 |
| logic cells after packing | 68,828 (82 %) | 66,527 (79 %) |
| router2, overused wires at iteration 7 | 33,715 (48950be) | 22,529 (lowest 21,289 at 9, then rising) |
| router1, arcs left after about 60 minutes of routing | 100,687 (48950be, seed 4) | 29,937 (seed 2) |
| router1 | stopped unfinished after 175 minutes | finished in 99 minutes (seed 2) |

router2 still did not converge on 3056b9c and was stopped after 12 iterations. router1 on seed 1 of d076528 was
stopped with 59,946 arcs left after 87 minutes of routing, once the seeds of 3056b9c had finished.

### Seeds 1 and 3 of the same synthesis

Seeds 1 and 3 also finished, with router1 in 150 and 116 minutes. The worst path of each failing clock has the same
cause on all three seeds: the offer and take between the schedulers and the packer for `core_clk`, beginning at the
packer's `tx_slot`; the TX reset release for `tx_sclk`; the SDRAM controller's command choice for `sdram_clk`; and
host-port logic for `eth_clk` (the transport on seed 2, the frame parser on seed 1, the trace stream's pointer
crossing on seed 3).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `core_clk` | 50 MHz | 44.45 MHz | 43.41 MHz | 42.83 MHz |
| `tx_sclk` | 150 MHz | 126.69 MHz | 124.64 MHz | 131.42 MHz |
| `sdram_clk` | 125 MHz | 98.53 MHz | 101.86 MHz | 99.91 MHz |
| `eth_clk` | 125 MHz | 111.11 MHz | 117.40 MHz | 109.36 MHz |
| `rx_sclk` | 150 MHz | 197.98 MHz | 218.25 MHz | 211.82 MHz |
| `eth_rx_clk` | 125 MHz | 162.28 MHz | 146.09 MHz | 131.98 MHz |
| phase-locked crossings, worst | 10 ns | 2.77 ns | 2.88 ns | 2.68 ns |
| router1 | | 150 min | 99 min | 116 min |

## TX reset synchronizer, synthesis of cdd33e7: not finished

Commit cdd33e7 gives the TX logic a reset synchronizer of its own, the fix for the `tx_sclk` worst path above.
Its synthesis (53,175 LUT4s, 43,257 flip-flops) was placed and routed with `flow/pnr.sh` on seeds 2 and 5. The
placement estimates were `core_clk` 32.46 and 35.76 MHz and `tx_sclk` 71.08 and 89.16 MHz, in the range of the
earlier syntheses. router1 worked more slowly than on 3056b9c (seed 2 there had 29,937 arcs left after 67 minutes) and both
runs were stopped unfinished:

| Run | Arcs left after about 50 minutes of routing | At the stop |
|---|---|---|
| seed 2 | 67,627 (50 min) | 40,272 after 97 minutes |
| seed 5 | 56,242 (52 min) | 34,741 after 99 minutes |

```
Info:     907000 |   265136     639436 |  466   533 |     34741|      16.61    5917.69|
```

So the fix is not yet confirmed by a routed run, and the three routed seeds above remain the design's timing
record.

## Earlier attempts

### Synthesis and packing, commit 48950be

CI synthesized the whole design with `yosys -c flow/synth.tcl` (read_slang, `synth_ecp5 -iopad -nowidelut`) in a
clean clone and packed it with `flow/pack.sh` (`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pack-only`).
Synthesis took about 12.5 minutes and `.ci/run` 13 min 26 s in all.

| Resource | Used | Device | Share | Estimate |
|---|---|---|---|---|
| LUT4, total | 66,164 | 83,640 | 79 % | 53,000 |
| logic LUTs | 56,040 | | 67 % | |
| carry LUTs | 5,942 | | 7 % | |
| distributed RAM LUTs | 2,788 | 10,455 | 26 % | |
| flip-flops | 47,715 | 83,640 | 57 % | |
| DP16KD | 165 | 208 | 79 % | 148 |
| PLL | 3 | 4 | | |

Without `-nowidelut` an earlier synthesis of the memory arbiter alone mapped its 625-bit 8:1 select into 11,000 to
23,000 LUT4s, so the flow keeps wide multiplexers in LUT4s.

### Place and route

Two placers were tried on the design as synthesized from the working tree at about the time of 48950be (the same
units, before the last reset wiring in `cx_core`).

**Static placer, seed 1: did not converge.** After 3,076 iterations and about 28 minutes, the overlap stood at
COMB 4.8 %, FF 0.6 % and RAM 26.7 %, and the RAM overlap had not moved since the first hundred iterations. The RAM
figure is the distributed RAM (697 TRELLIS_RAMW cells), which can sit only in some slices of a tile. The run was
stopped, and the flow went back to nextpnr's default HeAP placer.

**HeAP placer, seed 1 (exploratory, same synthesis as the static run).** HeAP took 984 s and the simulated
annealing refinement 1,277 s. nextpnr's timing estimate after placement, before routing:

| Clock | Target | Estimate after placement |
|---|---|---|
| `core_clk` | 50 MHz | 35.7 MHz, fail |
| `tx_sclk` | 150 MHz | 79.5 MHz, fail |
| `rx_sclk` | 150 MHz | 128.1 MHz, fail |
| `sdram_clk` | 125 MHz | 76.2 MHz, fail |
| `eth_clk` | 125 MHz | 101.4 MHz, fail |
| `eth_rx_clk` | 125 MHz | 153.3 MHz, pass |

The router took on 315,962 arcs. After 375,000 iterations (about 20 minutes) 135,224 arcs were still unrouted,
and after 511,000 iterations (35 minutes) 106,918, falling by about 10,000 every 50,000 iterations, so the design
is congested at 82 % of the logic cells. The run was still routing when this record was written.

**HeAP placer, seeds 1 and 2, synthesis of 48950be.** Both were routing when this record was written: seed 1 had
145,988 arcs left after 339,000 iterations, seed 2 had 179,934 after 263,000. Their estimates after placement:

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| `core_clk` | 50 MHz | 37.22 MHz | 35.64 MHz |
| `tx_sclk` | 150 MHz | 75.40 MHz | 82.33 MHz |
| `rx_sclk` | 150 MHz | 150.88 MHz | 131.23 MHz |
| `sdram_clk` | 125 MHz | 71.46 MHz | 72.40 MHz |
| `eth_clk` | 125 MHz | 96.06 MHz | 86.20 MHz |
| `eth_rx_clk` | 125 MHz | 181.46 MHz | 180.80 MHz |


### Routing attempts on the same synthesis

Five more runs took the synthesis of 48950be (66,164 LUT4s), all with the HeAP placer and `--timing-allow-fail`
so that each could report although a clock fails.

**router2, seeds 1 and 2: did not converge.** router2 cut the overused wires quickly and then turned back up, so
the runs were stopped after 13 and 12 iterations (about ten minutes an iteration):

| Iteration | 1 | 3 | 5 | 7 | 8 | 9 | 11 | 13 |
|---|---|---|---|---|---|---|---|---|
| Overused wires, seed 1 | 113,636 | 55,279 | 37,626 | 33,715 | 33,378 | 34,081 | 37,507 | 42,452 |

**Placement only, seed 3 (`--no-route`).** HeAP took 1,336 s and the annealer 1,293 s. The placement estimate
was `core_clk` 35.8 MHz, `tx_sclk` 76.5, `rx_sclk` 141.6, `sdram_clk` 77.0 and `eth_clk` 96.7 MHz. nextpnr prints no
critical path without routing, and a placed netlist written by `--write` cannot be read back for routing alone
(packing fails to place the local PLL again), so this run gave a placement picture and nothing more; the routed
picture above replaces it.

**router1, seeds 4 and 5.** Seed 4 placed with estimates of `core_clk` 34.2 MHz, `tx_sclk` 74.4, `rx_sclk` 135.7,
`sdram_clk` 69.3 and `eth_clk` 88.1 MHz. router1 works through the congestion slowly:

| Run | Arcs left (of 315,962) after | | | |
|---|---|---|---|---|
| seed 4 | 172,623 at 288k iterations (16 min) | 100,687 at 633k (62 min) | 86,070 at 765k (83 min) | 43,841 at 1,141k (175 min) |
| seed 5 | 135,833 at 363k iterations (18 min) | 90,836 at 575k (39 min) | 56,881 at 875k (97 min) | 47,463 at 1,019k (132 min) |

In its last 35 minutes seed 4 routed about 12,000 arcs, so at that rate it needed about two more hours. Both
runs were stopped unfinished.

### Synthesis of 07b7d9d

The same flow on commit 07b7d9d (the reset synchronizers' power-up value, the link's I/O trim and the SDRAM
capture delay) gave 56,047 LUT4s, 2,966 carry cells, 697 distributed-RAM cells, 47,878 flip-flops and 165 block
RAMs, which pack into 68,605 logic cells (82 %). Synthesis took 13 min 36 s. `make pnr` (router1, default
placer) ran on seeds 1 and 2 with `ALLOW_FAIL=1`:

| Clock | Target | Seed 1, placed | Seed 2, placed |
|---|---|---|---|
| `core_clk` | 50 MHz | 34.96 MHz | 33.79 MHz |
| `tx_sclk` | 150 MHz | 68.37 MHz | 81.91 MHz |
| `rx_sclk` | 150 MHz | 129.13 MHz | 156.74 MHz |
| `sdram_clk` | 125 MHz | 73.35 MHz | 64.03 MHz |
| `eth_clk` | 125 MHz | 88.57 MHz | 123.05 MHz |
| `eth_rx_clk` | 125 MHz | 193.84 MHz | 177.46 MHz |

Both routed the same way as the runs before. After about 100 minutes of routing, seed 1 had 57,897 arcs left and
seed 2 had 52,612, and both were stopped unfinished.

### What those attempts decided

None of those runs finished. Every router1 run slowed as the arcs left fell below about 100,000, and router2 did
not converge, with 82 % of the logic cells in use. The placement estimates failed every clock but `eth_rx_clk`,
`core_clk` by about 30 % although each core unit alone met 67 MHz, so the loss is in placement across the die and
in congestion, which the out-of-context runs do not see. That led to the heat maps and the write buffer above.
