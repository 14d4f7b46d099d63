Pin and bank plan
=================

The controller sits in an LFE5U-85F-8 in the CABGA554 package, which bonds 259 I/O balls. The tester link enters
on the left side and leaves on the right, the SDRAM is on the top, and the board signals are on the top and the
bottom. The top level ``cx_top`` has 114 port bits. The 36 LVDS ports name only their true pin and nextpnr
places the complement, so the design uses 150 balls and leaves 109 free.

Every pin, bank and pin function below comes from the Trellis database for this device and package
(``ECP5/LFE5U-85F/iodb.json``). ``constraints/pins.csv`` holds the plan, and ``scripts/pin_plan.py`` turns it
into ``constraints/cx_top.lpf``. Neither the LPF nor the table at the end is edited by hand.

Banks
-----

=====  ======  =====  ==========================================  ============  ==================================
Bank   Side    VCCIO  Interface                                   Balls used    Clock-capable pins used
=====  ======  =====  ==========================================  ============  ==================================
0      top     3.3 V  oscillator, SDRAM clock, control, address   22 of 32      ``osc_125`` on PCLKT0_0 (A12)
1      top     3.3 V  SDRAM data and byte masks                   36 of 40      none as clocks
2      right   2.5 V  link TX lanes 0 to 5                        12 of 32      none
3      right   2.5 V  link TX lanes 6 to 15, frame, clock         24 of 48      none
4      bottom  3.3 V  LEDs, board reset                           5 of 14       none (the bank has none)
6      left    2.5 V  link RX, all 18 pairs                       36 of 48      ``link_rx_clk`` on LLC_GPLL0T_IN
7      left    2.5 V  RGMII, MDIO, PHY reset                      15 of 32      ``eth_rxc`` on PCLKT7_1 (K4)
8      bottom  --     unused (configuration pins)                 0 of 13       none (the bank has none)
=====  ======  =====  ==========================================  ============  ==================================

The left and right banks run at 2.5 V because true LVDS outputs need it and the LVDS inputs share the side.
The RGMII port uses LVCMOS25, so it fits into a left bank beside the link without a third supply.

Rationale
---------

True LVDS outputs exist only on A/B pairs of the left and right banks. The database shows 20 such pairs on the
right (8 in bank 2, 12 in bank 3), and the transmitter needs 18: 16 data lanes, the frame lane and the forwarded
clock. We leave out the pair at row 11 of bank 2, which is the URC_GPLL0 input, and the pair at row 44, which
is PCLKT2_1, so that the right side keeps a PLL input and a clock input. TX lanes 0 to 5 sit in bank 2 and the
rest in bank 3. Each bank has its own edge clocks, so the TX PLL drives one ECLKSYNCB per bank, and
``cx_link_io`` is told which lanes are in bank 2 (``TX_UPPER_LANES``). The forwarded clock and the frame lane
are in the middle of the group, in bank 3.

The receive side needs LVDS inputs, which any pair of a left or right bank can take. The forwarded clock must
reach the lower-left PLL on its dedicated input, LLC_GPLL0T_IN (W2), a C/D pair at row 92 of bank 6. We put all
18 receive pairs into bank 6, on rows 56 to 92, so that every IDDRX2F uses the same edge clock and a single
ECLKSYNCB. This leaves bank 7 free for the Ethernet port and keeps the two PCLK pairs and the DQS pairs at rows
47 to 53 of bank 6 spare. The controller architecture (Pins and banks) gives the receiver banks 6 and 7. One
bank is enough, and it avoids skew between two edge clocks.

The oscillator enters on PCLKT0_0 (A12) in top bank 0 and drives ``eth_clk`` directly. CABGA554 has no ball
that is both a top PCLK and a PLL input, so the local PLL (upper left) takes the oscillator from the primary
clock network. Banks 4 and 8 have no PCLK or GPLL ball at all, which is why no clock enters on the bottom.
``eth_rxc`` uses PCLKT7_1 so that the RGMII receive clock reaches the primary network without fabric routing.

The SDRAM takes the top: clock, control, bank and address in bank 0 (21 balls) and the 32 data bits with their
byte masks in bank 1 (36 balls). Bank 0 keeps the ULC_GPLL1 pair, the second PCLK pair and the oscillator's
complement free. The LEDs and the board reset go to bottom bank 4 at 3.3 V so that the top keeps 14 spare balls
next to the SDRAM. Bank 8 carries the configuration pins and is left alone.

I/O cells
---------

==================  =========================================================================================
Interface           Cells
==================  =========================================================================================
Link RX, 17 lanes   DELAYF (taps driven by the training logic) into IDDRX2F on ``rx_eclk`` and ``rx_sclk``
Link TX, 17 lanes   ODDRX2F on the bank's TX edge clock and ``tx_sclk``
Link TX clock       ODDRX2F sending ``1010`` on bank 3's TX edge clock, edge-aligned with the data
SDRAM outputs       output register in the I/O cell on the 125 MHz ``sdram_clk``
SDRAM data          output, tristate (active low, one per ball) and input registers in the I/O cell
SDRAM clock         ODDRX1F sending ``10`` on the phase-shifted PLL output
RGMII               IDDRX1F on ``eth_rxc``, ODDRX1F on ``eth_clk``, TX clock edge-aligned
MDIO, PHY reset     plain fabric outputs, MDIO tristate in the buffer
==================  =========================================================================================

Bit ``4l+i`` of a link word is the ``i``-th bit of lane ``l`` in time (``Q0``, ``D0`` first), and lane 16 is the
frame lane. ALIGNWD stays low because bit and word alignment are done in fabric. The RGMII TX clock leaves
edge-aligned, which assumes a PHY that delays its TX clock internally (RGMII-ID). The SDRAM pin clock is
shifted by 270 degrees from the I/O registers' clock (``SDRAM_PIN_CPHASE``, 3 VCO cycles of 2 ns), as the
specification's SDRAM I/O timing budget derives.

Clocking on the FPGA
--------------------

``rtl/ecp5/cx_clocking.sv`` holds the three PLLs, which are placed by name.

============  ===========  ===========  =======================================================================
PLL           Site         VCO          Outputs
============  ===========  ===========  =======================================================================
link          lower left   600 MHz      CLKOP 300 MHz to ``rx_eclk``, CLKOS 300 MHz to the TX PLL, CLKOS2
                                        50 MHz to the core clock switch, CLKOS3 50 MHz divider probe
TX            lower right  600 MHz      CLKOP 300 MHz to ``tx_eclk`` (banks 2 and 3) and the forwarded clock
                                        lane, the only output enabled
local         upper left   500 MHz      CLKOP 125 MHz ``sdram_clk``, CLKOS 125 MHz + 270 degrees for the pin,
                                        CLKOS2 50 MHz to the core clock switch
============  ===========  ===========  =======================================================================

The TX PLL takes its reference and its feedback through the primary clock network (two DCCAs), so both
insertion delays match and ``tx_eclk`` follows the link PLL. Without them nextpnr routes the reference through
the fabric, about 5 ns, and the feedback straight from the PLL.

Each CLKDIVF is restarted (ECLKSYNCB stopped, divider and gearing reset, edge clock started) until
``cx_divider_phase`` accepts its phase. It samples a toggle on the divided clock on both edges of the probe,
which runs two VCO cycles (one ``eclk`` period) after the link PLL's 50 MHz output. This assumes that outputs
with equal CPHASE are aligned, as ecppll writes them, which puts ``core_clk`` edges on the ``eclk`` grid; if
the hardware proves otherwise, ``PROBE_CPHASE`` moves the probe. The two samples agree when the divided clock
rises one ``eclk`` after a core edge and differ when it rises on one, provided the toggle reaches the samplers
between 0 and 3.3 ns after the divided clock's edge. nextpnr reports 0.8 to 1.0 ns of clock-to-output and
routing for this path, and the CLKDIVF insertion delay, which nextpnr does not model, comes on top. Sixteen
agreeing comparisons in a row (320 ns) accept the phase.

``core_clk`` comes from a DCSC that selects the local or the link 50 MHz. The DCSC drives the primary network
itself, so there is no place for a DCCA behind it: nextpnr cannot route from a DCSC output to a DCCA. The link
input is gated by a DCCA in front of the DCSC instead. The control runs on ``eth_clk``:

1. After reset the core runs on the local 50 MHz and the link PLL is held in reset while no RX clock edge is
   seen.
2. When the RX clock has been present and both link-side PLLs locked for 125,000 cycles (1 ms), both dividers
   are aligned, the link input is opened, the DCSC is switched 8 cycles later and the link domains leave
   reset 16 cycles after that.
3. When the RX clock shows no edge for 16 cycles (128 ns), or a link-side PLL loses lock, the link domains
   enter reset and the DCSC switches back at once, while the link PLL still runs. The link input is closed 16
   cycles later and the edge clocks stop 8 cycles after that.

The loss detector counts on the forwarded clock itself with a three-bit counter and watches its top bit from
``eth_clk`` through ``cx_sync``. A ``cx_reset_sync`` releases each of ``eth_clk``, ``eth_rx_clk``,
``core_clk``, ``sdram_clk``, ``rx_sclk`` and ``tx_sclk``. The probe and the loss counter run without reset.

Timing constraints
------------------

The LPF constrains three ports: ``osc_125`` at 125 MHz, ``link_rx_clk`` at 300 MHz and ``eth_rxc`` at 125 MHz.
nextpnr derives every PLL output, ECLKSYNCB, CLKDIVF and DCCA from these, and the LPF adds ``core_clk`` at 50 MHz
as a net constraint for the DCSC output. nextpnr 0.11.1 also derives that one and warns that the two agree. It
then times ``rx_sclk`` and ``tx_sclk`` at 150 MHz, ``core_clk`` and the probe at 50 MHz, ``sdram_clk``,
``eth_clk`` and ``eth_rx_clk`` at 125 MHz and the loss counter at 300 MHz. Paths between these clocks are
reported but not constrained. The edge clocks, the I/O pins and the DCSC inputs carry no timed paths.

Checks and build
----------------

``scripts/check_lpf.py constraints/cx_top.lpf rtl/top/cx_top.sv`` reads the ports of ``cx_top`` from the
SystemVerilog (or from a yosys JSON with ``--json``) and fails unless every port bit has a LOCATE and an IOBUF
IO_TYPE, every LOCATE and IOBUF names a port bit, every pin is a CABGA554 ball, every differential port sits on
the true pin of a bonded pair, every LVDS output sits on an A pin of banks 2, 3, 6 or 7, no ball (complements
included) is used twice, every bank holds one VCCIO and matches its BANK statement, and every FREQUENCY PORT is
an input on a PCLKT or GPLL true pin. Any line it cannot parse is a failure. ``--self-test`` runs it on this
LPF, which must pass, and on ``tests/cases/bad_pins.lpf``, a copy with twelve faults, each of which must be
reported. ``scripts/pin_plan.py --check`` fails if the LPF no longer matches ``constraints/pins.csv``.

The top level with the core stand-in (``rtl/top/cx_core_stub.sv``) is built with these commands. The times are
for one run on the build machine.

=========================================================  =======  ============================================
Command                                                    Time     Result
=========================================================  =======  ============================================
``yosys -c flow/synth.tcl``                                4-5 s    ``build/top/cx_top.json``
``flow/pnr.sh`` (seed 1, committed)                        20-21 s  placed, routed and packed, all clocks met
``SEED=2 flow/pnr.sh``, seeds 3 and 4 the same way         20-25 s  all clocks met
=========================================================  =======  ============================================

Pins
----

The table is printed by ``scripts/pin_plan.py --table``. *Pair* is the complement ball that nextpnr takes for an
LVDS port, and *Function* is the ball's special function in the database.

================  ====  ====  ====  =============  ========
Port              Pin   Pair  Bank  Function       IO_TYPE
================  ====  ====  ====  =============  ========
link_rx_clk       W2    W3    6     LLC_GPLL0T_IN  LVDS
link_rx_frame     V3    W1    6                    LVDS
link_rx_data[0]   U1    T1    6                    LVDS
link_rx_data[1]   V1    U2    6                    LVDS
link_rx_data[2]   T2    R1    6                    LVDS
link_rx_data[3]   P2    P1    6                    LVDS
link_rx_data[4]   R3    P3    6                    LVDS
link_rx_data[5]   T3    U3    6                    LVDS
link_rx_data[6]   W5    W6    6                    LVDS
link_rx_data[7]   W4    V6    6                    LVDS
link_rx_data[8]   U6    U4    6                    LVDS
link_rx_data[9]   V4    U5    6                    LVDS
link_rx_data[10]  R6    T4    6                    LVDS
link_rx_data[11]  R4    T5    6                    LVDS
link_rx_data[12]  P6    N4    6                    LVDS
link_rx_data[13]  P4    P5    6                    LVDS
link_rx_data[14]  N3    M3    6                    LVDS
link_rx_data[15]  N1    N2    6                    LVDS
link_tx_clk       N26   N25   3                    LVDS
link_tx_frame     P23   P22   3                    LVDS
link_tx_data[0]   D23   D24   2                    LVDS
link_tx_data[1]   D25   E26   2                    LVDS
link_tx_data[2]   F25   F26   2                    LVDS
link_tx_data[3]   F22   F23   2                    LVDS
link_tx_data[4]   J21   K21   2                    LVDS
link_tx_data[5]   K22   J23   2     GR_PCLK2_1     LVDS
link_tx_data[6]   H24   J24   3     PCLKT3_1       LVDS
link_tx_data[7]   K25   J26   3     GR_PCLK3_0     LVDS
link_tx_data[8]   L25   M26   3                    LVDS
link_tx_data[9]   R23   T22   3                    LVDS
link_tx_data[10]  V23   U22   3                    LVDS
link_tx_data[11]  W23   V21   3                    LVDS
link_tx_data[12]  T24   U24   3                    LVDS
link_tx_data[13]  P25   P26   3                    LVDS
link_tx_data[14]  V26   U25   3                    LVDS
link_tx_data[15]  V24   W26   3                    LVDS
sdram_clk         C10         0                    LVCMOS33
sdram_cke         D10         0                    LVCMOS33
sdram_cs_n        D8          0                    LVCMOS33
sdram_ras_n       D9          0                    LVCMOS33
sdram_cas_n       C9          0                    LVCMOS33
sdram_we_n        E10         0                    LVCMOS33
sdram_ba[0]       C8          0                    LVCMOS33
sdram_ba[1]       E8          0                    LVCMOS33
sdram_a[0]        B4          0                    LVCMOS33
sdram_a[1]        A4          0                    LVCMOS33
sdram_a[2]        D5          0                    LVCMOS33
sdram_a[3]        C5          0                    LVCMOS33
sdram_a[4]        E6          0                    LVCMOS33
sdram_a[5]        D6          0                    LVCMOS33
sdram_a[6]        C6          0                    LVCMOS33
sdram_a[7]        B6          0                    LVCMOS33
sdram_a[8]        A5          0                    LVCMOS33
sdram_a[9]        A6          0                    LVCMOS33
sdram_a[10]       A8          0                    LVCMOS33
sdram_a[11]       A9          0                    LVCMOS33
sdram_a[12]       B8          0                    LVCMOS33
sdram_dqm[0]      A14         1                    LVCMOS33
sdram_dqm[1]      C17         1                    LVCMOS33
sdram_dqm[2]      A18         1                    LVCMOS33
sdram_dqm[3]      D22         1                    LVCMOS33
sdram_dq[0]       E13         1     PCLKT1_1       LVCMOS33
sdram_dq[1]       E14         1     PCLKC1_1       LVCMOS33
sdram_dq[2]       D13         1     PCLKT1_0       LVCMOS33
sdram_dq[3]       D14         1     PCLKC1_0       LVCMOS33
sdram_dq[4]       C13         1     GR_PCLK1_0     LVCMOS33
sdram_dq[5]       C14         1     GR_PCLK1_1     LVCMOS33
sdram_dq[6]       B13         1                    LVCMOS33
sdram_dq[7]       B14         1                    LVCMOS33
sdram_dq[8]       A15         1                    LVCMOS33
sdram_dq[9]       D16         1                    LVCMOS33
sdram_dq[10]      E16         1                    LVCMOS33
sdram_dq[11]      B16         1                    LVCMOS33
sdram_dq[12]      C16         1                    LVCMOS33
sdram_dq[13]      A16         1                    LVCMOS33
sdram_dq[14]      A17         1                    LVCMOS33
sdram_dq[15]      B17         1                    LVCMOS33
sdram_dq[16]      D17         1                    LVCMOS33
sdram_dq[17]      E17         1                    LVCMOS33
sdram_dq[18]      C18         1                    LVCMOS33
sdram_dq[19]      D18         1                    LVCMOS33
sdram_dq[20]      E19         1                    LVCMOS33
sdram_dq[21]      D19         1                    LVCMOS33
sdram_dq[22]      C19         1                    LVCMOS33
sdram_dq[23]      B19         1                    LVCMOS33
sdram_dq[24]      A19         1                    LVCMOS33
sdram_dq[25]      A21         1                    LVCMOS33
sdram_dq[26]      A22         1                    LVCMOS33
sdram_dq[27]      B21         1                    LVCMOS33
sdram_dq[28]      C21         1                    LVCMOS33
sdram_dq[29]      D21         1                    LVCMOS33
sdram_dq[30]      E21         1                    LVCMOS33
sdram_dq[31]      C22         1                    LVCMOS33
eth_rxc           K4          7     PCLKT7_1       LVCMOS25
eth_rx_ctl        L4          7     PCLKC7_1       LVCMOS25
eth_rxd[0]        N6          7     PCLKT7_0       LVCMOS25
eth_rxd[1]        N5          7     PCLKC7_0       LVCMOS25
eth_rxd[2]        K5          7     GR_PCLK7_1     LVCMOS25
eth_rxd[3]        J4          7                    LVCMOS25
eth_txc           M6          7     GR_PCLK7_0     LVCMOS25
eth_tx_ctl        M4          7                    LVCMOS25
eth_txd[0]        J6          7                    LVCMOS25
eth_txd[1]        K6          7                    LVCMOS25
eth_txd[2]        H4          7                    LVCMOS25
eth_txd[3]        L5          7                    LVCMOS25
eth_mdc           F5          7                    LVCMOS25
eth_mdio          F4          7                    LVCMOS25
eth_reset_n       H5          7     VREF1_7        LVCMOS25
osc_125           A12         0     PCLKT0_0       LVCMOS33
board_reset_n     AB25        4                    LVCMOS33
led[0]            AA22        4                    LVCMOS33
led[1]            AA23        4                    LVCMOS33
led[2]            AB24        4                    LVCMOS33
led[3]            AA24        4                    LVCMOS33
================  ====  ====  ====  =============  ========
