# Whole design at full size

## Synthesis and packing, commit 48950be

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

## Place and route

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


## Routing attempts on the same synthesis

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
(packing fails to place the local PLL again), so this run gave the picture below and nothing more.

![Placement, seed 3](placement-seed3.png)

Tiles are coloured by the unit with the most cells in them: directory banks blue, schedulers green, link red (RX
at the lower left, TX at the right), SDRAM teal at the top, host port brown, tracker yellow, unpacker orange,
memory arbiter purple, packer pink, trace grey. The banks fill the middle of the die between the SDRAM pins at
the top and the link, and the schedulers and packer sit next to the TX pins.

**router1, seeds 4 and 5.** Seed 4 placed with estimates of `core_clk` 34.2 MHz, `tx_sclk` 74.4, `rx_sclk` 135.7,
`sdram_clk` 69.3 and `eth_clk` 88.1 MHz. router1 works through the congestion slowly:

| Run | Arcs left (of 315,962) after | | | |
|---|---|---|---|---|
| seed 4 | 172,623 at 288k iterations (16 min) | 100,687 at 633k (62 min) | 86,070 at 765k (83 min) | 43,841 at 1,141k (175 min) |
| seed 5 | 135,833 at 363k iterations (18 min) | 90,836 at 575k (39 min) | 56,881 at 875k (97 min) | 47,463 at 1,019k (132 min) |

In its last 35 minutes seed 4 routed about 12,000 arcs, so at that rate it needed about two more hours. Both
runs were stopped unfinished.

## Synthesis of 07b7d9d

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

## What this decided and what is open

The whole design has not been routed. Every router1 run so far slowed as the arcs left fell below about
100,000, and router2 did not converge, with 82 % of the logic cells in use. No run has finished in the time
available. Where the congestion sits was not measured (router2's heat map was not written). Every clock but
`eth_rx_clk` fails in the placement estimates, `core_clk` by about 30 % although each core unit alone met 67 MHz,
so the loss is in placement across the die and in congestion, which the out-of-context runs do not see. No routed worst path, hold figure or
achieved frequency exists, and the placement picture is of a placed, unrouted run.

The next step is to bring utilization down before routing again: the link's 256-bit CRCs (about 1,700 LUT4s
each), the schedulers (about 2,200 LUT4s and 2,330 flip-flops each), the memory arbiter's 625-bit select (3,386
LUT4s) and the unpacker's RwD store (15 block RAMs where a 36-bit mapping needs 8). nextpnr's placement estimates
and router progress are in the tables above.
