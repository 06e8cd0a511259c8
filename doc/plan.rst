===================
Lulua-D2D: the plan
===================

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
The decoder reports a codeword uncorrectable when the length of the
Berlekamp-Massey register exceeds 2, or differs from the number of roots
that the search finds among the 128 positions.
The length is used rather than the degree of the locator, since the degree
can fall below the length (for example S = (0, a, 0, a + a^2) gives a
constant locator), and such a codeword would otherwise pass as having no
error.
With three or more errors the CRC flags most of what the code misses.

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

The receiver handles one received slot at a time, in slot order.
Its decision for a flit, and the resulting *E*, gap state and NAK request,
are in force before the next slot is handled.

A flit is bad when any of the four partitions flags its codeword, or when
its kind is 2 or 3.
A bad flit is never delivered and its header is not read, whichever
codeword was flagged.

===============  ======================  ==============  ==============
Flit             ``open``                ``nak_sent``    ``credit``
===============  ======================  ==============  ==============
bad              NAK request,            dropped         dropped
                 to ``nak_sent``
good idle        header read             header read     header read
*E*, credit      delivered, *E* + 1,     as in ``open``  as in ``open``
                 to ``open``
*E*, no credit   dropped, to ``credit``  dropped, to     dropped
                                         ``credit``
ahead of *E*     dropped, NAK            dropped         dropped
                 request, to
                 ``nak_sent``
behind *E*       dropped                 dropped         dropped
===============  ======================  ==============  ==============

*E* changes only on a delivery.
A flit refused for lack of credit leaves *E* where it was.
A delivery or a refusal cancels a NAK request that has not yet been sent.

In ``credit``, once the fabric receive credit covers a whole flit, a NAK
request with hold = 1 is made and the state becomes ``nak_sent``.
If flit *E* arrives with credit before that request is made, it is
delivered and no NAK is sent.

A NAK request is carried by the header of the next flit that leaves,
data or idle, and by that header only.
The ack_seq of that header, and so the number the NAK names, is *E* in the
cycle the header is built.
A header without a NAK carries hold = 1 while the gap state is ``credit``,
and hold = 0 in ``open`` and ``nak_sent``.
Note that after the NAK with hold = 1 the state is ``nak_sent``, so the
headers after it carry hold = 0 again.

Training codewords carry no header, so nothing is sent or read as a header
while the link trains.
A NAK request still waiting when the link leaves the data phase is dropped.
At the first data slot after a training with kept = 1, *E* is kept, the
gap state is ``open`` and no NAK request is waiting.

Sender
------

=====================  =========================================================
State                  Meaning
=====================  =========================================================
*A*                    oldest unacknowledged number
*N*                    next new number
*R*                    replay pointer (a replay runs while *R* differs from *N*)
replay start           the number the running replay started from
started by NAK         1 when the running replay was started by a NAK
rewind count           counted rewinds since *A* last moved
hold view              hold of the last good header, taken as 0 in a NAK
replay timer           core cycles, compared with ``REPLAY.timer``
=====================  =========================================================

While a replay runs, every data slot sends flit *R* and advances *R*.
New flits are taken from the transmit buffer only while no replay runs and
N - A is below 64.

The header of every good received flit is used in this order:

#. An ack_seq outside the window (behind *A* or beyond *N*) cannot occur on
   a working link. The whole header is then ignored, NAK included. The
   testbench's far end checks every header it receives against its own
   window.
#. An ack_seq ahead of *A* moves *A* to it and frees the entries before
   it. It clears the rewind count and the replay timer. If *R* is now
   behind *A*, *R* is set to *A*, so freed entries are never read.
#. The hold view is set to the header's hold when nak = 0, and to 0 when
   nak = 1.
#. With nak = 1 the header names *n* = ack_seq, which after step 2 equals
   *A*:

   * If *n* = *N* nothing is replayed and no rewind is counted. This
     follows a bad idle flit at the partner.
   * A NAK with hold = 0 for the replay start, while a replay started by a
     NAK runs, is ignored.
   * Otherwise the sender rewinds to *n*: *R* = *n*, replay start = *n*,
     started by NAK = 1, and the replay timer is cleared. A NAK with
     hold = 0 counts one rewind, one with hold = 1 counts none.

A NAK with hold = 1 is never ignored, because the partner sends it only
after it refused flit *n* for credit, which may have been the replayed
copy.
A NAK that arrives while a replay runs from another number, or while a
replay started by the timer or by the resume after training runs, rewinds
again.

The replay timer counts core cycles while the link is in the data phase,
*A* differs from *N*, no replay runs and the hold view is 0.
It is cleared when *A* moves, at every rewind, in every cycle in which the
hold view is 1, and during training.
When it reaches or passes ``REPLAY.timer`` the sender rewinds to *A*
(replay start = *A*, started by NAK = 0), counts one rewind and clears the
timer.
``REPLAY.timer`` must exceed the longest time from sending a flit to
receiving the header that answers it, or the timer fires on a healthy
link.

The rewind count is cleared when *A* moves and at the end of training.
When a counted rewind would make it exceed ``REPLAY.limit``, the link
retrains instead of replaying.
With the reset value of 8 the ninth counted rewind without progress
retrains.

After a training with kept = 1 on both sides, the sender rewinds to *A*
when the transmit side enters ``data_next`` (started by NAK = 0) without
counting, and starts with a hold view of 0 and a cleared timer and rewind
count.

Acknowledgement fields (nak, hold and ack_seq) are written into the header
of every data and idle flit after the replay buffer, from the receiver's
state in the cycle the header is built (S-1, the slice registers).
The buffer never holds them, so a replayed flit carries current ones.
Kind and seq come with the slot choice.

Timing of a NAK
---------------

The cycles below count from the cycle in which partition 0 presents the
status and header of a received slot.

=====  =============================================================
Cycle  Step
=====  =============================================================
0      partition 0 presents the header
1      the top registers it
2      acknowledgement and NAK compared against the window and
       applied, and used by the slot choice of this cycle
3      SRAM read, first beat of the replayed slot
4      read data registered
5      slice registers, acknowledgement fields inserted
6      the partition registers the first replayed slice
=====  =============================================================

The replay starts at the first slot whose choice cycle is cycle 2 or later.
A NAK registered by the top in the choice cycle itself is therefore used
by the next choice, four cycles later.
Module alignment places cycle 2 on a choice cycle, so the first replayed
slice is registered in the partition 6 cycles after the header was
presented.
At any other phase it is 7 to 9 cycles.
Only a training codeword delays the replay further.

A new flit and a replayed flit are never chosen for the same slot, so the
SRAMs are either written or read in cycles S-3 to S.
A NAK acts only through the slot choice, and nothing starts a read outside
it.

Model check
-----------

The rules above were model-checked in Murphi (``make model``, outside CI) before the
replay and receive units were written.
One model covers the messages between two link ends over a channel that corrupts
flits, another the replay pipeline cycle by cycle, and a third the training
and the loss of replay state.

====================  ========================================  ===========  ========
Run                   Configuration                             States       Time
====================  ========================================  ===========  ========
``link_general``      2 bad flits A to B, 1 lost NAK, one       7,347,516    98 s
                      retrain, timer, fabric credit varies
``link_dr1``          one bad codeword, no timer, credit        8,004        < 1 s
                      always there
``link_stall``        no faults, timer, fabric credit held      3,144        < 1 s
                      back without bound
``pipeline``          all four header phases, one training,     1,207,311    48 s
                      fabric delay 1 to 3 cycles
``states_general``    two core resets, one corrupted            11,726,530   344 s
                      codeword, one retrain, two flits A to B
``states_both``       as ``states_general``, one flit each      20,005,307   552 s
                      way
====================  ========================================  ===========  ========

The link model uses a window of 3 with sequence numbers modulo 12 (the
plan's 64 of 256 scaled down), channels two flits deep, ``REPLAY.limit``
= 1 and one flit of fabric receive credit.
The pipeline model uses a window of 4 with sequence numbers modulo 8, and
acknowledgement numbers of its own receiver modulo 4.
The training model uses a window of 2 with sequence numbers modulo 4.
Each end has its link state, receive data phase, kept and the record of a
loss taken, with its sender and receiver; two ordered channels two
codewords deep carry training codewords (locked, kept, data_next), flits
with their headers, and the zeros of a core reset.
Core resets strike either end at any time, a corrupted codeword is read as
no training codeword or as a bad flit, and a search drops the codewords in
flight.
It checks that no flit is delivered twice between two core resets of its
receiver, that flits arrive in order, that no flit taken after the last
core reset or loss of state of its sender is lost, that a loss of state
follows a partner reset, that an end with kept = 0 has *N* = *E* = 0, that
every header lies in the window, and that both ends can always reach the
data phase with every flit acknowledged.
Its run ``states_search_at_reset`` drops the search hold-off after a core
reset (section Link states) and fails: the reset end reads a data_next
that the partner sent on its old stream, and a flit is lost.

Rules of the plan that had to change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**A NAK with hold = 1 was ignored.**
With the plan's rule (a NAK for the number a running replay started from
is ignored), the run ``link_ignore_any`` fails "counted rewinds never
outnumber faults" in 16 steps with no fault at all.
Flits 0 to 2 are sent, flit 0 is delivered and acknowledged, and the link
retrains.
The resume replay from 1 starts, the partner refuses flit 1 for lack of
credit, and when credit returns it sends the NAK with hold = 1 for 1.
That NAK arrives while the replay from 1 still runs and is ignored, flit 2
is then dropped silently in ``nak_sent``, and only the replay timer
recovers, with a counted rewind.
Without a retrain the same sequence follows one bad codeword when the
replayed copy is refused (18 steps, two counted rewinds for one fault).
The fix is that a NAK with hold = 1 is never ignored, and that only a NAK
with hold = 0 is ignored, and only while a replay started by a NAK for the
same number runs.

**The fabric transmit delay of 4 cycles loses slots.**
Run ``pipeline_fabric_delay`` (the plan's 4 cycles) fails "idle slot while
the fabric keeps up" in 16 cycles.
The choice in cycle *c* takes the flit of entry 0, the credit pulse is in
*c* + 1, and the fabric sends the first beat of the next flit in *c* + 5.
Its last beat is on the port in *c* + 8, the cycle of the choice that needs
it, so that choice finds three beats and sends an idle flit.
With the first beat at most 3 cycles after the pulse the model finds no
idle slot, so the plan's figure must be 3 cycles.

**A transmit buffer entry is refilled while it is read.**
The credit for a flit goes back in the cycle after its choice, but the SRAM
reads the flit's beats from the buffer in cycles S-3 to S.
A fabric that answers the credit in one cycle therefore writes beat 0 of
the next flit into the entry while beats 1 to 3 of the leaving flit are
still to be read.
Run ``pipeline_free_late``, in which an entry is freed only after its last
beat is read, fails "flit sent with no free buffer entry" in 9 cycles.
The fix is to treat the entry as free from the choice and to write beat *k*
of the next flit only after beat *k* of the leaving one was read, which the
timing guarantees.

**The hold bit of a NAK.**
The first run of the link model stopped with the sender's last header
being the NAK with hold = 1, which the plan's timer rule reads as "the
partner waits for credit", so the timer stayed stopped.
On the link the next header clears it one slot later, so this is not a hang
in hardware, but the rule now takes the hold view only from headers without
a NAK.

Properties and their broken rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each switch below is a constant at the top of its model.
The traces are the shortest ones (one thread) and are in the build folder
as ``<run>.log``.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Property
     - Broken rule (switch)
     - Counterexample
   * - one bad codeword gives exactly one rewind
     - NAK for every out-of-order flit (``nak_every``)
     - Flit 0 is bad, flit 1 follows. The partner NAKs 0 for both. The replay of 0 and 1 ends before the second NAK arrives, which rewinds again and retrains (11 steps).
   * - counted rewinds never outnumber faults
     - plan's ignore rule (``ignore_any``)
     - See above (16 steps).
   * - fabric stall never reaches the replay limit
     - timer runs while the partner reports hold (``timer_hold``)
     - The partner refuses flit 1 and sends hold = 1. The timer fires twice while the stall lasts and the link retrains (12 steps).
   * - no deadlock (stuck)
     - hold stays 1 in ``nak_sent`` (``hold_sticky``)
     - After a retrain a bad idle flit makes the partner NAK 1, which the sender takes as an acknowledgement because 1 is not yet sent. Flit 1 is then corrupted, the partner waits in ``nak_sent`` with hold = 1, the timer never runs, and with the window full nothing can happen (19 steps).
   * - every flit is acknowledged (liveness)
     - same, deadlock check off
     - The same state found by the liveness check (5,466,804 states, 85 s).
   * - flit delivered out of order
     - refused flit advances *E* (``skip_refused``)
     - Flit 1 is refused for credit, *E* moves to 2 and flit 2 is delivered (7 steps).
   * - flit delivered twice
     - a flit behind *E* is delivered (``dup_delivered``)
     - Flit 0 is delivered, the link retrains before the acknowledgement leaves, and the resume replay of 0 is delivered again (6 steps).
   * - delivered payload differs
     - only the header codeword's status is used (``one_module``)
     - Flit 0's payload codeword is uncorrectable, the header is good, and the flit is delivered (3 steps).
   * - buffer entry reused before acknowledged
     - window test N - A <= 3 (``window``)
     - A fourth flit is taken while flit 1 is unacknowledged (6 steps).
   * - ack or nak outside the window
     - sender restarts at 0 on a retrain with kept = 1 (``tx_forget``)
     - After the retrain the partner's ack_seq 1 lies outside the sender's empty window (5 steps).
   * - sram read and written in one cycle
     - NAK loads the read address at once, not through the choice (``fast_read``)
     - NAK for 0 compared at phase 1, during the write window of new flit 0 (10 cycles).
   * - replayed flit carries an old acknowledgement
     - acknowledgement fields stored with the flit (``acks_stored``)
     - Flit 0 is written with ack 0, *E* moves to 1, and the replay of 0 leaves with ack 0 (15 cycles).
   * - buffer entry overwritten before acknowledged
     - window test N - A <= 4 (``window``)
     - The fifth flit is chosen with flit 0 unacknowledged (116,239 states).
   * - fabric credit over two
     - a credit also for replayed slots (``credit_replay``)
     - A replay slot returns a credit while one flit is buffered and another arrives, which makes three (13 cycles).
   * - flit sent with no free buffer entry
     - entry freed after its last beat (``free_late``)
     - See above (9 cycles).
   * - nak to replay missed 6 cycles at the planned phase
     - one more register before the compare (``broken_extra_stages = 1``)
     - At the planned phase the compare falls one cycle after the choice and the replay arrives after 10 cycles.
   * - nak to replay took more than 9 cycles
     - two more registers, header at phase 1
     - Replay after 11 cycles.
   * - idle slot while the fabric keeps up
     - fabric delay of 4 cycles (``plan_fabric_delay``)
     - See above.
   * - ack or nak outside the window
     - no search hold-off after a core reset (``plan_search_at_reset``)
     - The partner, still aligned on the reset end's old stream, sends data_next with kept = 1; the reset end locks on it, sets kept = 1 and never shows kept = 0, and the partner's next header lies outside its empty window.
   * - fresh end has sent or delivered a flit
     - data_next without kept = 1 (``wait_kept``)
     - An end with kept = 0 sends a data flit.
   * - loss of state without a partner reset
     - a loss taken at every kept = 0 (``loss_always``)
     - A second kept = 0 read at start-up takes a second loss.
   * - fresh end has sent or delivered a flit
     - kept not set by entering the receive data phase (``kept_late``)
     - An end delivers a flit while its kept is still 0.
   * - both ends reach the data phase (liveness)
     - kept not set by the partner's kept = 0 (``kept_fresh``)
     - Two fresh ends each wait for the other's data_next.
   * - loss of state without a partner reset
     - flags taken from one lane (``one_lane``)
     - One flipped kept bit clears the record of a loss taken, and the next kept = 0 takes a second loss.
   * - flit taken after a reset lost
     - *E* not restarted at a loss (``keep_e``)
     - The partner restarts at 0 while this end still expects its old *E*, and drops the new flit 0 as behind *E*.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The link model carries data in one direction only, from A to B, and B's
headers ride on idle flits.
Bad flits on the return path lose only a NAK: a lost header without a NAK
is repeated by the next slot, so it is modelled as a delay.
Loss of replay state (kept = 0) and the training itself are left to the
training model, and a retrain flushes both channels at once.
The model has no time.
The replay timer fires only when the link is quiet (both channels empty,
the partner has no header to send, no replay runs), which stands for a
``REPLAY.timer`` far longer than the round trip.
For the same reason the scenario with one bad codeword runs without the
timer.
Payload tags equal the sequence number, and only one flit of fabric receive
credit is modelled.

The pipeline model has no protocol partner.
Headers name any number in the window at the planned rate of one per slot,
in order, and the model's own receiver advances *E* at will.
It has no rewind count, replay timer or limit, one SRAM stands for the
eight, one training period is allowed, and payload data is not carried, so
the data check rests on the SRAM addressing and the buffer's beat order.
The header phase is fixed for a run, and all four phases are explored.

The training model has no time, so it checks the hold-off's logic (the
partner has read the reset before the search starts) and not its figure.
Lanes, modules and the pick are one step that may start the read at any
training codeword, and loss of lock, the replay limit, hold and fabric
credit are left out.
It allows at most two core resets, one corrupted codeword and one requested
retrain, and two flits in one direction or one each way.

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
After a core reset the bridge returns two credits, one a cycle.
It then returns a credit only for a slot choice that takes a new flit, in
the cycle after that choice, and never for a replayed, idle or training
slot.
The entry of the flit taken is free from the choice.
Beat *k* of the leaving flit is read in cycle S-3+k, and beat *k* of the
next flit can be written into the entry from cycle S-2+k, so each beat is
read before it is overwritten.
A flit counts as whole for the choice once its first three beats are
stored and its last beat is on ``fab_tx_data``.
A fabric that sends the first beat of a flit at most 4 cycles after the
credit pulse therefore keeps the bridge at full rate, and the sustained
testbench run uses that delay.
The model check showed that a bridge which waited for the last beat to be
stored would need a delay of 3 cycles, so the path from the port into the
slot choice is part of the design and is timed as such.

Fabric receive credit
---------------------

The fabric gives credit in flits (``fab_rx_credit``).
The bridge delivers a flit only with credit for all of it at its first
beat, and uses one credit a flit.
A credit pulse counts in the cycle in which it is on the port.
The delivery of a flit is decided in the cycle before its first beat, so a
pulse counts for a flit whose first beat is at least one cycle later.
To keep full rate the fabric must hold at least two flits of credit and
return each within 4 cycles of the flit's last beat.

Latencies
=========

The latencies below are fixed by the design and hold at every channel
latency.
Cycle 0 is the cycle in which a signal is at the named pin.

======================================================  =========
Path                                                    Cycles
======================================================  =========
``lk_tx_first`` at a partition's pins to word 0 of the  3
codeword on ``phy<m>_tx_data``
``lk_rx_first`` at partition 0's pins to                2
``fab_rx_first`` of the same flit at the top's port
NAK header at partition 0's pins to the first replayed  6
slice at partition 0's pins
``lk_tx_rd_start`` at a partition's pins to the first   14 + 7 + 128 / ``SEARCH_WIDTH``
``lk_rx_first`` at its pins
======================================================  =========

The NAK-to-replay bound of the requirements is counted from the cycle in
which partition 0 presents the header of the flit that carries the NAK to
the cycle in which the partitions register the first slice of the replayed
flit, which is the cycle in which that slice is at their pins.
Two of the eight cycles are kept for register stages on the nets round the
keep-out.
At the ports the bound is measured as the cycle of word 0 of the replayed
codeword on ``phy0_tx_data``, less 3, minus the cycle of ``fab_rx_first``
of the flit that carried the NAK, less 2.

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
``slot`` is the sender's 8-bit transmit slot counter, which is zero in the
first slot after the release of the core reset and advances every slot.
``locked`` says that the sender's receive side has aligned every module and
started reading.
``kept`` says that the sender's replay state is one that the partner has
matched; it is 0 from a core reset until the rule of section Link states
sets it.
``data_next`` says that the next slot from this sender is in the data phase.
A disabled lane sends zeros.

A partition takes a codeword as a training codeword only when every
enabled lane shows the marker in word 0 and the same word 2, and it reports
the flags of word 2 only from such a codeword, so a flag that one lane
damaged is never read.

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
A search, started by the top, by a change of the lane enables or by the
receive reset, uses only words written into the FIFOs after it started, so
codewords that a stream wrote before it stopped are never aligned on.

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
When the four reported slots do not lie within 16 slots of each other, some
partition has locked on an old stream, and the top starts the search of all
four partitions again.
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
aligned, the partner's training words report locked = 1 and its own kept is
1.
The receive side treats the slot after a training codeword with
data_next = 1 as the first of the data phase.
Until then, from the first training codeword after the read start on,
every codeword that it reads must be a training codeword in all four
modules; any other codeword means that the partner's stream was lost or
damaged, and the link returns to ``train``.
Codewords ahead of that first training codeword are passed over, because
the oldest reported slot can be a flit that the partner sent before it fell
back.
So a damaged data_next codeword costs one training and loses nothing.
``fab_link_up`` is high while both sides are in the data phase.
The link returns to ``train`` when a module loses lock, a lane is disabled,
the rewind count passes the replay limit, a training codeword arrives in
the data phase, or software writes ``CTRL.retrain``.
In the data phase a module's codeword counts as training only when it also
fails its decode or its CRC check, which each of the 2,048 training
codewords does (1,779 are uncorrectable, and 269 decode with two byte
errors and fail the CRC), so a flit whose payload looks like the marker is
handled like any other.
On a retrain that this end starts, its receive side stops handling the
partner's slots in the cycle in which the link enters ``train``.
The data phase needs all 64 lanes enabled and locked.
With any lane disabled the link stays in ``train``, ``fab_link_up`` is low,
and ``STATUS.lanes_disabled`` gives the cause.

A training codeword with locked = 0 that arrives while the transmit side
is in ``data_next`` or ``data`` and the receive side is not yet in the data
phase also returns the link to ``train``, since the partner has fallen back
before its own data_next.
A change of the lane enables while the link is in ``train`` restarts the
search and is not counted as a new entry to ``train``.

A partition that sees ``LOCK.loss_limit`` bad codewords in a row of the
data phase declares loss of lock, and a good codeword or a training
codeword ends the run.

When the partner's training words say kept = 0, the partner has lost its
replay state in a core reset.
If the transmit side is in ``aligned``, this end takes the loss: it clears its replay buffer, restarts the sender's *A*, *N* and *R*
and the receiver's *E* at zero, with the gap state ``open`` and no NAK
request waiting, counts a loss of state and sets ``STATUS[10]``.
It takes one partner reset once: further training words with kept = 0
change nothing until it has read a training word with kept = 1.
Flits that were not yet acknowledged when the loss is taken are lost.

After a core reset the first search starts only ``REPLAY.timer`` cycles
after the reset is released.
``REPLAY.timer`` exceeds the round trip, so by then the partner has read
this end's reset and fallen back, and, since a search uses only words
written after it starts, nothing that the partner sent on this end's old
stream is ever read.
An end sets its own kept to 1 when its receive side enters the data phase,
since the partner sent its data_next only after it had read kept = 0 and
taken the loss, or when it reads kept = 0 from the partner, since both ends
are then fresh.
Because the transmit side enters ``data_next`` only with kept = 1, an end
with kept = 0 has sent no flit and delivered none since its core reset, and
the partner's restart at zero matches it.
With kept = 1 on both sides the link resumes where it stopped: the sender
rewinds to *A*, and the receiver still expects *E*.
A flit is lost only across a core reset of either end, and delivered twice
only across a core reset of the end that receives it.

Clocks and modes
================

=============  ==============================  ========  =========  ===============================================
SDC clock      Source                          ``func``  ``shift``  Reaches
=============  ==============================  ========  =========  ===============================================
``core_clk``   port ``core_clk``               1.0 ns    10 ns      all core flops of both levels, every SRAM
                                                                    ``clk`` and ``rclk`` pin
``axi_clk``    core_clk / 2, output of the     2.0 ns    (core      AXI4-Lite slave and its registers
               clock gate in ``d2d_clkrst``              clock)
``rx_clk0-3``  port ``phy<m>_rx_clk``          1.0 ns    (core      capture flops and the four SRAM ``wclk`` pins
               (``rx_clk`` at the partition)             clock)     of partition *m*
=============  ==============================  ========  =========  ===============================================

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
The core domain waits three more edges before its release, so that it
leaves reset on the 8th rising edge of ``core_clk`` after ``core_rst_n``
rises, the edge from which the interface makes the fabric ports live.

===================  ============  ===========  ================================================
Reset                Domain        Minimum      Reset alone
===================  ============  ===========  ================================================
``core_rst_n``       core          16 core      the link drops to ``train``; sequence numbers
                                   cycles       and the replay buffer are cleared; no fabric beat
                                                is taken and no credit is returned;
                                                ``fab_link_up`` falls; the AXI slave holds its
                                                ready outputs low and ends an access that it
                                                already accepted with SLVERR
``axi_rst_n``        AXI           16 core      the AXI channels go idle and accepted accesses are
                                   cycles       dropped; the registers that drive the link and the
                                                error counters keep their values, so the link runs
                                                on unchanged
``phy<m>_rx_rst_n``  receive *m*   16 cycles    FIFO write side of partition *m* cleared; the core
                                   of rx_clk    side sees the module unlocked and the link retrains
                                                keeping its replay state
===================  ============  ===========  ================================================

The AXI clock divider is not reset by ``core_rst_n``, so ``axi_clk`` runs
through a core reset.
``axi_rst_n`` does not stop it either.
The divider's phase is set by one core-clock pulse at each edge of the AXI
reset as seen in the core domain, and it keeps running, so the AXI flops
see clock edges throughout their synchronous reset.
The AXI domain leaves reset only after the pulse at the release, which also
gives the divider a known phase when the reset was low from power-up.
The minimum lengths cover the asynchronous synchronizer, the timed stages,
and the longest handshake that each reset must clear.

Size
====

The requirements estimate about 27,000 cells for the partition, 16,000 for the
top's own logic and 124,000 for the bridge as placed.
The kit's scan flop has an inverted output only, and every register keeps the
polarity of the RTL, so an inverter follows a register wherever the logic needs
its true value.
The counts that compare with the estimates are the registers, clock gates and
logic of synthesis, without these polarity inverters, buffers, tie cells,
macros, scan and the cells that the layout adds.
The figures come from the size report on the netlists of the RTL freeze and the
final layouts of runs F9 and D10.

===========================  ========  ===========  ==========  ============
Level                        Estimate  Synthesized  Comparable  Final layout
===========================  ========  ===========  ==========  ============
``lulua_fec``                27,000    32,159       29,487      40,066
``lulua_d2d``, own logic     16,000    29,141       24,806      51,166
bridge, four partitions      124,000   157,777      142,754     211,430
and the top
===========================  ========  ===========  ==========  ============

The partition's function is within 1 % of the 29,600 cells that its units add
up to.
``fec_correct`` and ``fec_search`` exceed their share by 2,152 and 1,489 cells,
and the transmit checksum, the lane interleave and the syndromes come out 4,613
cells below theirs.
The top is 55 % over, because ``d2d_fab_tx`` holds two flits (12,459 cells
against 4,200) and ``d2d_replay`` holds the 960-bit stage beside the SRAMs
(5,507 against 2,500).
Polarity inverters follow about 30 % of the registers (2,666 in the partition
and 4,328 in the top).
Of the 211,430 cells of the final layouts, 141,081 are the synthesized
function, 14,632 are polarity inverters, 1,176 are tie and scan cells, and
54,541 are the buffers and gates that the layout adds for ports, timing, hold
and the clock trees.
No synthesis setting that was tried removes the polarity inverters.

Floorplan
=========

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

The floorplan scripts derive every size below from the netlists when they
run, so the figures follow the synthesis.
The figures here come from a synthesis of the complete RTL (partition 32,196 cells
with 8,500 registers, top 28,957 cells with 14,323 registers, both with the
``RVT LVT`` libraries of the slow corner).
Lengths are in um. Positions count from the lower left corner of the die.

Grids
-----

Every size and position is rounded to a grid so that the rows, the routing tracks
and the pins of the partition line up with those of the top.

=====================  =======  =================================================
Grid                   Value    Reason
=====================  =======  =================================================
across                 0.432    8 sites (0.054) and 9 M5 tracks (0.048)
up                     2.16     8 rows (0.27) and 45 M4 tracks (0.048)
core margin            1.08     4 rows, so that the die is also on the grid
=====================  =======  =================================================

Partition
---------

The core is square and sized for 54 % utilization, counting standard cells and the
four register files over the core area.
The area includes what scan adds (the scan flops are larger than the plain ones) and
what the repairs, the clock tree and the hold buffers add later.
Those added 4.5 % to the area with scan by placement and 13 % by the final layout in
run F8, so the core is sized for the mean, 8.7 %, and utilization stays within
54 +/- 4 % from placement to the final layout.

====================================  ===============  ==============================
Figure                                Value            Derivation
====================================  ===============  ==============================
synthesized area, cells and macros    5,655.2 um2      sum of the LEF sizes
area with scan                        6,275.2 um2      plus 620 um2 for 8,500 scan
                                                       flops and 2 scan muxes
area to size for                      6,821.1 um2      area with scan x 1.087
core side                             112.320          sqrt(6,821.1 / 0.54) = 112.39,
                                                       on the grids
core                                  112.320 x        49.7 % at the floorplan
                                      112.320
die                                   114.480 x        core and two margins of 1.08
                                      114.480
quarter (four lanes)                  28.080           core width / 4
register file k, lower left           x = 3.024 +      west side of quarter k plus
                                      28.08 k          2 um, pins facing east (MY);
                                      y = 10.8         8.64 capture band above the
                                                       core's south edge
====================================  ===============  ==============================

Pins are on M5.
The south edge holds 514 pins from 1 um to 1 um short of each corner (pitch 0.219),
lane *l* (16 transmit and 16 receive bits, alternating) west of lane *l* + 1, and
``rx_clk`` and ``rx_rst_n`` between lanes 7 and 8.
The north edge holds the 564 link, configuration, clock, reset and scan pins
between 20.5 um from each end (on M5 tracks 0.096 or 0.144 apart, 0.131 on
average).
Link data bits 0 to 119 come first from the west, transmit and receive alternating,
then the control pins, then bits 120 to 239.

Top
---

The partitions sit in one row, 2.16 um above the south edge.
The gap below them holds six rows under each partition for the PHY port buffers,
each between its port and the partition pin straight above it, with a tap at
each row end and at most 25 um apart.
The rows at the die's edge and next to the partition are left out, because the
grid's M5 straps stop about 0.25 um short of the one and 0.5 um short of the
other, and their outer rails would have none.
The core reaches from the south edge to the north strip, and the partition band
between has no rows, so the channels stay free of cells.

====================================  ===============  ==============================
Figure                                Value            Derivation
====================================  ===============  ==============================
partition pitch                       126.144          floor((114.480 + 12) / 0.432)
                                                       x 0.432
channel                               11.664           pitch - partition width,
                                                       under the 12 um limit
side margins, south gap               2.16
die width                             497.232          2 x 2.16 + 3 x 126.144
                                                       + 114.480
die height                            248.400          width / 2 on the 2.16 grid
                                                       (ratio 2.002)
partition row top                     116.640          2.16 + 114.480
north strip                           116.640 to       131.76 high, core margin 1.08
                                      247.320          on the north side
partition m, lower left               x = 2.16 +
                                      126.144 m,
                                      y = 2.16
====================================  ===============  ==============================

Outline
~~~~~~~

The outline is fixed at RTL freeze and stands as a goal on the die area of
each level in its sign-off limits.
The partition's goal is the square die that 54 % utilization gives, and the
top's is four such partitions in a row, channels of at most 12 um, the
margins, and a height of half the width.

====================================  ===============  ==============================
Figure                                Value            Derivation
====================================  ===============  ==============================
partition die area                    13,105.7 um2     114.480 x 114.480
partition goal                        13,250 um2       the die at 54 %, rounded up
top die, widest allowed               498.240          4 x 114.480 + 3 x 12
                                                       + 2 x 2.16
top die area at that width            124,121 um2      498.240 x 249.120
top goal                              125,000 um2      that area, rounded up
top die area                          123,512.4 um2    497.232 x 248.400
====================================  ===============  ==============================

Power keep-out
~~~~~~~~~~~~~~

The keep-out is 40 x 40, centred on the channel between partitions 0 and 1, with
its south edge on the top of the partition row.
It holds a hard placement blockage and routing blockages on M1 to M7, and the
strip's rows are cut under it.

====================================  ===============  ==============================
Figure                                Value            Derivation
====================================  ===============  ==============================
centre                                x = 122.472      2.16 + 114.480 + 11.664 / 2
keep-out                              102.472,
                                      116.640 to
                                      142.472,
                                      156.640
north edge of each neighbour covered  14.168           (40 - 11.664) / 2
partition pin zone                    20 from each     covers the 14.168 with 5.8 to
                                      end              spare, the same in all four
                                                       placements
====================================  ===============  ==============================

Replay SRAMs
~~~~~~~~~~~~

The SRAMs of partition *m* form a pair centred over it, the one with the lower
``lk_tx_data`` bits to the west and mirrored (MY) so that both pin edges face the
channel between them.

====================================  ===============  ==============================
Figure                                Value            Derivation
====================================  ===============  ==============================
pair channel                          17.28 nominal,   room for the read and write
                                      17.408 after     registers and hold buffers
                                      snapping
SRAM bottom                           153.360          die height - 10.8 - 84, on
                                                       the 2.16 grid
band above the SRAMs                  11.04            fabric pins to their registers
band below the SRAMs                  36.72            registers between the SRAMs
                                                       and the link pins
pair 0                                34.128 to        clear of the keep-out
                                      84.976           (102.472) by 17.5
pair 1                                160.272 to       clear of the keep-out
                                      211.120          (142.472) by 17.8
====================================  ===============  ==============================

Top pins
~~~~~~~~

All pins are on M5.
PHY pins lie exactly below the partition pins that they connect to.
On the north edge, slice *m* of ``fab_tx_data`` and ``fab_rx_data`` (bits 240m to
240m+239, alternating) spans partition *m* less 4.32 at each end (pitch 0.221).
The three gaps between slices are 20.3 wide and hold:

===============  =========================================================  =====
Gap              Pins                                                       Count
===============  =========================================================  =====
slices 0 and 1   ``scan_in`` and ``scan_out`` 0 to 7, ``test_mode``,          18
                 ``scan_en``
slices 1 and 2   ``core_clk``, the resets, ``axi_clk_phase``, the fabric      123
                 valid, first, credit and ``fab_link_up`` pins, AXI4-Lite
slices 2 and 3   ``scan_in`` and ``scan_out`` 8 to 19                          24
===============  =========================================================  =====

Power grid
----------

=========  ======================  =====================  ===========================
Layer      Partition               Top, north strip       Top, over the partitions
=========  ======================  =====================  ===========================
M1, M2     rails, 0.018            rails, 0.018           (none)
M5         0.12, pair every 4.32   0.12, pair every 4.32  (partition)
M6         0.288, pair every       0.288, pair every      partition supply pins
           8.64, supply pins       8.64
M7         (not used)              0.544, pair every      0.544, pair every 4.32
                                   12.5
M8         (not used)              1.6, each rail every   1.6, each rail every 5.28
                                   5.28
M9         (not used)              1.6, each rail every   1.6, each rail every 5.28
                                   5.28
=========  ======================  =====================  ===========================

Vias between M6 and M7 use a cut pitch of 0.078 and those between M8 and M9 a cut
pitch of 0.114.
Each rail's bump in a 50 x 50 um cell sits where its M9 and M8 straps cross,
nearest the cell's centre, and the drop analysis feeds it over a 16 um pad on
the rail's M9 straps under it; inside the keep-out the TSV field feeds every
4 um along the M9 straps.
M8 and M9 are thin (about 0.35 ohm a square) and no strap may be wider than
2 um, so the current that spreads from the bumps needs many parallel straps
at the 1.04 um spacing of wide metal.
The analysis draws each partition's current from one of its M6 pins, so the
M7 straps over the partitions stand at half the partition's M6 pitch.
The gap under the partitions holds only the rows whose rails both meet the
gap's M5 straps.

Scan
----

===========  ======  ===========================================================
Level        Chains  Length
===========  ======  ===========================================================
partition    4       2,125 to 2,126 registers; one lockup latch per chain where
                     it passes from the receive domain to the core domain
top          4       3,597 to 3,598 registers
===========  ======  ===========================================================

Verification
============

The specification and a reference model come first.
The link protocol's replay rules are model-checked in Murphi.
The top-level testbench is self-checking and was written from this
specification, not from the RTL.
Its partner is a behavioural link end with a channel model in each
direction, and a loopback run is kept as well.

RTL freeze
==========

The RTL is frozen at commit 71869a8, the last change to ``rtl/`` and
``models/``, which removed two assertions that fired before the first reset
in the simulation of the synthesized partition.
Both levels have since been laid out to GDS and through the whole sign-off
from this RTL.
A later change to the RTL needs a reason from a sign-off report, a review
finding or a failing test, named in its commit and in the run records.

Release 1.2 changes the RTL for power only, each change for a consumer
that the power breakdown of release 1.1 names (Lulua-D2D power record,
section Where the power goes in release 1.1).
The codeword delay line of ``fec_correct`` drew 8.83 mW of each
partition's 65.41 mW, since its 4,352 registers were loaded every cycle.
Its first 16 stages now rotate over four lines of four stages, each line
behind its own clock gate and loaded one cycle in four by a one-hot line
select, and the taps at delays 11 to 15 take their word from the line
that holds it.
The line select has no reset, because the lines must advance in every
cycle for the taps to stay right, and any other value becomes one-hot at
the next edge.
The gates take ``scan_en`` on their test pin, so shift clocks every line.

The deskew history registers of ``fec_deskew`` drew 1.58 mW of each
partition (768 registers, three words of each lane, loaded every cycle).
While the link runs (states LOCKED and READ), a lane reads only the word at
its own delay, so each of the 48 words now has a clock gate and is loaded
only when the lane's delay is above the word's place, and always outside
those states.
The delays change only in the lock check, which lies outside them, and the
search waits fifteen cycles after any restart before it reads the history,
by which time every word has been loaded again; so every word that any
logic reads holds the value that release 1.1 would hold.
These gates also take ``scan_en`` on their test pin.

The SRAMs draw 1.345 pJ on each edge of each clock pin whether they are
enabled or not, which the breakdown of release 1.2 shows as 21.52 mW at
each level (Lulua-D2D power record, section Changes, estimates and
outcomes, attempt 6).
The SRAM wrappers now gate each clock pin by its enable (``ce`` of the
replay SRAMs, ``wen`` and ``ren`` of the deskew register files) through a
clock gate of their own with its test pin tied low, since no SRAM is in a
scan chain.
A gated register file keeps its read word, as the ungated one does, so
the deskew reads the same words; a gated replay SRAM keeps its last word
where release 1.1's model gives an unknown one, and the replay takes its
SRAM's word only in the cycle after an enabled read.
The clock gates that synthesis makes from register enables (attempt 6 as
well) change no RTL.

Every output keeps its value in every cycle, which the lockstep
comparison with release 1.1 checks (Lulua-D2D verification, section
Lockstep comparison with release 1.1).

Releases
========

Release 1.0 is the frozen RTL above, laid out and signed off at both
levels.

Release 1.2 is to draw at least 10% less than release 1.1 (it draws 10.4%
less, see the Lulua-D2D power record) and replaces it without any change at
its ports: the same function cycle for cycle, the
same outline and pins at both levels, and the partitions at the same
places.
Both levels are laid out again from the RTL of release 1.1 with the power
changes above, and both carry spare cells for later metal-only ECOs
(Lulua-D2D integration notes, section Release 1.2).

Release 1.3 adds ``hold_counters`` and ``clear_counters`` to ``CTRL``
(Lulua-D2D interface, section Registers), so that firmware can stop the
eight error counters, read them as one consistent set while traffic runs,
and clear them in one write.
The chip keeps the base layers of release 1.2, so the change is a
metal-only ECO on the routed top of release 1.2 that rewires its spare
cells and changes only the wiring on M1 to M7.
The RTL of release 1.2 stays as it is, and the change is a patch that the
build applies to a copy.
In that RTL the register block drops the increments that it registers for
the counters while ``hold_counters`` will be 1 in the next cycle, the cycle
in which the counters take them, and ORs the clear of ``clear_counters``
into the clear of each counter.
The counters' own clears leave too little time in a core cycle for a
whole decode of ``write_word`` ahead of them, so the low four bits of the
word, byte strobe 0 and data bit 3 of a write are decoded as the write is
offered, into two registers beside ``write_word``, and the high six bits
come from the strobe that the counters' clears already decode.
The register of ``hold_counters`` stands in the top and takes the name of
the spare flop that holds it in the layout (``spare_flop_20``), since the
equivalence proofs pair a register whose next state reads itself only by
its name.
The partition, its views and every other function are those of release
1.2.

Release 1.4 repairs faults of release 1.3 in which legal traffic was lost
or stopped, and times ``scan_en`` in the shift mode.
Release 1.3's patch is merged into the RTL, and the register of
``hold_counters`` takes its own name.
The repairs are the training rules of section Link states (flags only from
agreeing lanes, kept and the loss of state, the search hold-off after a
core reset, the lost-stream retrain and the search after a failed pick),
training marks in the data phase taken only with a failed decode or CRC,
a 16-bit receive credit count, an acknowledgement that reaches the window
test of its own choice cycle, and an AXI slave that acts only on a
handshake and once.
Both levels are laid out again at the footprint of release 1.1, with the
flow of release 1.2.

Release 1.1 adds the counter ``CNT_BYTES_CORRECTED`` (Lulua-D2D interface,
section Registers), which gives link margining the number of corrected
bytes and so an estimate of the raw symbol error rate.
The receive logic of the top adds the corrected-byte counts of the four
modules' codewords of a slot (at most 8) and registers the sum beside the
codeword counts, and the register block counts it like the other counters.
No port, partition or other register changes.

The change is made as a functional ECO on the routed top of release 1.0,
since that release is signed off and has no spare cells.
The RTL of release 1.0 stays as it is, and the change is a patch that the
build applies to a copy.
The new logic is inserted into the released top database, placed in free
sites without moving or removing a released cell, and routed on every
layer that it needs, so the ECO is not a metal-only one.
The partitions and their views are untouched, and release 1.0 still builds
from the same checkout.
The 40 new registers are scan flops in runs of ten inside stretches of the
top's chains 16 to 19 that are clocked by ``core_clk``, so those chains
hold 3,607 and 3,608 registers in release 1.1 and need no new lockup
latch.
