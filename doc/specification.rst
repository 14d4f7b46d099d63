Specification of the CXL.mem expander controller
================================================

The controller receives 256-byte flits from the protocol tester on the left side of the LFE5U-85F, checks each
flit whole, and splits it into messages queued by class. A request tracker hands one message a core cycle to the
eight directory banks, which track the lines that the host may cache, snoop the host when a line must leave the
directory, and send memory accesses to a 32-bit SDR SDRAM behind dual-clock FIFOs. Four response schedulers hold
each response until the deadline that the host programmed for its class, and a packer fills the TX flits that
leave on the right side. A gigabit Ethernet port with its own clock and reset carries the register bus and the
trace stream.

What the link partner, the firmware and the testbench can observe is fixed in the interface document. This
document describes how the units produce it, gives each unit's ports, and derives the rates and sizes. Every
figure here is a design target until the run or test named in the design review table has shown it.

Clocks
------

========================  =========  =============================================================  ===========================
Clock                     Frequency  Source                                                         Units
========================  =========  =============================================================  ===========================
``rx_eclk``               300 MHz    link PLL (lower left), locked to the RX forwarded clock         RX gearing
``rx_sclk``               150 MHz    CLKDIVF /2 of ``rx_eclk``                                       RX lanes, alignment, deskew
``tx_eclk``               300 MHz    TX PLL (right), 1:1 from the link PLL                           TX gearing
``tx_sclk``               150 MHz    CLKDIVF /2 of ``tx_eclk``                                       TX framing, replay buffer
``core_clk``              50 MHz     DCSC of the gated link PLL 50 MHz or the local PLL 50 MHz        the core
``sdram_clk``             125 MHz    local PLL from the oscillator                                  SDRAM controller
``eth_clk``               125 MHz    oscillator pin (PCLK, bank 0)                                   host port, registers
``eth_rx_clk``            125 MHz    PHY RXC                                                         RGMII receive
========================  =========  =============================================================  ===========================

``rx_sclk``, ``tx_sclk`` and ``core_clk`` are frequency-locked, three link cycles to one core cycle. At start-up
each CLKDIVF is held in reset until a phase detector sees its output edges one ``eclk`` period after a ``core_clk``
edge, so the link words always enter and leave the core at the same phase. Edge clocks reach only the I/O cells on
this device, so the detector cannot sample with ``eclk`` itself. The link PLL's spare output instead gives a 50 MHz
probe clock 2.5 ns after ``core_clk`` (one VCO cycle and four eighths), and both edges of the probe sample a toggle
flop on each divided clock. In the accepted phase the divided clock rises 0.83 ns after the probe's rising edge and
2.5 ns before its falling edge, so the two samples straddle two toggles and agree. In the rejected phase the
distances are reversed and the samples straddle one toggle and differ. The verdict is therefore right for any lag
from -0.83 ns to 2.5 ns between the divided edge and the toggle at the samplers, and the clock insertion difference
and the PLL phase error count against both ends. nextpnr does not time this path, so the flow places each toggle in
a logic tile of its own and its samplers in the tiles on either side (``flow/place_detectors.py``). No probe edge
falls on a divided-clock edge in either phase. The TX PLL runs at 1:1 and adds no phase of its own. Its reference
and feedback pass through DCCAs so that they stay on the clock network.

The link PLL's 50 MHz passes a DCCA before the DCSC, because the DCSC drives the clock network itself and its
output cannot reach a DCCA. The DCSC runs in its glitchless mode. On a clock loss the DCSC switches to the local
clock while the link PLL still runs, and the DCCA then closes. On recovery the DCCA opens, the DCSC switches back,
and the link domains are released 16 cycles later. The PLLs are placed by name: link lower left, TX lower right,
local upper left.

Crossings between these three domains are phase-locked. Each source register is loaded on a fixed edge and taken
on a fixed edge of the destination clock, which gives it a setup window from the launching edge to the capturing
edge and a hold window from the capturing edge to the next launching edge. The routed delay, the clock insertion
difference, the assumed primary clock skew (0.3 ns), the assumed PLL phase error (0.5 ns) and the setup time
must fit in the setup window. The shortest delay plus the hold window, less the same allowances and the hold time,
must stay above zero. The crossings list gives each crossing its windows:

==========================================  ===========================  ======================  =======  =======
Crossing                                    Launched                     Captured                Setup    Hold
==========================================  ===========================  ======================  =======  =======
``core_beat`` to the RX and TX beat sample  core edge                    next link edge          3.33 ns  3.33 ns
training epoch to the RX epoch sample       core edge                    second link edge        10 ns    10 ns
TX control to the TX capture                core edge                    second link edge        10 ns    10 ns
TX words to the holding registers           core edge                    third link edge         16.7 ns  3.33 ns
RX crossing register to ``core_clk``        link edge one ``eclk``       next core edge          16.7 ns  3.33 ns
                                            after a core edge
divided-clock toggle to the probe samplers  divided-clock edge           next probe edge         2.5 ns   0.83 ns
==========================================  ===========================  ======================  =======  =======

The TX control and words share one row of the list, with the smaller window of each. In the top-level testbench
``crossing_hold_check`` is bound to every source register of the first five rows and fails a test when the
register moves inside its windows less the PLL phase error. The other crossings use dual-clock FIFOs with Gray
pointers, toggles or a four-phase handshake, as the crossings table of the architecture lists. The input of a
level synchronizer must hold for two destination edges after every change, which the top-level testbench also
asserts.

Link
----

Rates
~~~~~

Each direction carries 16 lanes at 600 Mb/s, 9.6 Gb/s. A flit of 2,048 bits takes 32 link cycles (213.3 ns), so
the link carries 4.6875 million flits a second each way. A flit holds 15 slots, so the link carries 70.3 million
slots a second. At the required 4 million line accesses a second, half reads, the host sends 2 M MemRd of one slot
and 2 M MemWr of five, 12 M slots a second or 17 % of the link, and the device returns the same amount.

The core handles a flit as eight 256-bit words, one a core cycle, and a flit lasts 10⅔ core cycles, so the core
side of the link is busy 75 % of the time at full link rate.

Training and alignment
~~~~~~~~~~~~~~~~~~~~~~

The eye search sweeps the 128 taps of each lane's DELAYF in steps, counting PRBS-7 errors over 768 link cycles after
32 for the tap to settle, and loads the centre of the widest error-free window. Word alignment rotates each lane's
4-bit words in fabric until the alignment pattern reads correctly, and lane deskew delays each lane by up to seven
words until the markers coincide. The receiver then finds the flit start on the frame lane and waits for the next
``core_clk`` edge. The time from the last bit at the pins to that edge depends on the bit rotation and the core
phase and lies between 0 and 11 UI. The receiver records it as the alignment delay ``d``.

Where the eye search centres a lane also decides on which forwarded-clock edge the lane's bits are taken. The
128 taps cover 1.92 UI, so the widest window can lie on either side of a transition. A bit whose eye is centred
at a delay of ``t`` is taken ``floor(t / UI + 1/2)`` edges after the edge at which it starts at the pins (the
first edge at or after its first bit). We call this the lane's capture lag, 0 to 2. For example, the bits of a
lane 0.25 UI behind its clock edge change at taps 50 and 117 (0.75 and 1.75 UI). Its widest window is taps 63 to
103, centred at tap 83 (1.25 UI), so its bits are taken one edge late. A centre in the narrower window below, at
tap 18 (0.27 UI), would take them on their own edge. Each lane derives its lag from its centre tap. During the
deskew the receiver finds the lane that starts latest at the pins, as the largest marker arrival less capture
lag, and records how many UI the latest arrival, which the deskew aligns every lane to, comes after it. This is
the link's capture lag ``c``, and the flit start at the pins is ``c`` UI before the receiver's own view of it.

The transmitter delays its flits by a fixed base less ``d`` and less ``c`` UI, by rotating its lanes' bits in
fabric, and counts TX flits from the RX superframe. The RX delay plus the TX delay is then a constant, and every
stage between them counts core cycles, so TX flit ``k`` leaves the pins exactly 64 UI after RX flit ``k``
arrived, as the interface document requires. The 64 UI include a fixed trim for the I/O cells, the time that
DELAYF, IDDRX2F and ODDRX2F take beyond the word hand-over that the link logic assumes, for a bit taken on the
edge at which it starts at the pins. With ``IO_LATENCY_UI`` at 0 the link gives 64 UI for cells that hand over the
four UI before an ``sclk`` edge at that edge and send a word in the four UI after the edge that takes it. The trim
is 6 UI on the primitive models that the top-level testbench runs, and ``cx_top`` sets it as the link's
``IO_LATENCY_UI``. The real cells may differ, so the trim is measured again on the first board.

The capture lag rests on three figures, all assumed:

=====================================  ==========  ========================================================
Figure                                 Value       Use
=====================================  ==========  ========================================================
DELAYF tap                             25 ps       converts the centre tap into UI (``TAP_PS``)
Sampling edge against the pin clock    0 ns        the IDDRX2F samples on the forwarded clock's own edges
Edge guard                             2 taps      a bit starting up to 50 ps after an edge counts as on it
=====================================  ==========  ========================================================

The tap size is not taken from a Lattice document, and the real tap varies with voltage and temperature, so both
the tap and the sampling edge's offset must be measured on the first board. The primitive models take the
IDDRX2F's setup and hold as 0.32 ns each, the figures that the ECP5 and ECP5-5G High-Speed I/O Interface
technical note gives for a centred GDDRX2 receive interface, so a window is about 41 taps wide and its centre
lies half a UI from the transitions. A lane whose bits start exactly on an edge is then measured with its centre
a fraction of a tap below half a UI, which would read as a start just after the edge. The edge guard moves each
threshold two taps down, to tap 31 for a lag of 1 and tap 98 for a lag of 2, which places a bit that starts
exactly on an edge, and one that starts 0.06 UI (four taps) after it, on the right edges. A bit that starts less
than about 0.03 UI after an edge is within the receiver's resolution and may be counted on the edge, one UI off.

The receiver's eye search takes about 107,500 link cycles of the partner's 131,072, so a receiver waiting in its
alignment state normally still sees the tail of the partner's PRBS-7. It takes PRBS-7 on the frame lane as a
partner's restart only after the lane has carried something else for 63 link cycles in a row. A bit error in the
PRBS-7 spoils at most three cycles of the checker, while a partner that restarts from reset or from its alignment
stage leaves a gap of zeros or patterns far longer than that. A partner whose transmitter goes from its eye search
straight into a new one leaves no gap and is found only by the alignment timeout.

CRC
~~~

The flit CRC is computed on the link clocks, one 64-bit link word a cycle, which takes about a quarter of the logic
of a 256-bit step on ``core_clk``. On the receive side it runs on ``rx_sclk`` beside the word assembly, taking the
data part of each step from the deskewed lanes. The register starts again on each flit's first word, and after
word 31 it is compared with the residue 0xB798B438. The verdict is held until the next flit's and is loaded into the
RX crossing register with the flit's core word 7, so it reaches ``core_clk`` by the same phase-locked capture as the
data, and the flit is marked good or dropped one core cycle after word 7. For the third flit of a superframe the
crossing load follows the verdict by one link cycle, so the verdict has no room for another register stage.

On the transmit side the CRC runs on ``tx_sclk`` over the words as they are read from the holding registers. We
keep the register 32 zero bits ahead, for the zero lower half of word 31, so after word 30 its complement is the
CRC, and it replaces the upper half of word 31 in the line stage. Protocol flits are written to the replay buffer
from the line stage, CRC included, and a replayed flit's CRC is corrected for its new header. Each holding
register keeps the index of the core word it was loaded with. A flit whose words were not all read in step with
the core's words, after a grid jump in training or while the core is hung, leaves with its CRC complemented so
that the partner drops it. A core reset lets the flit being sent leave whole (the interface document, Resets). No flag crosses from ``core_clk`` to ``tx_sclk`` for the CRC.

The core clock can stop while the link clocks run on, for example when the core hangs. The receiver then goes on
loading the RX crossing register and the transmitter goes on reading its holding registers, so the core side misses
RX words and the flits sent meanwhile are dropped by the partner. The RX beat sampler takes a phase 0 without a
toggle of ``core_beat`` as a missed core edge and passes it to ``core_clk`` with the loss flag of the crossing, so
the core side restarts the link as soon as its clock runs again, however short the stop. After a stop of one cycle
the flag arrives with the second capture only, and the capture before it can already have skipped a word. The core
side therefore shows the unpacker a flit from its word 0 on and always with all eight word indices. After a jump
in the crossing index, the words that follow take over the missing indices and the flit ends as a CRC failure,
which drops it. A stop of a whole number of superframes leaves the index in step, and only the missed edge
reveals it. While the link is active, an RX superframe out of step with the TX grid is reported as a slip and the
grid runs on, so that the packer sees every flit announced once.

Each RX lane, the receiver and each TX lane take their own reset synchronizer, and the lane controls are kept as
copies in every lane, so no reset or enable of the link clocks crosses the die.

Replay and credits
~~~~~~~~~~~~~~~~~~

The replay buffer must hold every protocol flit that is not yet acknowledged. With the tester's turnaround
assumed at 2 µs and about 1 µs of our own and the tester's pipelines, an acknowledgement returns about 3 µs
(14 flits) after a flit leaves. The buffer holds 32 flits, 1,024 link words of 64 bits including the CRC, in four
1K×18 block RAMs with output registers on ``tx_sclk``. It covers a turnaround of up to 5.8 µs at full rate, and
the window of 32 stops the transmitter beyond that.

The class queues give the host its credits. A credit returns to the host in the header of the next TX flit, so the
credit loop is about 3 µs long with the same turnaround. A queue of depth ``D`` then sustains ``D / 3 µs``.

==========  ======  =====================  ============================  ==========================
Queue       Depth   Sustained by credits   Needed                        Storage
==========  ======  =====================  ============================  ==========================
Req         64      21 M/s                 2 M/s (47 M/s tracker limit)  64 × 128 bits
RwD         32      10.7 M/s               2 M/s (14 M/s link limit)     32 × 128 bits + 32 × 64 B
BIRsp       32      10.7 M/s               at most 4 M/s                 32 × 64 bits
==========  ======  =====================  ============================  ==========================

The tracker hands on at most one message a core cycle (50 M/s). Every request also allocates a scheduler entry,
and a scheduler never grants allocations in consecutive cycles, so MemInv at the full link rate to lines spread
over all banks, with credits returning fast enough for 64 M/s, measured 0.94 messages a core cycle (47 M/s). A
stream of MemRd alone can reach 70 M/s on the link, so the Req queue then fills and the credits slow the tester
down. Nothing is dropped.

Core data path
--------------

Arrival and the latency rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link numbers RX flits with a 10-bit counter that advances every 32 link cycles, at the same point of every
flit, so its value does not depend on when the flit's CRC passes. Every message carries the number of the flit
that brought it. The response's TX slot is that number plus the class latency, modulo 1,024, which indexes the
scheduler's calendar directly. Three flits make one superframe of 32 core cycles, so the core sees flit starts
at 0, 10⅔ and 21⅓ core cycles into the superframe, but the slot does not depend on that position.

A request can wait longer than one turn of the calendar (1,024 slots, 218 µs) before its response is allocated,
and its 10-bit arrival then makes it look on time again. It waits at the head of the Req queue while its bank's
in-flight table or conflict queue is full, in the Req or RwD queue while every tracker entry is in use, and in its
bank's conflict queue until the host answers a snoop. For example, at an NDR latency of 600 a MemInv served 1,030
slots after its arrival would look 6 slots old and wait another 594 slots (127 µs). Each request therefore
carries an overdue flag from its class queue to its scheduler allocation, set once the request is at least 961
slots old, which is beyond the longest class latency of 937 slots. The scheduler puts the response of an overdue
request on its late list with the previous slot as its deadline, so it leaves in the first TX flit it can and is
counted in ``LATE_RESPONSES``. A request allocated without the flag is younger than 1,024 slots, so its 10-bit age
is exact and the scheduler finds it late from its arrival whenever it is.

The unpacker keeps the flag for the heads of the Req and RwD queues. A queue is in arrival order, so its overdue
entries are its oldest ones. Its write and read pointers run on as 16-bit counts of the entries committed and
popped since the queues were last cleared. Whenever the RX flit number that the link reports crosses a multiple of
32, the unpacker notes both write counts in a 32-entry ring in distributed RAM. The note is taken in the cycle
before the crossing flit is committed, so it counts exactly the entries of the earlier flits. A head is overdue
when its entry number is below the note taken 30 crossings before the latest one. With ``n`` the last RX flit
number and ``m`` the multiple of 32 at or below it, a head from RX flit ``a`` is overdue exactly when
``a < m - 960``. An overdue head is therefore at least 961 flits older than ``n``, and a head that is not overdue at
most 991. For 31 crossings after the queues are cleared no head is overdue, because the older notes describe
traffic that is gone. The RwD head register holds a message that has already left its queue, so its entry number
is one below the queue's read count. At most 15 messages arrive in a flit, so the counts move by less than 15,000
over the 31 crossings that the rule looks back across, and 16 bits never wrap within them.

The TX slot that the packer builds next runs two to three flits ahead of the last RX flit number (measured in the
unpacker's link loop bench), so an overdue request is at least 963 slots old by the TX slot, and one without the
flag at most 994 when it leaves its class queue. The tracker passes the flag to the bank with the message, and a
request that parks keeps it. The bank also compares one parked request a cycle with the TX slot, so it sees each
about every one and a half slots, and marks it once it is 960 slots old. It takes ages of 1,008 to 1,023 for an
arrival a slot or two ahead of the TX slot and leaves them alone. A request that parks without the flag is at most
997 slots old when the scan first reaches it, so the scan marks it in time. The mark stays while the request is
parked, and a replay carries it to the allocation.

Latency floors
~~~~~~~~~~~~~~

The floor of a class is the idle completion time in the worst case, rounded up to whole TX slots. A response for
TX flit ``k`` must be in its scheduler's calendar when the packer starts building that flit, which is one flit plus
the TX pipeline before the flit's first bit leaves. The table counts from the first bit of the request's flit at the
RX pins and uses assumed figures for the SDRAM (-6 grade) and the pipelines. The pipeline figures are checked by
the idle-latency test at the floor.

================================================  ==========  ==========
Step                                              MemRd       MemWr
================================================  ==========  ==========
Request flit received                             213 ns      213 ns
RX lanes, deskew, gearing, CRC (10 link, 2 core)  107 ns      107 ns
Unpacker, tracker, bank loop (8 core cycles)      160 ns      160 ns
Command FIFO to ``sdram_clk`` (4 cycles)          32 ns       32 ns
One write ahead (26 cycles)                       208 ns
One refresh (tRFC, 9 cycles)                      72 ns
Read, closed page (24 cycles)                     192 ns
Read data FIFO to ``core_clk`` (3 cycles)         60 ns
Bridge takes the write (1 core cycle)                         20 ns
Scheduler fill (2 core cycles)                    40 ns       40 ns
Packer lead and TX pipeline                       320 ns      320 ns
Total                                             1,404 ns    892 ns
Less the 64 UI offset of TX flit ``k``            1,297 ns    785 ns
Slots of 213.3 ns, rounded up                     7           4
Floor with one slot for drift and crossing        8           4
================================================  ==========  ==========

The SDRAM unit bench has since measured 500 to 600 ns from a read's acceptance to its response when idle, up to
760 ns behind a full write and up to 960 ns behind a partial write, against the 276 ns that the read rows of the
table assume. With those figures the arithmetic above gives about 9 slots for DRS. The DRS floor stays at 8 until
the top-level idle-latency test measures it at the pins, and the difference is an open item.

The DRS floor carries one spare slot because the SDRAM crossings move with the local oscillator's drift (the
review fault on idle read latency). The NDR floor covers Cmp for MemWr and MemWrPtl, Cmp-S and Cmp-E for MemInv,
and BIConflictAck. A write's Cmp is released once the bridge has taken the write from the memory arbiter. The bridge
carries every write it has taken into its FIFOs even across a core reset, and the controller runs commands in
order, so every later access to the line sees the write. A write still in the arbiter's output register is lost
by a core reset, but its Cmp has not left, so the host sends it again. An idle bridge takes the write in the cycle
after the arbiter, and a write behind another one waits up to 17 core cycles while the bridge serializes the
first into its FIFOs.

Directory bank
~~~~~~~~~~~~~~

A bank holds 4,096 entries of 36 bits in eight 2K×9 block RAMs, four wide and two deep. Its loop has three stages.

1. Read: the entry is read, and the line is looked up in the in-flight table.
2. Correct and compare: the entry is corrected by the (36,29) code, and the tag, state and pending flag are
   compared with the operation's line.
3. Decide and write: the new entry is written back, and the bank issues its memory access, snoop, scheduler
   allocation or park.

An update in stage 3 is forwarded to the operations in stages 1 and 2 whose entry index matches, so the bank
accepts one operation every core cycle for any sequence of lines, the same line back to back included. The block
RAM's read of an entry written in the same cycle is not used.

The bank has three inputs, served in this priority order: BIRsp, RwD and Req. Replays of parked requests enter
as Req and are taken before new Reqs. The tracker sends a Req only when the bank has a free conflict-queue entry and
a free in-flight entry beyond the one reserved for writes.

The in-flight table holds 16 lines that have a memory access or a snoop outstanding, with the scheduler entry that
waits for the data. It matches read data returning from the bridge, and a BIRsp to its snoop: the snoop tag is
the bank number in bits [2:0], the in-flight index in bits [6:3] and a generation bit in bit 7.

The conflict queue holds 16 parked requests. A snoop round trip is about 2.6 µs (130 core cycles). At 4 M
evicting requests a second over eight banks, a bank holds 0.5 M × 2.6 µs, about 1.3 parked requests on average.

A parked request can wait for its BIRsp longer than a turn of the calendar. The bank keeps its overdue flag and
marks it once it is 960 slots old, as Arrival and the latency rule describes.

Eight banks of 4,096 entries track 32,768 lines (2 MiB) that the host may cache.

Response scheduler
~~~~~~~~~~~~~~~~~~

Scheduler ``i`` serves banks ``2i`` and ``2i+1``. It has 512 entries and a calendar of 1,024 TX slots (218 µs)
indexed by TX flit number modulo 1,024. Each slot holds the head and tail of a list of entries, in one 1K×18 block
RAM, and the entries (tag, line, code, meta, slot, ready flag, next pointer) fill two more. An entry is allocated
when its bank processes the request, so a request's slot is known before the data arrive. It is filled when the
data arrive or the bridge takes the write, and released in the packer's flit for its slot, or later if not ready.

Each entry stores the line address of its response and a generation bit that toggles on every allocation.
An entry is allocated when its request is served, so a parked request holds none. The fence of the interface
document compares the named entry's occupancy, generation, line and kind (a served response, not a
BIConflictAck). An entry freed and reused for another line never holds back a snoop, which removes the hang of a
snoop waiting for the very request it blocks. The Murphi message model shows that each weaker form of the rule
hangs: the entry alone, the entry with the line but without the kind (a BIConflictAck given the entry its fence
names waits for itself), and allocation at a request's first pass (a parked request for X lands in the named
entry).

A scheduler must always have room for the BIConflictAck and the writeback Cmp that the host needs before it
answers a snoop. Because parked requests hold no entry, the 512 entries are shared only by responses that will
leave at their deadlines, and a full scheduler stops its banks' requests at admission, never a write or a
BIConflict. One entry of each scheduler is reserved for RwD for this reason.

Read data wait for their slot in a 128-line buffer, 32 lines for each scheduler, in eight 512×36 block RAMs that
hold a line as two 256-bit halves. The memory bridge holds a line on its data bus for four cycles, and the buffer
writes it in the first two, half 0 and then half 1. The buffer's only read port is the packer's. A read takes a
line when it is allocated and gives it back when the packer takes its MemData, about at its slot, so a scheduler
needs its read rate times the DRS latency in lines. A MemData whose data were ready at allocation (a poisoned
response with zero data) takes no line. The scheduler closes its banks' admission (``alloc_room``) while fewer
than 10 of its lines are free, because its two banks can still hold up to ten admitted reads without a line, five
each between the registered ready and the allocation in stage 3. Only 22 lines are therefore sure to be used, and
between 22 and 32 are in use depending on how many reads the banks hold when admission closes. At 2 M reads a
second spread evenly over the four schedulers, 22 lines cover a DRS latency of 44 µs (206 slots). At 64 µs they
cover 0.34 M reads a second for each scheduler, 1.37 M in all. The scheduler bench's buffer test (reads only at
300 slots, banks that answer admission at once) holds 24.1 to 24.3 lines in use on average. More reads or longer
latencies keep admission closed, so the bank and in the end the credits slow the tester down. Nothing is dropped.

The directory names only a line's last served response, and that response need not leave last. The scheduler
therefore keeps groups of lines with more than one response outstanding. With every allocation the bank also
passes the entry and generation that the line's directory entry named before it (``alloc_fence_entry`` and
``alloc_fence_generation``, driven for every allocation). If that entry still holds a served response, the new
response opens a group for the line with a count of two, and every later response of the line joins it until the
count falls to zero. A fenced snoop waits until its line's group has drained. Four groups are kept per scheduler.
With all four in use, another line that needs one starts a drain instead: every snoop accepted by then waits until
all responses outstanding at that moment have left, which an epoch bit in each entry's status word tells apart
from later ones. A snoop waits for at most the drain under way and the one queued behind it. The predecessor check
and the early-snoop check read a copy of each entry's occupancy, generation and line in one more 512×36 block RAM,
because the offer pipeline uses the entry memory's read port. After a fenced snoop leaves, the scheduler looks up
its named entry and reports the snoop to the ordering checker (``EARLY_SNOOP``) if that entry still holds the named
response or released it after the snoop. A BIConflictAck keeps the single named fence, so it can still leave ahead
of an older response of its line.

Packer
~~~~~~

The packer fills each TX flit from the four schedulers, due responses first by deadline and then by scheduler
number, then snoops in the order their fences cleared. A message with data needs five free slots in the flit.

The schedulers sit far from the packer, so every signal between them runs from a register to a register. Each
scheduler shows, from registers, its offer stage (the next response), the entry behind it (the skid, with its
deadline and data flag) and its snoop. The packer registers what it sees, chooses from that copy in the next
cycle, and registers its take (``offer_take`` or ``snoop_take``). The scheduler releases the entry in the cycle
after the take. Its offer stage still holds the entry then, and the packer reads the message from it in that
cycle, with a MemData's read buffer line. A take therefore shows in the packer's copy only two cycles later, so the packer takes at most one
response from a scheduler every other cycle, and uses the skid in the offer's place after a take two cycles back
or when the offer stage is empty. For example, scheduler 1 shows MemData A with Cmp B behind it. The packer takes
A in cycle t, the scheduler releases A and moves B up in t+1, and the packer takes B in t+2 from its copy of t+1.

The packer writes a message into its flit buffer two slots a cycle from the cycle after the take. A MemData's data
stay in the read buffer until then. In cycle t+1 the packer writes A's header and reads half 0 of A's line, in
t+2 it writes data slots 1 and 2 from the buffer's output and reads half 1, and in t+3 it writes data slots 3 and
4. A line flagged zero is not read, and its slots are written as zeros. The scheduler gives the line back in t+1.
The line reaches a new allocation no sooner than t+3, and its new data arrive after that, so the packer's reads
always end first, which the buffer asserts.

The link asks for word 0 of the three flits of a superframe in core cycles 0, 11 and 21 of its 32-cycle grid and
announces each flit four cycles earlier (``PACKER_LEAD``). The packer closes a flit two cycles after its
announcement, so the last slot write lands in the cycle before word 0 is read, and starts the next flit in the
following cycle. A flit's build therefore lasts as long as the gap between its word 0 and the previous flit's
word 0: 11 cycles for the first flit of a superframe (cycles 21 to 32), 11 for the second (0 to 11) and 10 for the
third (11 to 21). A MemData holds the slot writer for three cycles, and ``data_allowed`` refuses it in the last two
cycles of a build. These are the limits that the interface document gives under Flit packing. The first flit
after the link becomes active is announced with the packer not yet synchronized, so it has only the two cycles
between its announcement and its close. A flit that the link does not open keeps its content in the flit buffer,
its on-time responses are marked late at the close, and the next build adds to it.

The packer decides itself which responses are due and late: one whose deadline is the next slot waits, and one
whose deadline is not the slot being built is late. The schedulers keep their own copy of the slot, sent a cycle
ahead (``tx_slot_ahead``), which matches the packer's except at the first flit after the link comes up, when the
calendar is still empty. ``offer_room`` keeps a release from overflowing the four entries that wait to be marked
free. A fenced BIConflictAck or BISnp is hidden in a cycle in which the scheduler allocates the entry and
generation its fence names, because the packer's copy is a cycle old and would not yet show that the entry holds
a response again.

SDRAM
-----

The device memory is a 512 Mb ×32 SDR SDRAM (4 banks, 8,192 rows, 512 columns) at 125 MHz, CAS latency 3. Its
timing is assumed from a -6 grade datasheet class: tRCD 18 ns, tRP 18 ns, tRAS 42 ns, tRC 60 ns, tWR 12 ns,
tRFC 66 ns, tREFI 7.8 µs, tMRD 2 cycles. Each line is 18 columns in one row (the interface document, SDRAM line
format), so a row holds 28 lines and the device stores 917,504 lines (56 MiB).

Commands and write data leave through I/O registers, read data return through one, and the pin clock lags
``sdram_clk`` by 6 ns. The controller takes read data six cycles after it issues READ (CAS latency plus three),
where a bare pin would give four. The SDRAM I/O timing budget below derives both figures. The SDRAM unit bench runs
without the I/O registers and uses four.

Every SDRAM output, each DQ output enable and each DQ input sits in the I/O cell of its pin, so no pin is more than
one hop from a flip-flop, and ``tb/sdram/check_io_registers.py`` checks this on the packed netlist. Each of the 32
DQ cells has its own active-low enable register. Behind the pins the controller chooses between a refresh, an
activation and a column from flip-flops only, with one LUT after the column-ready term. The current operation is
released from flags: the column before the last sets a flag, and the last column always issues in the next cycle,
so the next operation moves up without waiting for this cycle's column decision. The write-word flag is registered
in the controller from the bridge's answers with and without a pop, and the command and write-data FIFOs read
through the block RAM's output register, which adds one ``sdram_clk`` cycle to the command crossing. The command
sequence on the SDRAM is unchanged: the throughput bench gives 5.25, 4.76 and 3.97 M lines a second with 0, 25 and
50 % of all accesses partial writes, half of them reads.

=========================================  =======================
Figure                                     Value
=========================================  =======================
Peak                                       4.0 Gb/s
Budgeted, 70 % efficiency                  2.8 Gb/s
Required, 4 M lines/s × 72 bytes           2.30 Gb/s
Cycles per line at 4 M lines/s             31.25
Read, one bank, closed page                24 cycles
Full write, one bank, closed page          26 cycles
Partial write (read, merge, write)         46 cycles
Refresh share (9 cycles every 975)         0.9 %
=========================================  =======================

In the worst case every access hits one bank and nothing overlaps. A pair of one read and one write then takes
``24 + 26 (1 - p) + 46 p = 50 + 20 p`` cycles, where ``p`` is the share of writes that are partial. With the
refresh share taken out, a pair has 61.9 cycles at 4 M lines/s, so the rate holds for ``p`` up to 59 %.
**Four million lines a second hold with up to half of the writes partial (a quarter of all accesses)**, even with
no bank overlap. With the next bank's activation overlapped the column commands dominate (19 command cycles a line
and 3 for each read-to-write turn), and the limit rises to about 90 % partial writes. The long Verilator run at
4 M accesses a second uses half of the writes partial.

The long run holds 4 M accesses a second for 1 ms with the lines spread over the whole memory, so nearly every
access opens a row. The SDRAM model then moves data in 72 % of its cycles, as the budget predicts once a partial
write is counted as 36 columns, and the controller refreshes every 6.7 µs. Responses wait behind the queued
commands, so the floors, which are idle figures, do not hold at this load. At 4 and 8 slots about a quarter of the
Cmp and most MemData leave late, by up to 8 and 9 slots. With each access's kind drawn independently, the lowest
latencies that left no response late in 1 ms were 12 slots for NDR and 18 for DRS (2.6 µs and 3.8 µs) on the draw
of seed 1, and 12 and 17 on seed 2. At 12 and 18 the draw of seed 4 left one Cmp one slot late, and that of seed 3
one MemData three slots late. When the partial writes are spread evenly among the other accesses, 5 and 12 slots
left none late on every draw run. These figures are measurements on 1 ms draws, not bounds. A host that needs
every response on its slot at the full rate adds at least four slots to 12 and 18 (NDR 16, DRS 22) and watches
``LATE_RESPONSES`` (``runs/rates.md``).

The controller runs commands in order, so a read after a write to the same line returns the new data. A partial
write reads the whole line, corrects it, merges the enabled bytes, encodes it and writes all 18 columns back in
one activation. A word that was uncorrectable and is not wholly overwritten gets the inverted check byte of the
interface document, so later reads keep returning poison.

Reads and writes to lines beyond 917,503 never reach the SDRAM.

SDRAM I/O timing budget
~~~~~~~~~~~~~~~~~~~~~~~

Every SDRAM pin has its register in the I/O cell on ``sdram_clk``, and the pin clock leaves through an ODDRX1F on
the local PLL's CLKOS, three VCO cycles (6 ns, 270 degrees) behind ``sdram_clk``. Both clocks reach the bank on
the primary clock network, so the budget counts from the ``sdram_clk`` edge at the I/O cells. Every figure in the
table is assumed. The SDRAM's are those of a -6 grade part at CAS latency 3, and the FPGA's and the board's must be
replaced by the device data sheet's and the board's own when they are known.

=====================================================================  ==============
Figure                                                                 Value
=====================================================================  ==============
SDRAM access time from clock, CL 3 (tAC)                               5.4 ns max
SDRAM output hold from clock (tOH)                                     2.5 ns min
SDRAM input setup (tIS, tDS) and hold (tIH, tDH)                       1.5 ns, 0.8 ns
I/O cell clock to ball, pin clock, commands and DQ                     1.0 to 2.5 ns
Difference of that delay between two outputs of the bank               0.3 ns
Clock skew between the SDRAM I/O cells                                 ±0.3 ns
DQ input register, setup and hold at the ball                          0.5 ns, 0.3 ns
Board trace, pin clock and each DQ line                                0.2 to 0.4 ns
Difference between the pin clock and a command or DQ trace             0.1 ns
=====================================================================  ==============

**Read capture.** The controller issues READ at ``sdram_clk`` edge 0, its I/O register drives it from edge 1
(8 ns), and the SDRAM takes it at its own edge 6 ns later, after the pin clock's delay to the ball and its trace.
At CAS latency 3 the word is valid from tAC after the SDRAM's second edge after READ to tOH after its third. The round trip
(pin clock to its ball, clock trace, DQ trace) is 1.4 to 3.3 ns, so the word is valid at the FPGA's DQ balls from
8 + 6 + 16 + 5.4 + 3.3 = 38.7 ns at the latest until 8 + 6 + 24 + 2.5 + 1.4 = 41.9 ns at the earliest. The DQ
input register takes it at edge 5 (40 ns), and the controller at edge 6. Setup has 40 − 0.3 − 0.5 − 38.7 = 0.5 ns
of slack and hold 41.9 − 40 − 0.3 − 0.3 = 1.3 ns. The testbench's models have no I/O or board delay, a round trip
of 0 ns, and the word is then valid from 35.4 to 40.5 ns. That is why the capture is not moved later to even out
the two slacks. Edge 4 (32 ns) comes before the word at any round trip, and edge 6 (48 ns) after it.

**Commands and write data.** A command or write word leaves its I/O register at edge 1 and the pin clock's edge
at the SDRAM follows 6 ns later, less the output and trace differences and the clock skew (0.7 ns at most). The
SDRAM therefore sees 6 − 0.7 = 5.3 ns of setup against 1.5 ns, and 8 − 6 − 0.7 = 1.3 ns of hold against 0.8 ns.

**Bus turnaround.** The SDRAM releases DQ within 5.4 ns of its edge after the last word of a read (tHZ, assumed
equal to tAC), at its balls 8 + 6 + 2.9 + 24 + 5.4 = 46.3 ns after the READ edge at the latest. The controller
issues a WRITE five cycles after a READ at the earliest, so its I/O registers drive DQ from edge 6 (48 ns) and
the FPGA's drivers reach the SDRAM's balls from 49.2 ns. After a write the FPGA's drivers turn off at the next
edge, and the SDRAM drives data for a later READ no earlier than two of its cycles after taking it.

Registers, trace and host port
------------------------------

The register map is in the interface document. A core register access crosses from ``eth_clk`` by a four-phase
handshake through ``cx_sync``, and the host port answers with the timeout status if the core has not answered
after 10 µs (1,250 ``eth_clk`` cycles).

Trace capture writes 72-bit entries into 8K entries held in 32 block RAMs (2K×9, two clocks), written on
``core_clk`` and read on ``eth_clk``. The write pointer crosses in Gray code.

The store writes one entry a core cycle. Every event source has its own place in front of it, and a round-robin
picker moves one waiting event a cycle into the store stage, so the events of one source stay in order and keep
the cycle in which they happened. While an event waits it keeps only the low 10 bits of its time stamp, and the
store rebuilds the full value from the running counter. No event waits 1,024 cycles (at most 16 entries times 14
sources plus two), so the rebuilt value is exact.

The bank events come from all over the die, so ``cx_core`` registers every input of the trace, its settings
included, and the whole capture runs one core cycle behind the events. Its cycle counter starts one behind to
match, so every entry still carries the cycle in which its event happened, and the order and spacing of the
entries are unchanged. ``TRACE_STATUS``, ``TRACE_WRITE_POINTER`` and the ``TRACE_LOST`` count also follow one cycle
later. A register access crosses by a handshake whose cycle is not fixed, and no access can tell the difference.

The four busy sources (messages received, messages sent, bank events and late responses) have queues of 16 entries
in distributed RAM. The ten others (tag reuse, bad CRC, replay sent, replay requested, link reset, clock loss, core
reset, SDRAM uncorrectable, unparked snooped and snoop before its line's response) hold one event each in a
register. We size the queues from one flit each way. An RX flit brings at most 15 messages, which the tracker
passes one a cycle, and each can make one bank entry (parked or BIRsp matched) a few cycles later. A TX flit takes
at most 11 messages, one a cycle, and each late one also makes a late entry. If received, sent and bank entries all
arrive at one a cycle for 15 cycles, the picker serves each source every third cycle and each queue grows by at
most 10, or 11.25 with late entries as a fourth busy source. A queue of 16 therefore holds a whole flit each way
with a bank and a late entry for every message. A bad CRC, a replay and the link, clock and reset events come at
most once a flit (10⅔ cycles), and the picker returns to each source within 14 cycles, so a single register loses
one of them only while nearly every other source is busy. Tag reuse, unparked requests and early snoops are
ordering errors that can come every cycle, and beyond one in 14 cycles they are lost and counted.

Sustained, the store keeps up while the events that the filter keeps average at most one a core cycle (50 M a
second). The required traffic of 4 M accesses a second makes at most about 24 M events a second: a request and its
response, and for an evicting request a BISnp, a BIRsp, a park and a match. The link allows more, so a tester that
keeps the link full both ways for longer than the queues cover, or a burst of 64 requests that all park while
responses leave, loses events. Two banks' events in one cycle also share one source, and only the lowest bank's
is traced. Every lost event is counted in ``TRACE_LOST``, and the filter can leave out the types that are not
needed so that the rest stay within the store's rate.

The clock-loss flag is a single ``eth_clk`` cycle, so it crosses to ``core_clk`` as a toggle, and the core writes
the clock-loss entry when the toggle changes. The core-reset entry is written in the first cycle of a core reset
requested through ``CONTROL``. A power-on reset of the core resets the trace as well, so it writes none.

A core reset request crosses from ``eth_clk`` by a four-phase handshake. The host port raises a hold, the core is
in reset while its synchronized copy of the hold is high, and the hold falls once that copy has come back through
a second ``cx_sync``. The hold therefore waits for ``core_clk`` to take it, even while that clock is stopped, and
the core leaves reset only after the hold has fallen. A request that comes while the hold is high is merged with
it. One that comes while the copy is still on its way back is kept and raises the hold again when the copy has
fallen. The hold does not end on the core's in-reset flag, because that flag is already high during a sweep or a
held power-on reset, and the hold would then be a pulse of one ``eth_clk`` cycle that ``core_clk`` can miss.

The write pointer and the clear toggle reach ``eth_clk`` through ``cx_sync``. A reset of the core side returns the
pointer to zero and changes many bits of its Gray copy at once, and it may leave the toggle where a clear had left
it. The trace therefore also sends its own reset across, as a running flag. The read side reports the start of a
reset as one more step of the toggle and shows a zero pointer until the reset is over, and it takes the Gray copy
and the toggle two ``eth_clk`` cycles behind the flag, so that no value sampled during the reset reaches the trace
stream. The stream therefore sees every reset of the core side as a clear, never as a wrap of the pointer.

The flag is the reset itself and not a register behind it, because at power-on the core clock starts only when
the local PLL has locked, after the host port has left its own reset. Until that clock runs, a simulation keeps
the registers behind the reset at their random power-up values, and a running flag among them could make the
power-on reset read as a clear. A toggle change that the read side sees while the flag is low comes from the reset
and is ignored. The first entry after power-on therefore has index 0 in the stream.

The host port has an RGMII MAC, ARP and IPv4 with a static address, and the reliable transport of the interface
document. Its retransmission buffer holds eight packets of up to 1,024 bytes in four block RAMs.

The host port is pipelined so that out of context it closes 200 MHz on ``eth_clk``, which leaves room for the
longer routing of the whole device. The frame parser checks the header in three registered stages and takes its
decisions from comparisons registered a cycle early. The transport registers the parser's packet events on entry
and chooses a DATA frame a cycle ahead of its start, never in a cycle in which the window can still move, so a DATA
start and an acknowledgement's release never meet. The trace stream registers the synchronized write pointer and
clear toggle together on entry, so both reach it one ``eth_clk`` cycle later and the Gray-code crossing is
unchanged. Seen at the UDP port, an ARP reply leaves one ``eth_clk`` cycle (8 ns) later than it would without
these stages, a SYN-ACK two cycles later and a register reply three cycles later. A DATA start can wait up to
three cycles behind an arriving packet, and a resend that falls due in the cycle of a DATA start follows one
cycle later.

Resets
------

No port accepts a transfer while the logic behind it is in reset, and the two sides of a dual-clock FIFO are
always reset together.

==========  ==============================  ==========================================================================
Reset       Source                          Effect
==========  ==============================  ==========================================================================
Power-on    pin and PLL locks               everything
Host port   power-on only                   the host port alone. The core keeps running and its register accesses that
                                            were in flight complete into the void.
Core        ``CONTROL`` bit 0               tracker, queues, banks, schedulers and the bridge's core side. The packer
                                            sees it as a link drop, so the flit being sent leaves whole. The
                                            link sends training flits with ``hold`` set while the directory is swept
                                            to invalid in 4,096 cycles (82 µs), grants no credits and accepts no
                                            messages. The SDRAM controller finishes the commands it accepted and
                                            is then reset with the bridge, as for an SDRAM reset.
Link        training, loss of lock, error   the link domains retrain. The core drops what it cannot deliver and counts
            threshold, ``CONTROL`` bit 1    it, keeps the directory, and after training re-sends BISnpInv for every
                                            outstanding snoop and discards parked requests.
SDRAM       ``CONTROL`` bit 2               the bridge stops taking commands, the controller finishes every accepted
                                            command, reads it cannot finish return poisoned and are counted, then
                                            both sides of each dual-clock FIFO are reset together through a
                                            handshake and the SDRAM is initialized again.
==========  ==============================  ==========================================================================

A core reset written during the directory sweep of an earlier one resets the core again, and the sweep starts
over.

After a core or link reset the device takes a message in the first flit that the credits allow. Credit counts
restart at zero when the link becomes active, so that is the flit after the device's first header, and the
testbench has requests waiting to go there. The SDRAM bridge takes a request in the first cycle it is open
again, and the host port takes a frame on the first receive edge after its reset.

Clock loss
~~~~~~~~~~

A detector on ``eth_clk`` counts oscillator cycles since the last edge of a slow copy of the RX forwarded clock.
After 16 cycles (128 ns) with no edge it declares the clock lost. A loss of lock of the link PLL or the TX PLL is a
clock loss too. Either starts the sequence below and is counted in ``CLOCK_LOSS_COUNT``. The testbench's PLL model
drops its lock on a single missing period of the forwarded clock, so in simulation one lost period is enough.

1. The link domains are held in reset, and with them the link's logic on ``core_clk``, so the core stops taking
   RX words from the crossing register while ``core_clk`` still runs on the coasting link PLL.
2. Three ``eth_clk`` cycles (24 ns) later the DCSC switches ``core_clk`` to the local PLL's 50 MHz, without a
   glitch because both of its inputs still run at that moment. The core quiesces: it stops taking messages,
   finishes the SDRAM writes it accepted, drops held responses and counts them.
3. ``CLOCK_STATUS`` bit 1 and bit 8 are set, ``CLOCK_LOSS_COUNT`` increments and a trace entry is written.
4. When the RX clock returns and the link PLL reports lock for 1 ms, ``core_clk`` is switched back to the link
   PLL while both clocks run, the dividers are aligned again, and the link trains with a new phase measurement.

The DCCA on the link input closes 14 ``eth_clk`` cycles after the switch, and only then is the link PLL held in
reset until the RX clock returns. A glitchless DCSC cannot leave an input that has stopped, so the link PLL must run
on until the switch is done, whether or not its lock detector has noticed the loss. Between a stop of the forwarded clock and
its detection (at most 136 ns) the crossings between ``core_clk`` and the link clocks have no fixed phase, so a TX
word can be torn. The link reset that follows discards the flit, and the testbench's crossing checks judge only
while the forwarded clock runs.

A loss before step 4 opens the link input for the switch back, while the control still waits for lock or for the
dividers, is part of the loss in progress and is not counted again. A loss in the 8 ``eth_clk`` cycles (64 ns)
between the opening and the switch is declared after the switch and counted as a new loss.

The FPGA is never reloaded.

Error handling
--------------

==================================  ==========================================================================
Error                               Handling
==================================  ==========================================================================
Flit with a bad CRC                 dropped, replay requested, ``CRC_ERRORS`` and trace
Eight bad flits in a row            link reset
Malformed slot                      rest of the flit ignored, ``MALFORMED_SLOTS``
SDRAM single-bit error              corrected on read, and written back corrected by a partial write,
                                    ``SDRAM_CORRECTED``
SDRAM double-bit error              MemData with ``poison`` set, ``SDRAM_UNCORRECTABLE`` and trace
Directory single-bit error          corrected and written back by the bank loop, ``DIRECTORY_CORRECTED``
Directory double-bit error          entry treated as invalid, ``DIRECTORY_UNCORRECTABLE`` and trace
Poison from the host (MemWr)        not defined on M2S in this interface, nothing to handle
Line beyond the SDRAM               MemData poisoned or write dropped, ``OUT_OF_RANGE``
BIRsp without a snoop               dropped, ``UNEXPECTED_BIRSP``
==================================  ==========================================================================

Units and their ports
---------------------

Every unit runs on one clock unless its table says otherwise, and every valid/ready pair transfers on a cycle
where both are high. Widths are in bits.

The message record ``cx_message_t`` used between core units is defined in ``rtl/core/cx_pkg.sv``: ``code`` (6),
``meta`` (2), ``poison`` (1), ``tag`` (16), ``line`` (31), ``byte_enable`` (64), and ``arrival`` (10, the RX flit
number).

Every core unit takes ``clock`` (``core_clk``) and an active-low ``reset_n``. The tables give the ports that
carry the design's contracts. Event pulses for counters and the trace are left out, and ``cx_core.sv`` shows
where each goes.

``cx_core`` takes four clocking signals from ``cx_clocking``, all on ``eth_clk``.

===========================  ===  =====  ==================================================
Port                         Dir  Width  Meaning
===========================  ===  =====  ==================================================
``link_pll_locked``          in   1      shown in ``CLOCK_STATUS`` bit 0
``core_on_local_clock``      in   1      shown in ``CLOCK_STATUS`` bit 1
``link_clock_ready``         in   1      not used by the core, because the link domains'
                                         resets carry it
``clock_loss``               in   1      one ``eth_clk`` cycle that starts the core's part of
                                         the clock-loss sequence (count, status flag, trace
                                         entry and link retrain)
===========================  ===  =====  ==================================================

``cx_link`` (``rx_sclk``, ``tx_sclk`` and ``core_clk``)

========================================  ===  ======  ==================================================
Port                                      Dir  Width   Meaning
========================================  ===  ======  ==================================================
``rx_word``, ``rx_frame``                 in   64, 4   IDDRX2F outputs, lane ``l`` in bits 4l to 4l+3,
                                                       first bit in time lowest, on ``rx_sclk``
``rx_delay_load_n/move/direction``        out  17      DELAYF controls, one bit a lane, frame lane 16
``tx_word``, ``tx_frame``                 out  64, 4   ODDRX2F inputs, same order, on ``tx_sclk``
``link_retrain``, ``link_hold``           in   1       restart training; send training flits with hold
``link_active``                           out  1       active state, in ``core_clk``
``rx_word_valid/index/data/flit``         out  256     words of a received flit and its RX flit number
``rx_flit_good``, ``rx_flit_drop``        out  1       the flit's CRC passed, or it is dropped
``tx_flit_announce``, ``tx_flit_number``  out  1, 12   the packer may build TX flit ``tx_flit_number``
``tx_word_request/index/flit``            out  1       the link asks for one 256-bit word of a TX flit
``tx_word_data``, ``tx_flit_messages``    in   256, 1  the word, one cycle later, and whether the flit is
                                                       a protocol flit
``credit_return``                         in   3       one pulse a message leaving the Req, RwD, BIRsp
                                                       queue
``peer_credit``                           out  3 × 8   cumulative NDR, DRS, BISnp credits of the host
========================================  ===  ======  ==================================================

``cx_unpacker``

=======================================  ======  ======  ==================================================
Port                                     Dir     Width   Meaning
=======================================  ======  ======  ==================================================
``rx_*``                                 in              from ``cx_link``
``req_valid/message``, ``req_pop``       out/in  1, 130  head of the Req queue (64), two cycles after the
                                                         flit's good CRC
``rwd_valid/message/data``, ``rwd_pop``  out/in  512     head of the RwD queue (32), data in block RAM
``birsp_valid/message``, ``birsp_pop``   out/in          head of the BIRsp queue (32)
``req_overdue``, ``rwd_overdue``         out     1 each  the head is at least 961 RX flits old (Arrival and
                                                         the latency rule)
``credit_return``                        out     3       to ``cx_link``
=======================================  ======  ======  ==================================================

``cx_tracker``

=================================  ======  ===========  ==================================================
Port                               Dir     Width        Meaning
=================================  ======  ===========  ==================================================
``req_*``, ``rwd_*``, ``birsp_*``  in/out               queue heads; the pop is the transfer
``bank_message/data/tracker``      out     130, 512, 9  the one message a cycle on the shared bank bus
``bank_overdue``                   out     1            the overdue flag of a Req or RwD on the bus
``bank_req/rwd/birsp_valid``       out     8 each       raised only with the bank's ready, so each is a
                                                        transfer
``bank_req/rwd/birsp_ready``       in      8 each       from the banks, registered
``tracker_release_valid/index``    in      1, 9         from the packer, two or more cycles after the
                                                        allocation
``link_reset``, ``core_reset``     in      1            pulses that free every entry over 512 cycles
=================================  ======  ===========  ==================================================

``cx_dir_bank``

======================================  ======  =======  ==================================================
Port                                    Dir     Width    Meaning
======================================  ======  =======  ==================================================
``message``, ``tracker``                in               the shared bank bus
``message_overdue``                     in      1        the bus's overdue flag, read with a Req or RwD
``req/rwd/birsp_valid``, ``_ready``     in/out  1        ready includes the admission rule
``alloc_ready/entry/generation``        in      1, 9, 1  the scheduler entry the next allocation takes
``alloc_room``                          in      1        room is left beyond the scheduler's RwD reserve
``alloc_valid/message/tracker``         out              a served request's response
``alloc_ready_now``                     out     1        the response needs nothing more
``alloc_overdue``                       out     1        the request is overdue: flagged in its class
                                                         queue, or parked until 960 slots old
``alloc_fence_valid/entry/generation``  out              a BIConflictAck's fence
``fill_valid``, ``fill_entry``          out     1, 9     the bridge took a write, its Cmp is ready
``snoop_valid/ready/message``           out/in           BISnpInv with tag {generation, slot, bank}
``snoop_fence_valid/entry/generation``  out              the snoop's fence
``mem_valid/ready/write/line``          out/in           memory command, with ``mem_id`` = {bank,
                                                         in-flight slot, scheduler entry}; a write's
                                                         data wait in the arbiter's write buffer
``read_valid``, ``read_id``             in      1, 16    read data returned, which releases the in-flight
                                                         slot
``write_taken``                         in      1        the bridge took the bank's write from the arbiter
``tx_slot``                             in      10       the TX flit the packer builds next
``link_reset``, ``link_active``         in      1        discard parked requests, re-send snoops
``sweep_done``                          out     1        the directory sweep after reset is over
======================================  ======  =======  ==================================================

``cx_scheduler`` serves two banks through two copies of the bank's scheduler ports (indices 0 and 1), takes
``read_valid``, ``read_id`` and ``read_poison`` from the arbiter, names the line of the 4 × 32-line read buffer
(``cx_scheduler_buffer``) that takes each read's data through ``buffer_write_accept`` and ``buffer_write_line``,
and offers to the packer.

===============================================  ===  =========  ==================================================
Port                                             Dir  Width      Meaning
===============================================  ===  =========  ==================================================
``latency_ndr``, ``latency_drs``                 in   10         clamped class latencies in TX slots
``tx_slot_ahead``, ``tx_slot_start_ahead``       in   10, 1      the TX flit the packer builds in the next cycle
``offer_valid``, ``offer_present``               out  1, 1       the offer stage holds a response
``offer_message/has_data/tracker``               out             the offer stage; ``arrival`` carries the deadline
``offer_data_line``, ``offer_data_zero``         out  5, 1       a MemData's read buffer line, or the flag that it
                                                                 has none and its data are zero
``skid_valid/deadline/has_data``                 out  1, 10, 1   the entry behind the offer stage
``offer_snoop_valid``, ``offer_snoop_message``   out             the snoop; ``arrival`` carries the slot its
                                                                 fence cleared
``offer_room``                                   out  2          at most two, at most three releases waiting
``offer_take``, ``snoop_take``                   in   1, 1       the packer took the response or the snoop in
                                                                 the previous cycle
===============================================  ===  =========  ==================================================

``cx_packer`` takes the four offers and ``peer_credit``, answers the link's word requests, reads MemData lines
through ``buffer_read_enable``, ``buffer_read_address`` and ``buffer_read_data``, and releases tracker entries.
``cx_scheduler_buffer`` holds the schedulers' read data.

================================  ===  ==========  ==================================================
Port                              Dir  Width       Meaning
================================  ===  ==========  ==================================================
``read_valid/id/data``            in   1, 16, 512  read data from the arbiter, held four cycles
``write_accept``, ``write_line``  in   4, 4 × 5    each scheduler's line for the data addressed to it
``packer_read_enable/address``    in   1, 8        the packer's read, ``{scheduler, line, half}``
``packer_read_data``              out  256         the half read in the previous cycle
================================  ===  ==========  ==================================================

``cx_memory_arbiter`` serves the eight banks' memory ports round-robin into the SDRAM's one request port
and returns read data to every bank and scheduler. A bank holds at most one write between taking its RwD and the
arbiter taking the write's command, so the tracker's write data and byte enables go into the arbiter's write
buffer, one word a bank in distributed RAM, when the bank takes the RwD, and the granted command reads its data
there. The data bus thus reaches one place instead of eight, and the arbiter selects 48 bits instead of 625.
When the bridge takes a write from the arbiter's output register, the arbiter tells the write's bank
(``bank_write_taken``), which then releases the write's Cmp.

``cx_sdram`` (``core_clk`` and ``sdram_clk``)

========================================  ======  =======  ==================================================
Port                                      Dir     Width    Meaning
========================================  ======  =======  ==================================================
``request_valid``, ``request_ready``      in/out  1        ready only while the port is open, never depending
                                                           on valid; a write holds it 17 cycles
``request_opcode``                        in      2        0 read, 1 write, 2 partial write
``request_line``, ``request_id``          in      31, 16   line address, and the id returned with a read
``request_data/byte_enable``              in      512, 64  byte ``b`` in bits 8b+7 to 8b
``response_valid/id/data/poison``         out              one pulse a read, in request order, data held at
                                                           least eight cycles, no back-pressure
``sdram_reset_request``, ``sdram_ready``  in/out  1        start the drain and re-initialisation; the port is
                                                           open
``sdram_*``                               out/in           the SDRAM pins, all registered
========================================  ======  =======  ==================================================

``cx_host_port`` (``eth_clk`` and ``eth_rx_clk``) takes the RGMII data already split by the I/O cells. In
``rgmii_rx_data`` the rising-edge nibble, which is the byte's low nibble and first on the wire, is in bits [3:0], and
``rgmii_rx_control`` holds RX_CTL's rising sample (DV) in bit 0 and its falling sample (DV xor ER) in bit 1.
``rgmii_tx_data`` and ``rgmii_tx_control`` use the same order. The port drives the
eth_clk registers, pulses ``core_reset_request``, ``link_retrain_request`` and ``sdram_reset_request``, and reaches
the core registers through ``bridge_request``, ``bridge_write``, ``bridge_address``, ``bridge_write_data`` and
``bridge_acknowledge``, ``bridge_read_data``, ``bridge_status``, a four-phase handshake that
``cx_register_bridge_core`` turns into the single-cycle register port of ``cx_core_registers``. It reads trace
entries through ``trace_read_address`` and ``trace_read_data`` two cycles later.

Model checking
--------------

The message protocol and the bank pipeline were checked in Murphi with rumur before the RTL of the directory bank,
tracker and scheduler was written, at the smallest size at which requests collide: two lines in one directory
entry and one host. ``make model`` runs them, outside CI. Figures below are from one such run on the project's
machine.

===================  ===========================================================  ==========  ====
Configuration        Contents                                                     States      Time
===================  ===========================================================  ==========  ====
``messages-safety``  three data values, one link reset, ownership, data, order    4,144,320   30 s
``messages-live``    one data value, every pending entry is released              444,552     11 s
``messages-wide``    two parked requests, three in-flight and scheduler entries   7,913,792   64 s
``messages-serve``   as wide, allocation at service, the document's fence         3,873,920   37 s
``pipeline``         one bank, three stages with forwarding, conflict queue of 2  10,520,368  78 s
===================  ===========================================================  ==========  ====

Each old rule of the plan and each planted fault is a configuration that must fail for its own reason, and does:
the old fence, a fence on the line without the entry kind, allocation at a request's first pass, no fence, the old
admission without the in-flight reserve, a scheduler with no room for the acknowledgement, no re-sent snoop after a
link reset, parked requests kept over a link reset, a BIConflictAck overtaking its line's MemData at the host, a
lost write, a stale read, no forwarding into stage 1 or 2, no conflict-queue compare, one shared input for BIRsp and
requests, a parked request dropped before it is answered, and a replay that does not wait for its BIRsp. Every
counterexample is a scenario in ``tests/cases`` that the reference model passes.

What the models found and what their writing decided is part of this specification.

* The fence must compare the entry, its generation, its line and its kind, with entries allocated at service.
  Every weaker form hangs.
* The host must take a flit's messages in slot order, or a BIConflictAck can overtake its line's MemData and
  the directory loses track of a line the host holds.
* Per-line order around a replay needs a compare against the conflict queue in stage 2. A request already in
  stage 1 or 2 when a BIRsp is written back would otherwise see the entry free and overtake the parked request that
  the BIRsp releases. A request that needs the entry parks behind any parked request for the same entry, and a
  meta-I request parks behind any parked request for its line.
* The bank takes one operation a cycle from its inputs in the order BIRsp, RwD, a replay, a new Req. Only the head
  of the conflict queue replays, once its entry's BIRsp is written back, one replay at a time. A replay that must
  snoop again stays at the head.
* The whole 29-bit entry is forwarded from stage 3 into stage 1 (in place of the block RAM read) and into stage 2
  (in place of the corrected entry), matched by entry index. Stage 3's changes to the in-flight table and the
  conflict queue are forwarded into stage 2's compares. Every operation writes its entry back, parked and meta-I
  requests unchanged.
* After a link reset the host must send again each write whose Cmp it has not received.

The message model checks the specification's in-flight rule, where parked requests hold no entry and a replay
waits for one. The pipeline model checks a stricter admission, in which every outstanding request keeps one entry
in reserve for its snoop or its read, so replays never wait. Both are deadlock-free in their models. The RTL follows
the specification's rule.

The models leave out the following, which the reference model and the testbenches cover instead: core and SDRAM
resets, BISnpData and BIRspS, tags and the tracker, deadlines and latency changes, poison, ECC and byte enables,
flit packing and flit-level replay, more than two lines in one entry, and more than one bank. The pipeline model
also leaves out data and the scheduler's deadlines, and its default size (three host requests, a conflict queue of
two) leaves out a third line in a second entry. That configuration (``LINE_COUNT`` 3, ``ENTRY_COUNT`` 2) passes
in 158,566,630 states and 14 minutes and should be run again whenever forwarding changes.

One weakness was found by reasoning and is closed only for BISnp. The directory names only a line's last served
response, which need not leave last when the host has two state-granting requests to one line outstanding and their
class latency is lowered between them. A BISnp waits for every older served response of its line (Response
scheduler), but a BIConflictAck keeps the single named fence and can still leave ahead of the older response. The
ordering checker does not count that case. A CXL 3 host keeps one transaction a line.
