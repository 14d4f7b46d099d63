Interface of the CXL.mem expander controller
============================================

The controller talks to the outside world through three interfaces. The protocol tester sends 256-byte flits
over a source-synchronous LVDS link and receives the device's flits over a second one. The firmware team reaches
the registers and the trace stream through a reliable UDP transport on a gigabit RGMII port. The device memory is
a 32-bit SDR SDRAM that only the controller sees.

This document fixes everything that can be observed at the link pins, at the registers and on the UDP port. It
is the reference for the bit-exact Python model (``model/cxmodel``), and the testbench scores every flit against
that model. Rates, depths and their derivations are in the specification. Where this document says that an order
is free, a scoreboard must accept every permitted outcome.

Numbers are decimal unless written with ``0x``. Bit 0 is the least significant bit. A field written ``[m:n]``
occupies bits m down to n.

Link
----

Lanes and link words
~~~~~~~~~~~~~~~~~~~~

Each direction has 16 data lanes, one frame lane and one forwarded clock, all LVDS pairs at 600 Mb/s. The
forwarded clock is a 300 MHz clock whose edges line up with the data transitions at the sender. Each receiver
finds the centre of every lane's eye with its own input delays during training. One link cycle is
four unit intervals (UI, 1.667 ns each), so a link cycle lasts 6.667 ns and carries a 64-bit link word on the
data lanes and a 4-bit frame nibble on the frame lane.

Lane ``l`` (0 to 15) carries bits ``4l`` to ``4l+3`` of the link word, bit ``4l`` first in time. The frame lane
carries the frame nibble, bit 0 first in time.

Flit layout
~~~~~~~~~~~

A flit is 256 bytes, numbered 0 to 255, sent as 32 consecutive link words. Link word ``w`` (0 to 31) holds bytes
``8w`` to ``8w+7``, with byte ``8w`` in bits [7:0] and bit ``j`` of a byte in bit ``j`` of its byte lane. Inside
the core a flit is handled as eight 256-bit core words, and core word ``c`` holds link words ``4c`` to ``4c+3``,
link word ``4c+m`` in bits ``[64m+63:64m]``.

===========  ===========  ====================================================
Bytes        Link words   Contents
===========  ===========  ====================================================
0 to 7       0            flit header
8 to 247     1 to 30      15 slots of 16 bytes, slot ``s`` at byte ``8 + 16s``
248 to 251   31           reserved, sent as zero, ignored by the receiver
252 to 255   31           CRC
===========  ===========  ====================================================

The flit header is one 64-bit field, byte 0 holding bits [7:0].

=======  ===============  ==================================================================
Bits     Field            Meaning
=======  ===============  ==================================================================
[1:0]    ``type``         0 idle, 1 protocol, 2 training, 3 reserved
[3:2]    reserved         sent as zero
[7:4]    ``replay_req``   replay request counter, see Replay
[15:8]   ``seq``          sequence number of a protocol flit; on other flits the next sequence
                          number that the sender will use
[23:16]  ``ack``          sequence number of the last protocol flit received in order with a
                          good CRC
[31:24]  reserved         sent as zero
[39:32]  ``credit0``      cumulative credit count, first class (see Credits)
[47:40]  ``credit1``      cumulative credit count, second class
[55:48]  ``credit2``      cumulative credit count, third class
[63:56]  reserved         sent as zero
=======  ===============  ==================================================================

The three credit fields belong to the classes that travel the other way. In a flit from the host they return
NDR, DRS and BISnp credits, in that order. In a flit from the device they return Req, RwD and BIRsp credits.

CRC
~~~

The CRC is CRC-32C (Castagnoli, polynomial 0x1EDC6F41) in its usual reflected form: initial value 0xFFFFFFFF,
input bytes taken least significant bit first, final XOR 0xFFFFFFFF. It covers bytes 0 to 251 in order and is
stored in bytes 252 to 255 with its least significant byte in byte 252. The check value of the ASCII string
``123456789`` is 0xE3069283. Every flit carries a CRC, idle and training flits included.

Flit types
~~~~~~~~~~

An idle flit carries no messages. Its slots are zero and it is not numbered, stored for replay or acknowledged,
but its header is valid and its acknowledgement, replay request and credit fields are used when its CRC is good.

A protocol flit carries messages in its slots. It is numbered, stored for replay until acknowledged, and
acknowledged by the receiver.

A training flit is sent during the flit stage of training and while a core reset holds the link. Its header
fields ``seq``, ``ack`` and the credit fields are zero. Byte 8 holds the training status.

=====  ============  ==================================================================
Bit    Field         Meaning
=====  ============  ==================================================================
0      ``locked``    the sender's receiver has word lock, deskew and flit framing, and has
                     received at least eight consecutive training flits with a good CRC
1      ``hold``      the sender is holding the link (a core reset is in progress at the device)
7:2    reserved      zero
=====  ============  ==================================================================

Bytes 9 to 247 of a training flit are zero.

Frame lane
~~~~~~~~~~

Once flits are sent, the frame nibble of link word 0 of every flit marks the flit start, and every third flit is
the start of a superframe. Three flits last 96 link cycles, which is exactly 32 core cycles.

=====================================  ================
Link word                              Frame nibble (bit 0 first)
=====================================  ================
word 0 of a superframe's first flit    ``1100``
word 0 of any other flit               ``1000``
words 1 to 31                          ``0000``
=====================================  ================

The frame nibble is written here in time order, so ``1000`` means bit 0 of the nibble is 1.

Training
~~~~~~~~

Training brings each direction up independently in three stages. The transmitter moves from one stage to the
next on fixed durations, so neither end needs to read the other before its own receiver is aligned.

1. *Eye search*, 131,072 link cycles (874 µs). Every lane, the frame lane included, sends PRBS-7 (polynomial
   x^7 + x^6 + 1). The generator of lane ``l`` is a 7-bit register ``s`` that starts at ``l + 1`` (the frame lane
   counts as lane 16). Every UI it shifts left by one, enters ``s[6] XOR s[5]`` at bit 0, and sends that new
   bit. Lane 0 therefore starts with the bits 0, 0, 0, 0, 0, 1, 1. The receiver sweeps its input delay taps, checks each lane against a
   self-synchronising PRBS-7 checker, and sets each lane's delay to the middle of the widest error-free window.
2. *Alignment*, 4,096 link cycles (27.3 µs). Every lane, the frame lane included, sends the same repeating
   16-word pattern. Word 0's nibble
   is ``1110`` and words 1 to 15 send ``1000`` (time order). The receiver rotates each lane until the nibbles
   read ``1000`` or ``1110`` (bit alignment and word alignment), then delays each lane so that the ``1110``
   markers of all lanes fall in one link word (lane deskew). A skew of up to seven link words between lanes can be
   removed.
3. *Flit stage*. The transmitter sends training flits back to back with the frame lane as above. The receiver
   finds flit starts on the frame lane and checks the CRC. It sets ``locked`` in its own transmitted training
   flits once it has seen eight consecutive good training flits. A side enters the active state when it has sent
   at least eight training flits with ``locked`` set and ``hold`` clear and has received one with ``locked`` set
   and ``hold`` clear.

Once the device's transmitter has sent the first two flits of the flit stage and its receiver has flit framing,
the device moves its own TX flit grid once, by whole words and a bit shift, to set the 64 UI offset. The eye search
and alignment stages before it keep their lengths. The partner's receiver must find framing again at any bit
offset during the flit stage.

A side still in the flit stage drops any idle or protocol flit it receives without requesting a replay, so
protocol flits that the partner sends before this side is active come back through the partner's 8 µs replay
timeout. A side that is past its own eye search and not active, and sees the partner's eye-search pattern begin,
restarts its training. In the active state a training flit with ``locked`` set and ``hold`` clear is ignored
(the partner is finishing its flit stage), and one with ``hold`` set or ``locked`` clear is a flit-level reset.
The device fixes the kind of each TX flit when it plans it, before the RX flit two numbers earlier has been
checked. Its first training flit after a flit-level reset by RX flit ``k`` is therefore TX flit ``k + 3``, which
starts 448 UI after RX flit ``k`` starts at the RX pins.

In the active state each side sends protocol flits when it has messages and idle flits otherwise, with no gaps.
Sequence numbers and cumulative credit counts start at zero on entry to the active state, so the first
acknowledgement sent is 255 (no protocol flit received yet).

The receiver leaves the active state and restarts at the eye search when the frame lane shows a wrong nibble in
word 0 of two consecutive flits, when 8 consecutive flits fail their CRC, when it receives eye-search or alignment
patterns, on a loss of the forwarded clock, or on a retrain request from the registers. Its transmitter then also
restarts at the eye search, so the other side sees the retrain. This is a link reset (see Resets).

Replay
~~~~~~

Protocol flits carry 8-bit sequence numbers, incremented for each new protocol flit and wrapping at 256. A sender
never has more than 32 protocol flits unacknowledged. It keeps every unacknowledged protocol flit for replay.

The receiver keeps ``expected``, the sequence number of the next protocol flit it will accept, and sends
``ack = expected - 1`` in every flit header. On a received flit:

* A good CRC and a protocol flit with ``seq == expected``: the flit's messages are used and ``expected``
  advances.
* A good CRC and a protocol flit with ``seq`` within the 32 sequence numbers before ``expected``: a duplicate
  from a replay, dropped.
* A good CRC and any other ``seq``: a flit was lost. The flit is dropped and a replay is requested.
* A bad CRC: the flit is dropped whole, header included, and a replay is requested.

A replay is requested by incrementing the 4-bit ``replay_req`` counter in the sender's headers. Only one request
is made per error event: after requesting, the receiver drops protocol flits until one arrives with
``seq == expected``. A sender starts a replay when it sees ``replay_req`` change. It then sends, from its next
TX flit on, the protocol flits from ``ack + 1`` up to the last one sent, in order, and continues with new ones.
A replayed flit keeps its sequence number and slots but carries the current ``ack``, ``replay_req`` and credit
fields, and its CRC covers the flit as sent. Stale header fields would otherwise move the partner's credits back
or start a false replay.
Idle flits can be sent between replayed flits. A sender also replays from ``ack + 1`` when it has had
unacknowledged protocol flits and no acknowledgement progress for 8 µs, which covers a lost last flit.

Acknowledgements are cumulative. A header with a good CRC releases every stored flit up to and including ``ack``.

Credits
~~~~~~~

Each class is flow-controlled by credits, one credit per message whatever its size. A sender may send a message
of a class only while the count of messages of that class it has sent since entering the active state is less
than the cumulative credit count that the other side last reported for that class (compared modulo 256). The
cumulative count includes the initial grant, so the device's first headers after training report its full queue
depths. A credit field in a header with a bad CRC is simply not seen, and the next good header makes up for it.

================  ============  ===================
Class             Granted by    Initial credits
================  ============  ===================
Req               device        64
RwD               device        32
BIRsp             device        32
NDR               host          the host's choice
DRS               host          the host's choice
BISnp             host          the host's choice
================  ============  ===================

The device returns a credit when the message leaves its class queue. It never sends a device-to-host message
without a credit, and a held response whose class has no credit at its slot leaves late.

Messages
--------

Slot encoding
~~~~~~~~~~~~~

Every message begins in a header slot. A message with data takes four more slots for its 64 bytes, in the slots
directly after its header slot and in the same flit, data byte ``16k + b`` in byte ``b`` of the ``k``-th data
slot. A flit therefore holds up to 15 messages without data or three with data, and mixes are allowed. The
device packs fewer (see Flit packing). Empty slots are zero. A header slot is one 128-bit field, byte 0 holding
bits [7:0].

=========  ===========  ==================================================================
Bits       Field        Meaning
=========  ===========  ==================================================================
[5:0]      ``code``     message code, see below; 0 is an empty slot
[7:6]      ``meta``     host state: 0 I, 1 S, 2 A, 3 reserved
[8]        ``poison``   MemData only: the data must not be used
[15:9]     reserved     zero
[31:16]    ``tag``      host tag, or the device's snoop tag on BISnp and BIRsp
[62:32]    ``line``     31-bit line address (byte address divided by 64)
[63]       reserved     zero
[127:64]   ``be``       MemWrPtl only: byte enables, bit ``b`` for data byte ``b``
=========  ===========  ==================================================================

The code is the class number in bits [5:3] and the opcode in bits [2:0].

=======  ======  =================  ========  =====  ==================================================
Code     Class   Message            Opcode    Data   Use of ``meta``
=======  ======  =================  ========  =====  ==================================================
0x08     Req     MemRd              0         no     state the host requests (I, S or A)
0x09     Req     MemInv             1         no     state the host keeps (I, S or A)
0x10     RwD     MemWr              0         yes    state the host keeps after the write
0x11     RwD     MemWrPtl           1         yes    state the host keeps after the write
0x12     RwD     BIConflict         2         no     zero
0x18     BIRsp   BIRspI             0         no     zero
0x19     BIRsp   BIRspS             1         no     zero
0x20     NDR     Cmp                0         no     zero
0x21     NDR     Cmp-S              1         no     S
0x22     NDR     Cmp-E              2         no     A
0x23     NDR     BIConflictAck      3         no     zero
0x28     DRS     MemData            0         yes    state granted (I, S or A)
0x30     BISnp   BISnpInv           0         no     zero
0x31     BISnp   BISnpData          1         no     zero
=======  ======  =================  ========  =====  ==================================================

Empty slots may sit between messages. A slot with any other non-zero code, with ``meta`` 3, with a data message that does not fit in the flit, or with a
message of the
wrong direction, is malformed. The receiver uses the messages before it, counts it and ignores the rest of that
flit. The flit is still
acknowledged, because its CRC was good.

Requests and their responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  =================================================================
Request                           Response from the device
================================  =================================================================
MemRd, meta I, S or A             MemData with the line's data and ``meta`` equal to the request's
MemInv, meta I                    Cmp
MemInv, meta S                    Cmp-S
MemInv, meta A                    Cmp-E
MemWr, MemWrPtl                   Cmp, once the write is ordered ahead of every later access
BIConflict                        BIConflictAck
BISnpInv (device to host)         BIRspI, after the host has written back a modified copy
BISnpData (device to host)        BIRspS or BIRspI
================================  =================================================================

Every response carries the tag and line of its request. BIRsp carries the tag and line of its snoop. The snoop
tag is the device's own and opaque to the host, which only echoes it. A BIRsp is matched by its tag and its line.
The directory only ever sends BISnpInv. BISnpData is
defined so that the host model can accept it.

A MemWrPtl writes only the bytes whose enable is set. MemWrPtl with every enable set is a full write. A line
address of 917,504 or more lies beyond the device memory: a MemRd of it returns MemData with ``poison`` set and
data zero, a write to it is dropped, its Cmp is sent as usual, and both are counted. A MemInv of it is served as
usual and not counted in ``OUT_OF_RANGE``.

The host
~~~~~~~~

The host behaves as a CXL 3 host. When it receives a BISnp for line X it first finishes any writeback of X that
it has started, waiting for the write's Cmp. If its own MemRd or MemInv for X is outstanding, it sends BIConflict
for X and waits for BIConflictAck. If the request's response arrived before the BIConflictAck, the host holds
the line and gives it up in its answer. If the BIConflictAck came first, the host answers with the state it holds
now, and the request's response will arrive later. Only then does the host send BIRspI (or, for BISnpData,
BIRspS or BIRspI). A host never has two requests outstanding with the same tag.

A host that has a Req and an RwD message outstanding for one line cannot know which the device serves first, so
it cannot know the directory state they leave. A CXL 3 host avoids this, apart from the writeback that answers a
snoop, and the reference host model and the Murphi message model keep at most one transaction per line.

After a link reset the host sends again every write whose Cmp it has not received. The device finishes the writes
it had accepted, so a write can be applied twice, which leaves the same data.

Directory
---------

The device tracks which lines the host may cache in a direct-mapped directory of eight banks with 4,096 entries
each. A line address selects bank ``line[2:0]`` and entry ``line[14:3]``, and the entry stores ``line[30:15]``
as its tag. Two lines collide when bits [14:0] of their addresses are equal (for example 0x0 and 0x8000).

An entry records the host state of the line it holds (I, S or A) and whether a snoop for that line is
outstanding (pending). Lines beyond the device memory occupy entries like any other. A request for line X is
handled by the bank as follows.

* If the entry is invalid or holds X, and no snoop for X is outstanding, the request is served. A MemRd or
  MemInv with meta S or A records that state. With meta I, MemRd leaves the entry as it is and MemInv records I.
* A MemRd or MemInv with meta I for a line that the entry does not hold is served without touching the entry and
  sends no snoop, because the host will not cache the line. This holds while the entry's snoop for another line is
  outstanding too, unless an earlier request for the same line is parked, and then it parks behind that request.
  A MemWr or MemWrPtl to the line the entry holds records its meta as the new state.
* If the entry holds another line Y in state I, the request takes the entry without a snoop.
* If the entry holds another line Y in state S or A, the bank sends BISnpInv for Y, marks the entry pending and
  parks the request in the bank's conflict queue. When BIRsp for Y arrives, the entry is released and the parked
  requests are replayed in the order they were parked.
* A MemRd or MemInv for a line whose snoop is outstanding also parks.
* A MemWr or MemWrPtl for a line whose snoop is outstanding is written at once and its Cmp is queued. A
  BIConflict is answered at once with BIConflictAck. The host needs both before it answers the snoop.
* A write to a line that the entry does not hold, an invalid entry included, does not allocate the entry, and
  its meta is taken as I.

A BIRsp releases the entry to the parked requests. BIRspI records I for the snooped line if the entry still carries
that line's tag. An entry can have been taken by another line meanwhile only after an uncorrectable read lost its
pending flag (see Error-correcting codes), and the BIRsp then leaves it as it is. BIRspS is the answer to
BISnpData only, so a BIRspS to BISnpInv is counted in ``UNEXPECTED_BIRSP`` and handled as BIRspI. A BIRsp that
matches no outstanding snoop is counted there too and dropped. A parked request keeps its arrival, so its response
leaves in its slot if it is ready by then and late otherwise.

Ordering
--------

Messages of one class are processed in the order they arrive. Messages of different classes are not ordered with
one another. The host must wait for a write's Cmp before it relies on a later read to the same line seeing the
write, and a read and a write to one line that are both outstanding may be served in either order. Responses are
not ordered within a class: each leaves at its own deadline.

The following table lists every case in which messages can meet on one line or one resource, and the outcome.

==============================================  ===================================================================
Case                                            Outcome
==============================================  ===================================================================
Two MemRd or MemInv for one line                Served in arrival order. Each response leaves at its own deadline.
Two writes to one line                          Written in arrival order. The later write's data remain.
MemRd and MemWr to one line, both outstanding   Order free. The read returns the old or the new data whole.
Write after the write's own Cmp, then MemRd     The read returns the written data.
MemRd or MemInv to a line with a snoop out      Parked until the BIRsp, then served in parking order.
MemWr or MemWrPtl crossing a snoop              Written at once. Its Cmp is not held for the snoop.
BIConflict crossing a snoop                     BIConflictAck after the line's last response (see fence).
BISnp and the line's earlier responses          The BISnp leaves in a later slot (same or later flit) than every
                                                response for its line that was served before it, ready or not
                                                (fence).
BISnp and other lines' responses                Free, except that a BISnp can wait for them while its scheduler
                                                drains (see fence).
Per-line fence with a reused scheduler entry    The fence holds only while the named scheduler entry holds, with
                                                the named generation, a served response for the same line.
Request needing an entry whose snoop is out     Parked. The entry is released by the BIRsp, then the parked
                                                requests are replayed in order.
Tracker entries all in use                      Req and RwD wait in their class queues. BIRsp needs no tracker
                                                entry and is never held.
Conflict queue of a bank full                   The Req at the head of the Req queue waits. Because the Req queue is
                                                in order, later Reqs for other banks wait behind it. RwD and
                                                BIRsp still move.
In-flight table of a bank full                  A Req for that bank waits at the head of the Req queue. One
                                                entry of each bank is reserved for RwD, so writes always move.
Several responses due in one TX slot            Packed one a core cycle, earliest deadline first, then by
                                                scheduler number, within the limits of Flit packing (see
                                                Latency). Responses that do not fit leave in the next flits
                                                and count as late.
Responses and snoops competing for a TX flit    Due responses first, then snoops in the order they became free
                                                (see Flit packing).
A response whose data are late                  Leaves in the first TX flit after its data are ready, counted late.
A latency write in mid-traffic                  Applies to requests in RX flits whose CRC passes after the write
                                                is done. A request arriving while the write is on its way may
                                                use either value. Earlier
                                                requests keep their deadlines, so responses of one class can leave
                                                out of arrival order.
A host tag reused while outstanding             Served normally, counted and traced by the ordering checker.
A request arriving during a link or core reset  Cancelled with the reset (see Resets).
A read during an SDRAM reset                    Returned with ``poison`` set if the controller cannot finish it.
==============================================  ===================================================================

The fence is the device's only means of keeping a snoop behind the data for its line, so it is defined exactly.
A response is allocated a scheduler entry when its request is served, never while it is parked. A line's
directory entry names the scheduler entry and generation of the line's last served response (MemData, Cmp, Cmp-S
or Cmp-E). A BIConflictAck for line X waits while that scheduler entry is occupied, with that generation, by a
served response for X. A BIConflictAck is never named, so it never waits for itself or for another
acknowledgement.

A BISnp for line X waits for the same named response, and also until every other served response for X that was
allocated before it has left. The named response need not leave last: a latency decrease between two reads, a
Cmp-S or Cmp-E behind a MemData (the NDR latency is the shorter), or data that come late can put an older response
behind it. A BISnp can wait longer, never shorter. It also waits for responses for X that are served after it while
older ones are still held (a write crossing the snoop). When more than four lines of its scheduler have two or more
responses outstanding at once, it waits for every response that scheduler held at that moment (a drain).

The host processes the messages of each flit in slot order and the flits in sequence order, whatever their
class. The fence relies on this: a line's MemData that left before a BIConflictAck for the line is taken by the
host first. Without it, the host could answer the snoop as if it held nothing and then receive the data.

The ordering checker also counts a request that reached a line with a snoop outstanding without being parked,
and a BISnp that left before the response its entry names. Neither can happen in a correct design. Both exist to
catch a design fault in the field.

Latency
-------

The device numbers the flits it receives, idle ones included, with an RX flit number ``n`` that advances every
32 link cycles. The first flit of a superframe has ``n`` divisible by 3. The TX flits are numbered ``k`` in the
same way. TX flit ``k`` starts at the TX pins exactly 64 UI after RX flit ``k`` starts at the RX pins, and this
offset is the same after every retrain and every core reset. At the RX pins a flit starts at the first edge of
the forwarded clock at or after its first bit on the latest of the 17 lanes, because the device places every bit on
the UI grid of that clock. At the TX pins a flit starts at the first bit of its frame-lane marker, which the device
sends without skew between lanes. For example, with the latest lane 12.875 UI behind the forwarded clock, RX flit
``k`` starts 13 UI after the tester's clock edge that begins it. The top-level testbench makes the tester's frame
lane its latest lane.

A message's arrival is the number ``n`` of the RX flit that carried it. The device holds two latency registers,
one for NDR and one for DRS, in units of TX slots (one flit time, 128 UI or 213.3 ns). A response whose class
latency was ``L`` when its request arrived leaves in TX flit ``n + L``. Its idle pin-to-pin latency, from the
first bit of the request's flit to the first bit of the response's flit, is therefore ``128 L + 64`` UI, whatever
the position of the request in its flit and of the flit in its superframe.

Each class has a floor, the smallest latency at which an idle response is always ready in time. The specification
derives it. The floors are 4 slots for NDR and 8 slots for DRS. A latency register holds values from its class
floor to 937 slots (199.9 µs). The whole 32-bit word written is clamped, not its bits [9:0]: a write below the
floor stores the floor, a write above 937 stores 937 (0x406 stores 937, not 6), and a read returns the value held.

A response leaves later than its slot when its request is served after the slot, when its data are not ready,
when its class has no credit, when the limits of flit packing below leave it no room, or when the slot's TX flit
is not open to the packer. A request is served after its slot when it waits in front of its bank (see Ordering)
or is parked for a snoop, and its response is then late however long it waited, a whole turn of the 1,024 slot
numbers or more included. A TX flit is not open when it carries a replay, or when 32 protocol flits are
unacknowledged and it leaves as an idle flit. The
messages already taken for it then stay in the packer and lead the next open flit, and that flit's own messages
fill the slots left behind them. A late response leaves in the first TX flit it can. It is counted in
``LATE_RESPONSES`` when the device begins to send its flit, about one flit time before the flit reaches the pins,
so a late response that a reset drops before then is not counted, and one in a flit that was already leaving is
counted even if the partner ignores it. A clock loss can cut off the flits on their way, two at most, and their
late responses are counted although the partner never receives them.
BISnp is not held to a deadline and leaves as soon as its fence and the credits allow. With no other traffic
waiting, it leaves no later than four TX flits after the later of the RX flit that carried its request and the TX
flit of the last of the responses it follows.

The flit numbers restart with every training. Only differences between them are observable.

Flit packing
~~~~~~~~~~~~

The packer builds TX flit ``k`` in the core cycles between the end of the previous flit's build and the end of
its own. Three flits take 32 core cycles, so the build lasts a number of cycles fixed by the flit's place in its
superframe.

=============  ============
``k`` mod 3    Core cycles
=============  ============
0              11
1              11
2              10
=============  ============

The packer takes at most one message a cycle. A message with data holds the packer for three cycles and is taken
only while three cycles of the build are left, because its slots must be written before the flit is read. The
schedulers offer their messages in parallel. Scheduler ``i`` (banks ``2i`` and ``2i + 1``) offers its due
responses by deadline and then in the order they were served, one at most every other cycle. It offers its snoops
in the order they became free, one at most every third cycle, and only in a cycle in which it offers no response.
In every cycle the packer takes, among the offered responses that fit the flit's free slots, the cycles left and
the credits, the one with the earliest deadline and then the lowest scheduler number. Only when no offered
response fits does it take a snoop, the one that became free earliest and then the one of the lowest scheduler
number. A response of another scheduler can therefore take the room of a MemData that does not fit, while the
responses behind that MemData in its own scheduler wait with it. Only responses whose data are ready are offered,
so a response can also take the room of an earlier one whose data are late.

A flit therefore carries at most 11 messages (10 when ``k`` mod 3 is 2), at most three MemData, and at most six
responses of one scheduler (five when ``k`` mod 3 is 2). For example, with the NDR latency above its floor, 15
MemInv in one RX flit whose lines spread over the four schedulers return 11 completions in their TX flit ``k`` when
``k`` mod 3 is 0, and the other four in flit ``k + 1``, late. At the floor the schedulers stage fewer of them in
time, and fewer leave in flit ``k``. The first flit after the link becomes active is built in two cycles only.

These are the most the device packs, and the reference model packs every flit up to them. A scheduler must have
read a response from its calendar before it can offer the response, so under load the device can take fewer messages than these rules allow. A response left out in this way leaves
in a later flit and counts as late.

Resets
------

==========  ======================================================================================
Reset       What the link partner sees
==========  ======================================================================================
Link        The link restarts training. Both ends drop every message not yet acknowledged at the flit
            level, every message queued in the core that was not yet sent, and every unanswered snoop.
            Credits restart at the initial grant. After training each bank sends BISnpInv again for
            every snoop that was outstanding, and parked requests are discarded. Their host tags are
            dead.
Core        A flit the device has begun to send leaves whole. The device then sends training flits
            with ``hold`` set for the whole directory sweep, and the flit stage completes as in
            training, without a new eye search. The partner treats it as a link reset at the flit
            level: both ends cancel outstanding messages and restart credits. The directory is swept to
            invalid, so no snoop is sent again.
SDRAM       Invisible at the link except that reads it cannot finish return MemData with ``poison``
            set and undefined data, and responses can leave late. The SDRAM keeps its contents.
Host port   Invisible at the link.
Core hung   While the core is held in its power-on reset or its clock is stopped, the device's TX
            flits are not built by the core, so they leave with a bad CRC or a broken frame lane. The
            partner drops them and, at its CRC or framing limit, restarts training, which completes
            once the core runs again. A core clock that runs again without a reset makes the device
            restart training itself, however short the stop, and the partner sees a link reset.
==========  ======================================================================================

The clock-loss sequence is a link reset started by the device. It is reported in a status register, a counter
and the trace.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of 4. Those at 0x0000 to 0x0FFF sit in the host
port on ``eth_clk`` and answer even while the core is held in reset or has lost its clock. Those at 0x1000 and
above sit in the core on ``core_clk``. A core register access that has no answer within 10 µs returns the
timeout status. Reserved bits read as zero. Access types are RO (read only), RW, W1P (write 1 to pulse, reads
zero), W1C (write 1 to clear) and CNT (a counter, saturating at 0xFFFFFFFF, cleared by writing any value).

=======  =============================  ======  ===========  =====  ==============================================
Address  Name                           Access  Reset        Clock  Contents
=======  =============================  ======  ===========  =====  ==============================================
0x0000   ``ID``                         RO      0x43584C33   eth    design identifier
0x0004   ``VERSION``                    RO      0x00010000   eth    interface version 1.0
0x0008   ``CONTROL``                    W1P     0            eth    bit 0 core reset, bit 1 link retrain,
                                                                    bit 2 SDRAM reset
0x000C   ``CLOCK_STATUS``               RO/W1C  0            eth    bit 0 link PLL locked, bit 1 core on the
                                                                    local clock, bit 2 link active, bit 3 core
                                                                    in reset, bit 8 clock loss seen (W1C)
0x0010   ``CLOCK_LOSS_COUNT``           CNT     0            eth    clock losses
0x0014   ``REGISTER_TIMEOUTS``          CNT     0            eth    core register accesses that timed out
0x1000   ``CORE_STATUS``                RO      0            core   bit 0 directory sweep done, bit 1 link
                                                                    active, bit 2 SDRAM ready
0x1004   ``LATENCY_NDR``                RW      4            core   [9:0] NDR latency in TX slots, the whole
                                                                    written word clamped (see Latency)
0x1008   ``LATENCY_DRS``                RW      8            core   [9:0] DRS latency in TX slots, the whole
                                                                    written word clamped (see Latency)
0x100C   ``LATENCY_FLOOR``              RO      0x00080004   core   [9:0] NDR floor, [25:16] DRS floor
0x1010   ``ORDER_STATUS``               W1C     0            core   bit 0 tag reused, bit 1 request reached a
                                                                    snooped line unparked, bit 2 snoop before
                                                                    its line's response
0x1020   ``CRC_ERRORS``                 CNT     0            core   received flits with a bad CRC
0x1024   ``REPLAYS_SENT``               CNT     0            core   replays the device started
0x1028   ``REPLAYS_REQUESTED``          CNT     0            core   replays the device requested
0x102C   ``MALFORMED_SLOTS``            CNT     0            core   malformed slots received
0x1030   ``LATE_RESPONSES``             CNT     0            core   responses that left after their slot
0x1034   ``TAG_REUSE``                  CNT     0            core   ordering checker, bit 0 events
0x1038   ``UNPARKED_SNOOPED``           CNT     0            core   ordering checker, bit 1 events
0x103C   ``EARLY_SNOOP``                CNT     0            core   ordering checker, bit 2 events
0x1040   ``SDRAM_CORRECTED``            CNT     0            core   corrected SDRAM words
0x1044   ``SDRAM_UNCORRECTABLE``        CNT     0            core   uncorrectable SDRAM words read
0x1048   ``DIRECTORY_CORRECTED``        CNT     0            core   corrected directory entries
0x104C   ``DIRECTORY_UNCORRECTABLE``    CNT     0            core   uncorrectable directory entries
0x1050   ``OUT_OF_RANGE``               CNT     0            core   accesses beyond the device memory
0x1054   ``DROPPED_ON_RESET``           CNT     0            core   messages dropped by a link or core reset:
                                                                    those in the Req and RwD queues, the
                                                                    requests holding a tracker entry whose
                                                                    response the packer has not taken, and the
                                                                    responses the packer took but did not send
                                                                    (snoops and BIRsp are not counted)
0x1058   ``POISONED_ON_RESET``          CNT     0            core   reads poisoned by an SDRAM reset, and reads
                                                                    that the drain of a core reset returns
                                                                    poisoned although their MemData are dropped
0x105C   ``UNEXPECTED_BIRSP``           CNT     0            core   BIRsp matching no snoop
0x1060   ``TRACE_LOST``                 CNT     0            core   trace events that the filter kept but that
                                                                    could not be stored
0x1100   ``TRACE_CONTROL``              RW      0            core   bit 0 arm, bit 1 stop, bit 2 clear
0x1104   ``TRACE_STATUS``               RO      0            core   bit 0 armed, bit 1 triggered, bit 2 stopped
0x1108   ``TRACE_FILTER``               RW      0xFFFFFFFF   core   bit ``e`` stores events of type ``e``
0x110C   ``TRACE_TRIGGER_CODE``         RW      0            core   [5:0] code, [13:8] event, [31] enable
0x1110   ``TRACE_TRIGGER_LINE``         RW      0            core   [30:0] line address to match
0x1114   ``TRACE_TRIGGER_MASK``         RW      0            core   [30:0] line bits that must match
0x1118   ``TRACE_POST_COUNT``           RW      4096         core   entries stored after the trigger entry
                                                                    (event 16), the matching event's own entry
                                                                    among them
0x111C   ``TRACE_WRITE_POINTER``        RO      0            core   [12:0] next entry to be written
=======  =============================  ======  ===========  =====  ==============================================

Any other address reads zero and returns the bad-address status. The W1P bits of ``CONTROL`` start a reset of
the named domain as described in the specification.

Trace entries
-------------

A trace entry is 72 bits.

=========  ===============  ==============================================================
Bits       Field            Meaning
=========  ===============  ==============================================================
[31:0]     ``time``         core cycle counter, wrapping
[37:32]    ``event``        event type, below
[43:38]    ``code``         message code, zero for events without a message
[55:44]    ``tag``          bits [11:0] of the tag
[71:56]    ``line``         bits [15:0] of the line address
=========  ===============  ==============================================================

=====  =========================================================
Event  Meaning
=====  =========================================================
1      message received from the link
2      response or snoop sent to the link
3      request parked in a conflict queue
4      BIRsp matched its snoop
5      host tag reused
6      request reached a snooped line unparked
7      snoop sent before its line's response
8      flit with a bad CRC
9      replay started or requested
10     response late
11     link reset
12     clock loss
13     core reset
14     SDRAM uncorrectable word
15     directory uncorrectable entry
16     trigger
=====  =========================================================

Events of one type are stored in the order they happened and each carries the cycle in which it happened, but
events of different types can be stored out of time order by up to a few hundred cycles. An event that the filter
keeps is stored unless the trace cannot keep up, and then it is counted in ``TRACE_LOST``. Events still waiting
when the capture stops, ends or is cleared are neither stored nor counted. The trigger fires on the first matching
event to be stored, which is the earliest match only among events of one type. A power-on reset of the core
clears the trace.

Reliable UDP
------------

The host port answers ARP for its address and carries a reliable transport over UDP, in the CPU-less scheme that
"Timing and Slow Control Backend for CMS Drift Tube On-Board Electronics" (section V) describes, where UDP packets
map onto a register bus and a stream. The device's MAC address is 02:00:00:43:58:4C, its IPv4 address is
192.168.10.2 and it listens on UDP port 8200. Frames are Ethernet II with IPv4 (no options) and UDP with a
zero checksum.

Transport header
~~~~~~~~~~~~~~~~

Every UDP payload starts with a 12-byte header, multi-byte fields in network byte order.

========  ============  ==============================================================
Bytes     Field         Meaning
========  ============  ==============================================================
0         ``version``   1
1         ``flags``     bit 0 SYN, bit 1 ACK, bit 2 RST, bit 3 DATA
2         ``channel``   0 register, 1 trace stream
3         reserved      zero
4 to 5    ``seq``       sequence number of this DATA packet
6 to 7    ``ack``       with ACK set, the last sequence number received in order
8 to 9    ``length``    payload bytes after the header
10 to 11  reserved      zero
========  ============  ==============================================================

The host opens a connection with SYN, giving its first sequence number. The device answers SYN and ACK with its
own, and its ``ack`` is the number of the host's SYN. SYN and SYN-ACK each take one sequence number, so each side's
first DATA packet carries its SYN's number plus one. Each direction then numbers its DATA packets by one, per
connection, for both channels together. A receiver accepts only the next packet in order, drops others, and
acknowledges cumulatively, in a packet of its own or on a DATA packet. A sender has at most eight unacknowledged
DATA packets and resends all of them, oldest first, when the oldest has waited 1 ms without an acknowledgement. RST
closes the connection. A payload is at most 1,024 bytes.

Register channel
~~~~~~~~~~~~~~~~

A register request payload is a sequence of transactions, each with an 8-byte header.

=======  ===========  ==============================================================
Bytes    Field        Meaning
=======  ===========  ==============================================================
0        ``op``       1 read, 2 write
1        ``count``    number of 32-bit words minus one, at consecutive addresses
2        ``status``   zero in a request
3        reserved     zero
4 to 7   ``address``  byte address of the first word
=======  ===========  ==============================================================

A write is followed by its ``count + 1`` data words. The reply repeats each transaction header with ``op``
having bit 7 set and ``status`` set (0 done, 1 timeout, 2 bad address), followed for a read by its data words.
Words travel in network byte order. Transactions are carried out in order, and one that fails stops the words
after it in that transaction but not later transactions. The reply to a read that fails part-way still carries all
``count + 1`` words, zero from the failing word on. A request whose reply would exceed 1,024 bytes (a read of more
than 254 words) is not allowed. The device carries out and answers only the transactions before the one whose reply
would not fit.

Trace stream
~~~~~~~~~~~~

The device sends trace data on channel 1. Each payload starts with the 32-bit index of its first entry, followed
by up to 113 entries of 9 bytes each, in network byte order (bits [71:64] first).

Indices start at 0 after power-on, and the entry with index ``i`` is held at trace memory address ``i mod 8,192``.
A clear rounds the index of the next entry up to a multiple of 8,192, so a new capture never reuses an index of an
older one. A clear before any entry has been written leaves the index at 0.

A new connection starts at the oldest entry held since the last clear, or 7,424 entries behind the newest if more
are held, so a new host can read the whole capture again, for example while the core is hung. Each payload's
index continues from the last one on the same connection, and over a new connection indices already sent on an
older one are sent again.

SDRAM line format
-----------------

The SDRAM is not visible to the host, but the testbench checks the controller's memory image, so its layout is
fixed here. A line address ``a`` below 917,504 selects SDRAM bank ``a mod 4``. With ``r = a div 4``, it occupies
slot ``r mod 28`` of row ``r div 28``, at columns ``18 (r mod 28)`` to ``18 (r mod 28) + 17``. Column ``2k``
holds bytes ``8k`` to ``8k+3`` of the line and column ``2k+1`` holds bytes ``8k+4`` to ``8k+7`` (k from 0 to 7),
with the lowest-addressed byte in DQ[7:0]. Column 16 holds check bytes 0 to 3 and column 17 check bytes 4 to 7,
check byte ``k`` in DQ[``8(k mod 4)+7``:``8(k mod 4)``]. Check byte ``k`` protects 64-bit word ``k`` of the line
(bytes ``8k`` to ``8k+7``, byte ``8k`` being bits [7:0]).

The controller does not clear the SDRAM at power-up, so a line never written since then reads back undefined and
may be poisoned. An all-zero line with zero check bytes is a valid codeword, so the testbench's SDRAM model starts
all zero and the reference model reads unwritten lines as zero.

Error-correcting codes
----------------------

SDRAM words use a (72,64) single-error-correcting, double-error-detecting code with odd-weight columns. Data bit
``i`` has as its column the ``i``-th 8-bit vector of weight 3 in increasing numeric order for ``i`` below 56, and
the ``(i-56)``-th 8-bit vector of weight 5 in increasing order for ``i`` from 56 to 63. Check bit ``j`` has the
column ``1 << j``. The stored check byte is the XOR of the columns of the set data bits. On a read the syndrome is
the stored check byte XOR the check byte recomputed from the data read. A zero syndrome is a good word. A syndrome
equal to a data bit's column flips that bit and counts as corrected. A syndrome of weight 1 is a check-bit error,
the data are good and it counts as corrected. Any other syndrome is uncorrectable.

A word that is read back uncorrectable during a partial write and is not overwritten in all eight of its bytes is
written back with its check byte inverted (the XOR of the recomputed check byte and 0xFF). Its syndrome is then
0xFF, which has even weight and always decodes as uncorrectable, so later reads return poison until a write
covers the whole word. A line read with any uncorrectable word returns MemData with ``poison`` set.

Directory entries use a (36,29) code built the same way: data bit ``i`` has the ``i``-th 7-bit vector of weight 3
in increasing order (``i`` below 29) and check bit ``j`` the column ``1 << j``. The 29-bit payload holds the tag in
[15:0], the state in [17:16], the pending flag in [18], the scheduler entry of the line's last response in
[27:19] and its generation bit in [28]. An entry read uncorrectable is counted and traced,
then treated as invalid. The host may still cache the line it held, so coherence for that line is lost, and the
firmware learns of it from ``DIRECTORY_UNCORRECTABLE`` and the trace.

Every message that reaches a bank reads its entry and writes it back: a request, a replay of a parked request, a
write, a BIConflict, and a BIRsp whether or not it matches a snoop. An entry with a single-bit error is written
back corrected, and an uncorrectable one as invalid, so each error is counted once, in ``DIRECTORY_CORRECTED`` or
``DIRECTORY_UNCORRECTABLE``, by the first message that reads it. Nothing else reads the directory. There is no
scrubbing, and a link reset re-sends the outstanding snoops from the banks' in-flight tables, so an entry that no
message reaches keeps its error and is not counted.
