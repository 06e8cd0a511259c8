==================
Lulua-D2D: the plan
==================

Lulua-D2D is the link layer of one die-to-die port of the compute chiplet.
It takes 480-byte flits from the on-die fabric, protects each one with a
CRC-32 and a Reed-Solomon code, and sends it over four 16-lane PHY modules.
On receive it deskews the lanes, corrects and checks each codeword, and gives
good flits to the fabric in order.
Whatever the far end refuses is replayed from a buffer of 64 flits.
The chiplet has two such bridges, and this document specifies one of them.

The design is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one top level,
``lulua_d2d``, that holds four placements (``u_fec0`` to ``u_fec3``) of one
hardened partition, ``lulua_fec``.
Ports and registers are specified in the Lulua-D2D interface document.
This document is the specification of everything behind them.

.. contents::
   :local:
   :depth: 1

Data flow
=========

A flit is four fabric beats of 960 bits, sent in consecutive cycles.
Bytes 0 to 3 of beat 0 (bits 31:0) are the link header.
The fabric leaves them zero, the bridge fills them in on transmit and
returns them as zero on receive.
Byte *j* of a beat is bits 8j+7 to 8j.

Every beat is cut into four 240-bit slices.
Slice *m* is bits 240m+239 to 240m of the beat and goes to partition *m*,
so each partition receives 120 bytes in the four cycles of a flit slot.
The four partitions run in lockstep on common slot boundaries, so one slot
of four core cycles carries exactly one flit in each direction.

Transmit
--------

Partition *m* appends a CRC-32 to its 120 bytes and four RS(128,124) parity
bytes, and sends the 128-byte codeword in the four cycles of the slot,
16 bits on each of its 16 lanes a cycle.
Every flit sent in the data phase is either a data flit, taken from the
fabric or replayed, or an idle flit, which the bridge makes when it has
nothing else to send.
Idle flits carry acknowledgements only.
They are neither stored nor sequenced, and their payload is zero.

Receive
-------

Each lane is written into a deskew FIFO on its module's receive clock and
read on the core clock.
The lanes of a module are aligned on a marker during link training, and the
four modules are aligned to each other by a common read start that the top
gives all four partitions.
Each partition then computes the syndromes, solves the error locator,
searches for and corrects the errors, and checks the CRC of the corrected
block.
It holds the codeword until that status is final, and sends the status with
the first of the four 240-bit slices.
The top joins the four slices of each beat, refuses a flit that any module
flags before any beat of it reaches the fabric, checks the sequence number,
and passes good, in-order flits to the fabric.

Codeword
========

Byte order
----------

Codeword byte *b* (0 to 127) is:

=============  ==========================================================
Bytes          Content
=============  ==========================================================
0 to 119       the partition's slice bytes; beat *k* (0 to 3) gives bytes
               30k to 30k+29, byte 30k+j from bits 8j+7:8j of the slice
120 to 123     CRC-32, most significant byte first (byte 120 = crc[31:24])
124 to 127     RS parity, byte 124 the coefficient of x^3
=============  ==========================================================

CRC
---

The CRC is CRC-32 with the polynomial 0x04C11DB7, not reflected.
Bytes 0 to 119 are fed in order, each most significant bit first.
The register starts at 0xFFFFFFFF XOR the 8-bit slot number in its low
byte, and the result is not inverted.
The slot number is that of the transmitting end's slot counter (see Link
training), so a slip of one module by whole slots fails the CRC of every
codeword instead of joining slices of different flits.

Reed-Solomon code
-----------------

The field is GF(2^8) with the polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D)
and the primitive element alpha = 0x02.
Byte *b* is the coefficient of x^(127-b), so byte 0 is sent first and is the
highest-order coefficient.
The generator is g(x) = (x + alpha^0)(x + alpha^1)(x + alpha^2)(x + alpha^3),
and the parity is the remainder of m(x) x^4 divided by g(x), where m(x) is
formed from bytes 0 to 123.
The syndromes are S_j = c(alpha^j) for j = 0 to 3.
An error at byte *b* has the locator alpha^(127-b).
The code corrects any two byte errors.
With three or more it reports the codeword uncorrectable where the
locator's degree disagrees with the number of roots found, and the CRC
flags most of the rest.

Lane interleave
---------------

Cycle *c* (0 to 3) of a slot carries bytes 32c to 32c+31.
Lane *l* (0 to 15) is bits 16l+15 to 16l of the PHY bus and carries byte
32c+l in bits 16l+7:16l and byte 32c+16+l in bits 16l+15:16l+8.
Byte *b* therefore travels on lane b mod 16.
An error confined to one lane's 16-bit word of one cycle touches two bytes,
and so does any burst of up to 9 bits along one lane, which the code
corrects.
A burst of 10 to 16 bits can touch three bytes and is then detected, not
corrected.

Status
------

A partition's status of a codeword has three parts: the number of bytes
corrected (0, 1 or 2), uncorrectable, and CRC error.
CRC error is set when the CRC of the corrected bytes 0 to 119, seeded with
the expected slot number, differs from the corrected bytes 120 to 123.
A codeword is good when neither flag is set.
A flit is good when all four of its codewords are good.

Link header
===========

======  ===========  ========================================================
Bits    Field        Meaning
======  ===========  ========================================================
1:0     kind         0 idle, 1 data; 2 and 3 are never sent and make the
                     flit bad
2       nak          1: ``ack_seq`` names the flit to replay from
3       hold         in a NAK: it asks for a replay after a refusal for lack of
                     fabric credit; otherwise: the receiver is waiting for
                     fabric credit
7:4     reserved     zero
15:8    seq          sequence number of a data flit, zero in an idle flit
23:16   ack_seq      the sequence number that the receiver expects next;
                     every lower one (modulo 256, within 64) is acknowledged
31:24   reserved     zero
======  ===========  ========================================================

Sequence numbers are 8 bits wide and wrap.
At most 64 flits are unacknowledged, so a number *n* is ahead of the
expected number *E* when (n - E) mod 256 is below 128, and behind it
(a duplicate) otherwise.

Replay and acknowledgement
==========================

Receiver
--------

The receiver keeps the expected sequence number *E* and one of three gap
states.

=============  =========================================================
State          Meaning
=============  =========================================================
``open``       no flit is missing
``nak_sent``   one NAK has been sent for *E*; nothing more is asked for
``credit``     flit *E* was refused for lack of fabric credit and the
               NAK for it waits until credit for a whole flit is there
=============  =========================================================

Each received flit is handled as follows, in one place, in slot order.

* A bad flit (any module's codeword bad, or a header whose kind is 2 or 3)
  is dropped, and its header is not read. In ``open`` it sends one NAK for
  *E* and moves to ``nak_sent``.
* A good idle flit is dropped after its header is read.
* A good data flit with seq = *E* is delivered if the fabric receive credit
  holds a whole flit at its first beat. *E* then advances and the state
  returns to ``open``. Without credit the flit is dropped and the state
  becomes ``credit``.
* A good data flit ahead of *E* is dropped. In ``open`` it sends one NAK for
  *E* and moves to ``nak_sent``; in the other states it is dropped silently.
* A good data flit behind *E* is a duplicate and is dropped. The next
  header acknowledges it again.

In ``credit`` every header sent carries hold = 1.
When the fabric's credit covers a whole flit again, one NAK with hold = 1
is sent and the state becomes ``nak_sent``.
Every header sent carries ack_seq = *E*.
The NAK goes out in the header of the next flit sent, data or idle, and
only in that one.

Sender
------

The sender keeps the next new sequence number *N*, the oldest
unacknowledged number *A* and the replay pointer.
The buffer holds flits *A* to *N*-1, and a new flit is taken from the fabric
only while N - A < 64.

* An ack_seq from a good flit's header moves *A* forward to it when it lies
  between *A* and *N*. It resets the replay timer and the rewind count.
* A NAK for *n* is first taken as an acknowledgement of everything before
  *n*. The sender then rewinds to *n* (go-back-N): the following slots
  resend *n*, *n*+1 and so on before any new flit. A NAK for the number that
  a running replay started from is ignored. A NAK with hold = 0 counts one
  rewind; with hold = 1 it counts none.
* The replay timer counts cycles while *A* differs from *N* and the last
  received header had hold = 0. When it reaches ``REPLAY.timer`` it rewinds
  to *A*, counts one rewind and restarts.
* The rewind count is the number of counted rewinds since *A* last moved.
  When it exceeds ``REPLAY.limit`` the link retrains, keeping its replay
  state.

Acknowledgement fields are written into the header as the flit leaves the
replay buffer, so a replayed flit carries current ones.

What the model checks found
---------------------------

The replay rules were model-checked before the RTL was written; the models
and what they leave out are described under Verification.

Transmit slot schedule
======================

The replay SRAMs are written one beat in every cycle at full rate, so they
have no spare cycle for reads.
Both kinds of access use one fixed window: the SRAMs serve transmit slot *S*
in cycles S-3 to S, writing the new flit or reading the replayed one, and
the choice for slot *S* is made in cycle S-4.
The choice is, in order of priority: a training codeword while the link
trains; a replayed flit while a replay runs; a new flit when the transmit
buffer holds a whole flit and the window has room; an idle flit.
A new flit passes the SRAM stage on its way to the partitions, so new and
replayed flits have the same latency.
A flit held back by a replay stays in the fabric transmit buffer.

Fabric transmit buffer
----------------------

The transmit buffer holds two flits.
After a core reset the bridge returns two credits, one a cycle, and then
returns one credit for each flit that leaves the buffer, in the cycle after
the slot choice that takes it.
A fabric that sends the first beat of a flit within 4 cycles of the credit
pulse keeps the bridge at full rate.
This is the fabric's credit-to-beat delay that the bridge supports, and the
sustained testbench run uses it.

Fabric receive credit
---------------------

The fabric gives credit in flits (``fab_rx_credit``).
The bridge delivers a flit only with credit for all of it at its first
beat, and uses one credit a flit.
To keep full rate the fabric must hold at least two flits of credit and
return each within 4 cycles of the flit's last beat.

Link training
=============

Training codeword
-----------------

While the link trains, every enabled lane sends training codewords.
In the four words of a training codeword each lane sends:

======  ===============================================
Word    Content
======  ===============================================
0       marker 0xB38F
1       {8'h00, slot}
2       {13'd0, data_next, kept, locked}
3       {8'h00, ~slot}
======  ===============================================

Bit 15 of words 1 to 3 is always zero, so only word 0 can match the marker.
``slot`` is the sender's 8-bit transmit slot counter, which advances every
slot from the release of the core reset.
``locked`` says that the sender's receive side has aligned every module and
started reading.
``kept`` says that the sender still holds its replay state, which is false
from a core reset until the next data phase starts.
``data_next`` says that the next slot from this sender is in the data phase.
A disabled lane sends zeros.

Lane alignment
--------------

Each partition reads its FIFOs during training and looks for the marker on
every enabled lane.
A lane is found when two training codewords in a row show the marker and
consistent slot numbers.
From the address at which each lane wrote the marker of a known slot, the
partition sets a read offset for each SRAM and a word delay of 0 to 3 for
each lane within it.
The module is locked when every enabled lane is found and the lanes that
share an SRAM lie within 3 words of each other.

Module alignment
----------------

Each locked partition reports the newest slot that every one of its lanes
has written, as seen through the write-pointer synchronizer.
When all four partitions are locked, the top picks the oldest of the four
reported slots and starts the read side of all sixteen FIFOs in one cycle
at that slot.
The start waits a further 0 to 3 cycles so that decoded headers reach the
top at the phase of the transmit slot schedule that the NAK-to-replay bound
needs.
From then on each partition reads one word a cycle at every lane, and every
codeword it decodes belongs to the same slot in all four modules.

Link states
-----------

==============  ===========================================================
State           Behaviour
==============  ===========================================================
``train``       training codewords sent with locked = 0; the partitions
                search for the marker
``aligned``     read started; training codewords sent with locked = 1
``data_next``   one training codeword sent with data_next = 1
``data``        data and idle flits sent
==============  ===========================================================

The transmit side enters ``data_next`` when its own receive side is
aligned and the partner's training words report locked = 1.
The receive side treats the slot after a training codeword with
data_next = 1 as the first of the data phase.
``fab_link_up`` is high while both sides are in the data phase.
The link returns to ``train`` when a module loses lock, a lane is disabled,
the rewind count passes the replay limit, a training codeword arrives in
the data phase, or software writes ``CTRL.retrain``.
The data phase needs all 64 lanes enabled and locked.
With any lane disabled the link stays in ``train``, ``fab_link_up`` is low,
and ``STATUS.lanes_disabled`` gives the cause.

A partition that sees ``LOCK.loss_limit`` bad codewords in a row declares
loss of lock.

When the partner's training words say kept = 0, the partner has lost its
replay state.
This end then clears its replay buffer, restarts both its sequence numbers
at zero and counts a loss of state.
Flits that were not yet acknowledged are lost.
With kept = 1 on both sides the link resumes where it stopped: the sender
rewinds to *A*, and the receiver still expects *E*.

Clocks and modes
================

=============  ==============================  ========  ========  ===============================================
SDC clock      Source                          ``func``  ``shift`` Reaches
=============  ==============================  ========  ========  ===============================================
``core_clk``   port ``core_clk``               1.0 ns    10 ns     all core flops of both levels, every SRAM
                                                                   ``clk`` and ``rclk`` pin
``axi_clk``    core_clk / 2, output of the     2.0 ns    (core     AXI4-Lite slave and its registers
               clock gate in ``d2d_clkrst``              clock)
``rx_clk0-3``  port ``phy<m>_rx_clk``          1.0 ns    (core     capture flops and the four SRAM ``wclk`` pins
               (``rx_clk`` at the partition)             clock)    of partition *m*
=============  ==============================  ========  ========  ===============================================

The receive clocks share the core clock's reference frequency but have an
unknown phase, so every path between a receive clock and the core clock is
a crossing.
The write pointers cross as Gray codes through two-flop synchronizers, and
the receive reset state crosses through a two-flop synchronizer.
The AXI clock is synchronous to the core clock, and paths between them are
timed without synchronizers.
Its phase reaches the boundary as ``axi_clk_phase``.

In ``shift`` mode ``test_mode`` and ``scan_en`` are 1 and ``core_clk`` runs
at 100 MHz.
The AXI clock gate is held open, and each partition's test clock mux gives
its receive domain the core clock, so every chain shifts on one clock.
Every register is scanned and every clock gate has a test enable.
Registers use synchronous resets because the kit's scan flop has no reset.
The reset synchronizers are the only asynchronous-reset registers.
``test_mode`` holds each synchronizer's output released, so shifting never
resets a domain, and no chain ends on a synchronizer's first stage.

Resets
======

Each reset is asserted asynchronously at a ``reset_sync`` of its domain,
whose output is released synchronously.
That output is registered twice more by ordinary flops of the domain, and
only the second of them drives the domain's synchronous resets, so the
reset is also asserted on a clock edge and is timed.

==================  ============  ===========  ================================================
Reset               Domain        Minimum      Reset alone
==================  ============  ===========  ================================================
``core_rst_n``      core          16 core      the link drops to ``train``; sequence numbers
                                  cycles       and the replay buffer are cleared; no fabric beat
                                               is taken and no credit is returned;
                                               ``fab_link_up`` falls; the AXI slave holds its
                                               ready outputs low and ends an access that it
                                               already accepted with SLVERR
``axi_rst_n``       AXI           16 core      the AXI channels go idle and accepted accesses are
                                  cycles       dropped; the registers that drive the link and the
                                               error counters keep their values, so the link runs
                                               on unchanged
``phy<m>_rx_rst_n`` receive *m*   16 cycles    FIFO write side of partition *m* cleared; the core
                                  of rx_clk    side sees the module unlocked and the link retrains
                                               keeping its replay state
==================  ============  ===========  ================================================

The AXI clock divider is not reset by ``core_rst_n``, so ``axi_clk`` runs
through a core reset.
``axi_rst_n`` does not stop it either: the divider's phase is set by one
core-clock pulse at the start of the AXI reset, and it keeps running, so the
AXI flops see clock edges throughout their synchronous reset.
The minimum lengths cover the asynchronous synchronizer, the two timed
stages, and the longest handshake that each reset must clear.

Floorplan
=========

The sizes below are those of the first estimate in the plan, and are
replaced by the figures of the trial synthesis as they come.
The die is about twice as wide as tall.
The four partitions sit in a row on the south edge with the same
orientation, each over its PHY module and with its lanes in the PHY's order,
and with channels of at most 12 um between them.
The top logic and the eight replay SRAMs sit in a north strip.
A 40 x 40 um keep-out for the power TSVs is centred over the channel between
partitions 0 and 1, with its south edge on the partition row's north side,
closed to cells and to M1 to M7.
Every partition keeps its north pins out of the 20 um at each end of its
north edge, since all four placements share one abstract.
Partitions route on M1 to M6 and the top on M1 to M7; M8 and M9 carry power.

Verification
============

The specification and a reference model come first.
The link protocol's replay rules are model-checked in Murphi.
The top-level testbench is self-checking and was written from this
specification, not from the RTL.
Its partner is a behavioural link end with a channel model in each
direction, and a loopback run is kept as well.
