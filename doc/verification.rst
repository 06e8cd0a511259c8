=======================
Lulua-D2D: verification
=======================

The design is verified at three levels: unit testbenches for each group of
units, the Murphi models of the replay rules (see the plan, section Replay
and acknowledgement), and the self-checking top-level testbench that the
sign-off command runs on the RTL and on the netlists.
The own checks of the project (four-state reset simulation, scan shift,
floorplan and scan targets) are listed in the README.

Top-level testbench
===================

The testbench ``lulua_tb`` drives ``lulua_d2d`` at its ports only.
Its far end is a behavioural link partner built from the reference model in
``tb/lulua_ref_pkg.sv`` (CRC, RS(128,124) encoder and decoder, lane
interleave, training codeword, header and the replay rules).
It was written from the Lulua-D2D plan and the Lulua-D2D interface, with the
replay rules as refined by the model check, and not from the RTL.

Structure
---------

============================  ================================================================
Part                          Behaviour
============================  ================================================================
Clocks                        ``core_clk`` at ``+period_ns``; four receive clocks at the same
                              frequency, each with a phase drawn from the seed (2 % to 98 % of
                              the period)
AXI master                    runs on the bench's own divided clock, realigned to
                              ``axi_clk_phase``; one access at a time, optional random
                              ``bready``/``rready`` back-pressure
Fabric transmit driver        counts ``fab_tx_credit`` pulses and sends a flit 4 cycles after
                              the credit that pays for it (``credit_delay``)
Fabric receive sink           gives 2 credits and returns each 4 cycles after the flit's last
                              beat; can stall, and can give a single credit after a core reset
Far end                       a complete link end: training, slot counter, CRC seeded with its
                              slot, RS encoding, go-back-N sender, gap-state receiver, loss of
                              lock after 4 bad codewords in a row
Channel to the bridge         per-lane delay (channel latency, module skew, lane skew of up to
                              3 words within a group of four, at most 16 words over all 64
                              lanes), driven on each receive clock
Channel to the far end        latency and slips; the far end undoes the skew it knows
Loopback                      the bridge's ``phy<m>_tx_data`` fed back to its own
                              ``phy<m>_rx_data`` through the channel model
============================  ================================================================

Inputs change half a core cycle after the sampling edge, so that derived
clocks inside the design cannot race the bench.
Every flit carries its number and a tag in beat 0 (bits 63:32 and 95:64)
and random data elsewhere.

Every flit that reaches ``fab_rx`` is compared with the next one the far end
took from its source, so each is delivered once, in order and intact.
Every flit the far end delivers is compared in the same way with what the
fabric driver sent.
Both queues are drained at the end of each phase.
The far end checks each header it receives (reserved bits, idle payload,
acknowledgements inside its window, at most 64 flits outstanding) and
counts NAKs and headers with hold = 1.
Faults injected on the way to the bridge are decoded by the reference
model, which predicts ``CNT_CORRECTED``, ``CNT_UNCORRECTABLE`` and ``CNT_CRC``
exactly.

A core reset is granted only at a fabric flit boundary, since a cut flit is
a fabric error.
Flits that were not acknowledged when the bridge lost its replay state are
removed from the expected queues, and their number is printed.

Runs
----

Each run prints ``FIGURE cycles``, a line ``N passed, M failed`` and then
``BENCH PASS`` or ``BENCH FAIL``.
A watchdog ends a run after 20,000 cycles (workload) or 40,000 cycles.

=========================  ============  ============================================================
Plusargs                   Review cases  Checks
=========================  ============  ============================================================
``+test=workload``         DR-11         register reset values and STATUS after link-up; full rate
                                         in both directions for 4,000 cycles with the fabric's
                                         credit-to-beat delay of 4 and two receive credits;
                                         counters zero, one state loss (far end's first training)
``+test=nak``              DR-1          four channel latencies, one of each value modulo 4 (link
                                         retrained between them); six uncorrectable codewords on
                                         the way to the far end in each; every NAK answered by one
                                         rewind, nak_to_replay measured for all 24
``+test=errors``           DR-1, DR-3,   one uncorrectable codeword in each direction (one NAK,
                           DR-10         one rewind); a data flit lost on the way to the bridge,
                                         an idle flit in its slot, so that the next is ahead of
                                         *E* (one NAK, one rewind at the far end); an
                                         uncorrectable and a CRC-only codeword in each module at
                                         each beat (32 flits, none delivered, each replayed), and
                                         in each module a codeword with three parity bytes hit,
                                         uncorrectable with its CRC intact (refused and NAKed); a
                                         lane's 16-bit word and 9-bit bursts (corrected, no NAK);
                                         10 to 16-bit bursts over three bytes (detected);
                                         corrections at bytes 0, 119-120, 123-124, 126-127, and in
                                         all four modules of one flit; one byte error in each word
                                         of each module's payload (16 corrected); junk in bits
                                         31:0 of beat 0 at ``fab_tx``
``+test=skew``             DR-4, DR-15   five skew configurations with modules on both sides of a
                                         slot boundary (spread up to 16 words), and four with one
                                         lane group of one module 13 words behind every other
                                         lane, so that this module sets the read start; a
                                         one-slot slip of
                                         one module in each direction in the data phase; LOCK = 2
                                         and LOCK = 0 against one and two bad codewords in a row;
                                         a disabled lane holds the link in ``train``, sends zeros,
                                         and STATUS shows ``lanes_disabled`` with every module
                                         locked while one lane group spans the full 3 words;
                                         one marker bit spoilt on each lane in turn (no module
                                         locks, then the link recovers); every marker spoilt and
                                         given back from a far-end slot of 0 and of 8 modulo 16
                                         (locked = 1 equally soon after both, within 8 cycles);
                                         the reference lane 0 without markers for 20 slots while
                                         lane 9 is found last (the link aligns and comes up with
                                         one retrain and no CRC error, LOCK = 15 meanwhile); five
                                         retrains that move one module by 13 words and the far
                                         end's slot count by 14 (no NAK, exactly five retrains)
``+test=stall``            DR-11, DR-13  full rate at the minimum receive credit; ``fab_rx`` credit
                                         withheld for six replay-timer periods (timer 150): no
                                         retraining, hold = 1 headers, one NAK with hold = 1; the
                                         same at the far end; replays in both directions at once;
                                         a second NAK during a replay; a repeated NAK ignored;
                                         REPLAY.limit = 2 and 8 reached by a refusing far end (a
                                         NAK and then exactly 1 and 7 timer rewinds before the
                                         retraining: ``CNT_REWIND`` 3 and 9 with the resume)
``+test=axi``              DR-5, DR-7    byte strobes, read-only STATUS, SLVERR for unmapped and
                                         misaligned addresses (read data zero), a write and a read
                                         offered together, counter clear, CTRL.retrain; AXI reset
                                         in mid-traffic at two offsets with a read in the first
                                         cycle after it, settings and counters unchanged; core
                                         reset during AXI traffic at both AXI phases, every access
                                         completes (SLVERR allowed)
``+test=resets``           DR-5, DR-6,   each reset alone at 16 cycles of its clock in mid-traffic:
                           DR-7, DR-17   core (at both AXI phases, the first receive credit at the
                                         8th edge after it and one at the 7th that must be
                                         dropped, nothing live before the 8th edge), AXI (a write
                                         and a read in the first cycle after it), each receive
                                         reset at each offset in the far end's slot; then all
                                         resets together; then ``test_mode`` at 1 with the PHY
                                         receive clocks stopped high, where the link must train
                                         and deliver on ``core_clk`` and a receive reset must not
                                         act, and back to functional mode
``+test=loopback``         \-            the bridge talks to itself through the channel model; one
                                         spoilt codeword gives one NAK and one rewind
``+test=corners``          \-            acknowledgements that move the oldest unacknowledged flit
                                         past the replay pointer (REPLAY.timer 20, runs of 6, 8 and
                                         10 spoilt headers): no flit is resent behind an
                                         acknowledgement taken; every lane of every module disabled
                                         in turn sends zeros; a core reset swept over ten offsets
                                         around the count of a corrected and an uncorrectable
                                         codeword, with every counter zero after it; 256 flits
                                         whose codewords each carry two byte errors, pairing every
                                         byte position as first and second error in every module
``+test=random +seed=N``   DR-13         60 random events: faults of every kind in both
                                         directions, stalls at either end, rates, credit timing;
                                         seeds 2, 8 and 9
=========================  ============  ============================================================

The seed (``+seed``, default 1) also draws the receive-clock phases and the
lane skews of every run.

Fault spacing and NAK measurement
---------------------------------

Each fault of DR-3 and DR-13 is armed only after the replay of the
previous spoilt flit has reached ``fab_rx``, so that every fault opens a
gap of its own.
The NAK-to-replay figure is measured at the ports with the fixed latencies
of the plan, section Latencies, and every NAK is held to the bound of 8.

Unit testbenches
================

===========================  ============================================================
Folder                       Checks
===========================  ============================================================
``tests/unit/fec_tx``        every transmit word against byte-serial CRC and RS reference
                             functions, training words, disabled lanes
``tests/unit/fec_rx``        lock, ready slot and the aligned stream over random
                             receive-clock phases and lane skews, loss of lock, receive
                             reset
``tests/unit/fec_decoder``   syndromes, locator, search, correction and CRC against a
                             textbook decoder at search widths 32 and 64, with 0 to 4 byte
                             errors
``tests/unit/d2d``           the top with a loopback model of the partitions: sustained
                             rate, NAK at the four read-start phases, AXI registers
===========================  ============================================================

Each prints a line of passed and failed checks, and ``make unit`` runs them
all.

Resets from a random start
==========================

The four-state reset simulation starts from unknown values, and the
testbench starts from a design already reset.
A third set of runs starts each level from a random state: every register
and memory of ``lulua_fec`` or ``lulua_d2d`` is drawn in two states from
the run's seed, and the resets are then asserted for exactly the minimum
lengths of the plan (section Resets).
The partition's ``core_rst_n`` is driven as a synchronized reset and is
sampled low at 16 core edges.

Each run applies one reset, or all of them together, twice.
The other domains are reset first, so that the domain under test is still
in its drawn state when its own reset arrives.
After the link is up and traffic runs, the same reset is placed in a
transfer between clocks, at one cycle offset of that transfer.
Offsets count core cycles from the cycle that holds the start of the
transfer, and the reset pins fall in the middle of that cycle.
Negative offsets let the synchronized reset, which follows the pins by
three to six cycles, meet the first stages of the transfer.

=========  ======================  ============  ==========  =====================
Level      Resets                  Transfer      Offsets     Start of the transfer
=========  ======================  ============  ==========  =====================
fec        core, rx, both          pointer       -3 to 4     write pointer reaches
                                                             32 on ``rx_clk``
d2d        core, rx *m*, all       pointer       -3 to 4     write pointer of
                                                             module *m* reaches 32
d2d        core, axi, all          register      -4 to 5     a write of ``LOCK``
                                   write                     first on the AXI pins
=========  ======================  ============  ==========  =====================

Every step runs at four seed groups, so ``make reset-random`` makes 96
partition runs and 216 top runs.
Module *m* is (group + offset) mod 4, so the four groups give every module
at every offset once.
The receive clocks take phases drawn from the seed.

================================  =============================================================
Check                             Rule
================================  =============================================================
Nothing taken in reset            From 8 core cycles after a pin falls until the logic behind
                                  it leaves reset, no ready, credit, valid, lock or link is
                                  shown. Slots, search and read-start pulses offered to the
                                  partition in a core reset are never sent or acted on.
                                  Training words with foreign flags offered to a receive side
                                  until its 7th edge after release are never decoded. Receive
                                  credit offered through a core reset is dropped, so a second
                                  flit waits 200 cycles for its own credit.
Reset values                      Outputs known when the reset ends, registers at their reset
                                  values, ``STATUS`` out of the data phase, exactly two
                                  transmit credits, ``CNT_STATE_LOSS`` at 1 after link-up,
                                  ``axi_clk_phase`` alternating from the 8th cycle after an
                                  AXI reset.
First access                      A data slot at the partition's third edge after its core
                                  reset leaves on ``phy_tx_data`` three cycles later as the
                                  reference model encodes it. An AXI access offered in the
                                  first cycle after a reset completes, and a receive credit
                                  at the 8th edge pays for one flit.
Write around a reset              A write taken after a core reset lands with OKAY, and one
                                  taken before it is cleared with ``LOCK``. An AXI reset may
                                  drop the write, and an OKAY means it landed. The link stays
                                  up through an AXI reset.
Traffic                           Decoded data codewords are intact with status 0. Flits are
                                  delivered once, in order and intact, and none sent after the
                                  last core reset is lost, across receive resets too.
================================  =============================================================

A run that stalls past 20,000 cycles, ends without a verdict, or exceeds
120 s fails, and so does a run whose start state is unknown or repeats
another run's.

The runs leave out scan mode, disabled lanes, errors on the channel, a
reset placed in a replay, and resets shorter than the minimum.
A port that accepted a transfer without any effect at the ports would not
be seen, since every check is made at the ports.

Surviving mutants
=================

Sign-off draws 30 mutants of each level and 20 more in control logic.
Every run also checks each training codeword on ``phy<m>_tx_data``: the
marker, the slot in words 1 and 3, the same words on every enabled lane,
and the slot advancing by one from slot 0 after each core reset.
Each survivor of the recorded draw of runs F9 and D10 was given a test, or
shown to change nothing that the ports or the specification define.
With the tests above, mutant runs on the RTL caught 29 of 30 and 15 of 20
in the partition, and 26 of 30 and 16 of 20 in the top, where F9 and D10
caught 27 and 15, and 26 and 14.

=====  ========================  ==============================  ======================================================
Level  Where                     Mutation                        Outcome
=====  ========================  ==============================  ======================================================
fec    ``clock_mux.sv``          receive clock mux select        caught by ``+test=resets``: under ``test_mode`` the
                                 stuck at 0                      receive domain must run on ``core_clk`` with the PHY
                                                                 clock stopped, and the link never comes up
fec    ``fec_deskew.sv:281``     marker candidate flag stuck     caught by ``+test=skew``: a module locks with one
                                 at 1                            marker bit spoilt
top    ``fec_deskew.sv:494``     restart term of the lock flag   caught by ``+test=skew``: a moved module gives a NAK
                                 stuck at 0                      and a sixth retrain
top    ``d2d_link_tx.sv:93``     slot choice enable stuck at 1   caught in every run: the first training codeword after
                                                                 a core reset carries slot 1
fec    ``sync_bit.sv``           stage 2 of a write pointer      survives: bit 0 of the pointer is never seen, so the
                                 synchronizer stuck at 0         read starts one slot earlier or later, within the read
                                                                 margin; link-up time and latency shift by 4 cycles,
                                                                 which the specification does not bound
fec    ``fec_search.sv:249``     load condition of the found     equivalent: the length changes at most every 4
                                 length inverted                 cycles, so the value loaded a cycle early is the same
fec    ``fec_correct.sv:261``    CRC fix loaded every cycle      equivalent: it is read exactly one cycle after the
                                                                 search result, since codewords arrive whole
fec    ``fec_tx_crc.sv:75``      ``start`` stuck at 1 for the    cannot change the ports: the top changes the training
                                 training slot field             fields on the same edge as ``lk_tx_first``
fec    ``fec_deskew.sv:310``     lane update in search stuck     shows only when a marker or the partner's slot count
                                 at 1                            moves inside the 19-cycle lock check, where the design
                                                                 itself relocks with CRC errors
fec    ``fec_deskew.sv:606``     partner slot capture stuck      cannot change the ports: the top never reads
                                 at 0                            ``lk_rx_peer_slot``
top    ``fec_syndrome.sv:105``   one bit of the S0 sum in        equivalent: S0 adds every word with weight 1, so the
                                 partition 1 inverted            four inversions of a codeword cancel
top    ``fec_rx_capture.sv:48``  a bit of a receive write        survives: partition 2 starts its search earlier after a
                                 pointer's reset value           reset, and stale words show on ``fab_rx_data`` while
                                 inverted                        ``fab_rx_valid`` is low; neither is specified
top    ``clock_gate.sv:8``       a beat clock gate's test        survives: shows only in the transmit buffer under
                                 enable stuck at 0               ``test_mode``, whose contents the specification leaves
                                                                 undefined
top    ``fec_correct.sv:147``    a held partner flag stuck at 0  cannot change the ports: only partition 0's partner
                                                                 flags are read
top    ``fec_correct.sv:152``    entry index compare of the      the same
                                 held partner flags inverted
top    ``fec_syndrome.sv:92``    last-word flag stuck at 1       equivalent: codewords arrive whole, as above
top    ``fec_tx_crc.sv:75``      ``start`` inverted for the      cannot change the ports, as the partition's
                                 slot flags
top    ``fec_deskew.sv:605``     streaming term of the partner   cannot change the ports, as the partition's
                                 slot capture inverted
=====  ========================  ==============================  ======================================================

The reasons come from reading the mutated RTL and from logging every port
in every cycle of all twelve runs against the unmutated design, which
differed for none of the equivalent ones.
No formal proof was run for them, and sign-off's own proof did not decide
them within its time, so they stay listed as weaknesses.
Two could be caught with more specification: a bench of the partition
alone could check ``lk_rx_ready_slot`` at its port (the write pointer
synchronizer), and a statement of what the transmit buffer takes under
``test_mode`` would let a test check the beat clock gates' test enable.

Review draw
-----------

A second draw of mutants (``--seed 7``) was run at both levels as a review
of the tests above.
On the testbench before this review it caught 28 of 30 and 14 of 20 in the
partition, and 26 of 30 and 14 of 20 in the top, with 18 survivors.
Each survivor was then given a test from the plan and the interface, or
shown to change nothing that they define at the ports and registers.
With those tests the review draw catches 29 of 30 and 17 of 20 in the
partition and 29 of 30 and 16 of 20 in the top, and the recorded draw still
catches 29 of 30 and 15 of 20 in the partition and 26 of 30 and 16 of 20 in
the top.
These figures come from sign-off's function checks (lock, design, bench,
mutants and coverage) on the RTL, run with the new tests at both levels and
both draws, and its gate-level runs passed with them at both levels.
The mutant numbers are those of ``mutants/mutants.csv`` of the review draw,
and each new check was seen to fail on the mutant named against it.
Sign-off bounds the time of its proof that a mutant changes no output: run
beside three other function runs, the top's recorded draw left its No. 90
undecided and counted it as a survivor (15 of 20), while alone, as in the
clean build, it proved it equivalent and drew another (16 of 20).

=====  =====  ==========================  ======================================  ==========================================================
Level  No.    Where                       Mutation                                Outcome
=====  =====  ==========================  ======================================  ==========================================================
fec    13     ``fec_rx_capture.sv:58``    write address increment constant        survives: every word is written one address below the
                                          bit 0 inverted                          one the write pointer names, the same on every lane, so
                                                                                  markers, read bases and reads all move together; only the
                                                                                  gap between the Gray pointer and the write shrinks by a
                                                                                  cycle, against a read start that trails the newest
                                                                                  written word by about 20 words (see No. 105)
fec    17     ``fec_deskew.sv:316``       bit 3 of a lane's next slot stuck at    caught by ``+test=skew`` (marker restore): with the
                                          1 in the pair compare                   markers given back at a far-end slot of 0 modulo 16 the
                                                                                  bridge reports locked = 1 after 101 cycles, at 8 modulo 16
                                                                                  after 73 (plan, Lane alignment: two codewords in a row
                                                                                  with consecutive slots find a lane, whatever the slots)
fec    90,    ``fec_deskew.sv:377``       flywheel address compare stuck at 0,    caught by ``+test=skew`` (reference marker lost): the
       100,                               flywheel slot update stuck at 0, and    slot count is not carried over the 20 slots without a
       106                                its active term inverted                reference marker, the ready slots are 32 slots off, the
                                                                                  codewords fail their CRC in the data phase and the link
                                                                                  retrains (STATUS and counters after link-up)
fec    93     ``fec_correct.sv:361``      ``out_first`` stuck at 1 for the        cannot change the ports: ``lk_rx_status`` is reloaded in
                                          status register                         every cycle, but holds the same value in the cycle of
                                                                                  ``lk_rx_first``, and the top reads it only in a slot in
                                                                                  which all four partitions present ``lk_rx_first``; a bench
                                                                                  of the partition alone could check the port between
                                                                                  slots, where the interface leaves it undefined anyway
fec    103    ``fec_tx_crc.sv:75``        ``start`` inverted for the slot number  cannot change the ports: the slot number misses its load
                                                                                  with ``lk_tx_first`` and takes ``lk_tx_slot`` in the three
                                                                                  cycles after, which carry words 1 to 3 of the training
                                                                                  codeword; the top holds ``lk_tx_slot`` through the slot,
                                                                                  so only a bench of the partition alone that changes it
                                                                                  after ``lk_tx_first`` would see it
fec    105    ``fec_deskew.sv:42``        the greater-than of the module          survives: the ready slot is taken from the last lane group
                                          maximum stuck at 0                      instead of the latest, so it runs ahead by the lag of the
                                                                                  latest group; the new group-skew configurations of
                                                                                  ``+test=skew`` put that lag at 13 words, the most the
                                                                                  interface allows, and the read start still trails the
                                                                                  writes by more; with a channel outside the interface the
                                                                                  mutant fails from a lag of 24 words, the design not at 28
top    4      ``d2d_link_rx.sv:99``       module index bit 0 inverted in the      caught by ``+test=errors`` (DR-3): a codeword with three
                                          flagged status                          parity bytes hit is uncorrectable with its CRC intact, and
                                                                                  the flit must be refused and NAKed (plan, Receiver: a flit
                                                                                  is bad when any partition flags its codeword); CNT_NAK 35,
                                                                                  expected 36
top    22     ``reset_sync.sv:17``        ``test_mode`` stuck at 0 in partition   survives: under ``test_mode`` the raw receive reset now
                                          0's receive reset synchronizer          resets the asynchronous stages, but their output is still
                                                                                  forced released, so the domain is not reset; it would show
                                                                                  only for a receive reset that ends within two clock edges
                                                                                  of ``test_mode`` falling, where the receive clock also
                                                                                  changes and may itself cost a word and a retrain, so no
                                                                                  port result is specified
top    25     ``fec_correct.sv:266``      constant bit 0 inverted in the search   caught by ``+test=errors`` (single byte corrections): with
                                          count compare (partition 3)             one error the second correction is enabled at the same
                                                                                  byte and undoes the first in words 1 to 3, so the flit
                                                                                  reaches ``fab_rx`` with a byte wrong (plan, Reed-Solomon
                                                                                  code: any one or two byte errors are corrected)
top    26     ``d2d_link_rx.sv:108``      ``in_order`` inverted in the ahead      caught by ``+test=errors`` (lost flit): the flit after a
                                          flag                                    lost one is ahead of *E* and must be dropped with one NAK
                                                                                  (plan, Receiver table); the far end received no NAK
top    90     ``d2d_replay.sv:157``       bit 3 of the rewind count inverted      caught by ``+test=stall`` (replay limit 8): each timer
                                                                                  rewind shifts the count by 8 as the next choice sees it,
                                                                                  and the link retrains after the second counted rewind
                                                                                  instead of the ninth (plan, Sender); CNT_REWIND 3,
                                                                                  expected 9
top    98     ``fec_correct.sv:351``      reset value bit 0 of the training flag  cannot change the ports: ``lk_rx_train`` is 1 from the
                                          (partition 2)                           reset until the first decoded codeword, but the top reads
                                                                                  it only with ``lk_rx_first``, which is loaded on the same
                                                                                  edge as the flag
top    102    ``fec_correct.sv:261``      ``srch_valid`` stuck at 1 for the       equivalent: the enables are loaded from the search count,
                                          correction enable (partition 1)         which holds until the next codeword's search ends, after
                                                                                  the enables of the four words have been used, since
                                                                                  codewords arrive whole
top    104    ``d2d_replay.sv:96``        ``held_valid`` stuck at 1               cannot change the ports from a defined state: headers
                                                                                  reach the sender in the cycle of the slot choice, so the
                                                                                  held header is never loaded; with the mutant a choice
                                                                                  without a header uses its power-up contents, which
                                                                                  sign-off's runs set to ones, outside the window
top    107    ``fec_deskew.sv:276``       reset inverted for the candidate        caught by ``+test=skew`` (reference marker lost): the
                                          active flag (partition 1)               flywheel never advances, partition 1's ready slot lies
                                                                                  32 slots from the others' and the bridge never aligns
top    109    ``d2d_train.sv:152``        bit 1 of the hold-off count inverted    survives: the hold-off after a training lasts longer, so
                                                                                  the read start and link-up come some cycles later; the
                                                                                  plan bounds neither
=====  =====  ==========================  ======================================  ==========================================================

The outcomes of the survivors come from reading the mutated RTL and from
logging every output port of the top in every core cycle of all twelve
runs (``fab_rx_data`` only with ``fab_rx_valid``, AXI data and responses
only with their valid), each mutant against the unmutated design.
Nos. 22, 93, 98, 102, 103 and 104 left every port the same in every cycle
of every run, No. 104 also from a start of zeros.
Nos. 13 and 105 differ only in the cycle in which the link comes up after
some trainings (8 cycles earlier) and No. 109 in the same way (8 to 24
cycles later); the traffic after it is the same, shifted in time.
No formal proof was run for them, and sign-off's own proof did not decide
them within its time.

Nine survivors remain and are weaknesses of the testbench: Nos. 13, 22,
105 and 109 change timing that the plan does not bound, or act only at a
moment that the plan leaves open, and Nos. 93, 98, 102, 103 and 104 cannot
reach the top's ports.
Two of them (Nos. 93 and 103) could be caught by a bench of the partition
alone, which sign-off's limit of twelve runs a design leaves no room for.

Release 1.1
===========

Release 1.1 adds ``CNT_BYTES_CORRECTED`` at 0x03C (Lulua-D2D interface,
section Registers).
Its testbench is the testbench above with a patch, ``eco/tb.patch``, which
the build applies to a copy of ``tb/`` together with the RTL patch, so the
testbench of release 1.0 still runs unchanged on release 1.0.
The patch adds no run, and the twelve runs take 7.0 s together.

The reference model adds, for each codeword that it decodes, the number of
bytes that the decoder corrected, and nothing for an uncorrectable
codeword.
A corrected codeword that fails its CRC adds its bytes.
Every counter check now reads all eight counters and compares
``CNT_BYTES_CORRECTED`` with the model's count since the last clear or core
reset, so each run that predicts ``CNT_CORRECTED`` predicts the new counter
as well.
The read of 0x03C that expected SLVERR now reads the counter, and 0x040
takes over that check.

New tests
---------

===========================  ==================  ===============================================  ==============================
Test                         Run                 Checks                                           Prediction
===========================  ==================  ===============================================  ==============================
Bytes in each module         ``+test=errors``    one and then two corrected bytes in each         model count since the clear;
                                                 module, one flit each, with the counter read     each flit must add the 1 or 2
                                                 after every flit                                 bytes intended
Modules in one slot          ``+test=errors``    1, 2, 1 and 2 bytes in the four modules of one   model count (6, 5 and 8 added)
                                                 flit, 2, 1 and 2 in modules 1 to 3, and 2 in
                                                 every module, the most that a slot adds
Uncorrectable codeword       ``+test=errors``    an uncorrectable codeword in each module, with   the model adds 0 for the
                                                 two corrected bytes in the next module of the    uncorrectable codeword
                                                 same flit (the flit is NAKed)
Correction with a CRC error  ``+test=errors``    in each module a CRC fault plus one or two byte  model count, with
                                                 errors, which the decoder corrects before the    ``CNT_CORRECTED``, ``CNT_CRC``
                                                 CRC fails; the bytes count, as does the          and ``CNT_NAK``
                                                 codeword in ``CNT_CORRECTED`` and ``CNT_CRC``
Clear race                   ``+test=axi``       after each of the two core resets, a clear       values from the model, step
                                                 swept over the cycles around the count of a      from the ``CNT_CORRECTED``
                                                 probe flit (3 bytes): the counter keeps the 3    clear race after the same core
                                                 or reads 0, in one step at the same offset as    reset
                                                 ``CNT_CORRECTED``'s
Read race                    ``+test=axi``       a read swept in the same way returns the value   values from the model, step
                                                 before the probe (5) or after it (8), in one     from a read race of
                                                 step at the same offset as a read of             ``CNT_CORRECTED`` (3 or 5)
                                                 ``CNT_CORRECTED``
After a core reset           ``+test=corners``   at each of the ten offsets of the core reset     reset value 0, with bytes
                                                 around a count, a read of 0x03C (even offsets)   counted before every reset
                                                 or a clear and a read (odd offsets) offered in
                                                 the first cycle after the reset: OKAY and 0
After an AXI reset           ``+test=resets``    two corrected bytes, then an AXI reset with a    model count since the core
                                                 read of 0x03C in the first cycle after it, and   reset, then 0
                                                 one with a clear and a read
Register map                 ``+test=axi``       0x03C reads 0 with OKAY and a write clears it;   model count
                                                 0x040 and 0x03E answer SLVERR with zero data;
                                                 writes to ``CNT_STATE_LOSS`` and to 0x040 leave
                                                 the counter, and a write of 0x8000_0001 clears
                                                 it; DR-7 keeps all eight counters
===========================  ==================  ===============================================  ==============================

The interface gives no latency from a codeword to its count, so the races
cannot place the increment's cycle from the ports alone.
They hold ``CNT_BYTES_CORRECTED`` to the step of ``CNT_CORRECTED``, which
counts the same codewords.
A clear that dropped the increment of its own cycle moves the clear step one
cycle early, and a read that returned the value after the increment moves
the read step.
Writes and reads are taken on every other core cycle, at one parity after
each core reset, so each of the two resets checks one parity.
That both counters step together is a rule of the testbench and not of the
interface, so a design that counted the bytes a cycle after the codewords
would fail these races.

The workload still gives one flit per direction every 4.000 cycles, and
the NAK-to-replay figure is 6 cycles against the bound of 8.

Checks corrected in the patch
-----------------------------

The longer counter checks move every later event by a few cycles, and two
checks of release 1.0 then failed on the testbench itself:

* The far end counted only the NAKs in flits that it received intact, so a
  NAK carried by a flit that its own armed receive fault spoilt was missing
  from the comparison with ``CNT_NAK`` (seed 8 of the random run).
  The far end now counts that NAK, since the bridge sent it.
* The repeated-NAK test of ``+test=stall`` required two flits at the far
  end when the first NAK left.
  The bridge replays every flit that it sent before the NAK reached it
  (21 in that test), while only one had reached the far end, so the test
  now counts the replayed flits at the far end.
  In release 1.0 three flits had arrived there, and the check passed.

Counter saturation
------------------

The counters of the register block are 32 bits wide and saturate, but no
simulation of the link can count 2^32 events.
The testbench in ``tests/unit/csr`` therefore places ``d2d_csr`` alone,
with ``core_clk`` at 1 GHz and ``axi_clk`` divided from it as the top
divides it, and starts each counter near its top by a deposit.
The deposit is a hierarchical assignment of 0xFFFF_FFFA to
``dut.counter[i]`` at a falling edge of ``core_clk``, made after the
counter's input has been low for three cycles, so the next rising edge adds
nothing to it.
The counter is read back over AXI before any increment is driven.

Increments are then driven on the counter's own ``count_*`` input, and
every value is checked by an AXI read:

* eight single increments of 1, with a read after each, must give
  0xFFFF_FFFB to 0xFFFF_FFFF and then 0xFFFF_FFFF three more times
* the largest input value for 16 cycles in a row must leave 0xFFFF_FFFF,
  which must still be read after 40 idle cycles
* every input value from 1 to the largest (7 for ``CNT_CORRECTED``,
  ``CNT_UNCORRECTABLE`` and ``CNT_CRC``, 1 for the four event counters and
  15 for ``CNT_BYTES_CORRECTED``), added to a deposit of 0xFFFF_FFFE, must
  give 0xFFFF_FFFF and not a wrapped value
* a clear must give zero, the counter must count again from there, and
  every other counter must still read zero

The deposits of 0xFFFF_FFFA fall in these core cycles, counted from the
release of ``core_rst_n``:

=========================  ===========  ===========
Counter                    Release 1.0  Release 1.1
=========================  ===========  ===========
``CNT_CORRECTED``          51           51
``CNT_UNCORRECTABLE``      441          449
``CNT_CRC``                831          847
``CNT_NAK``                1221         1245
``CNT_REWIND``             1527         1559
``CNT_RETRAIN``            1833         1873
``CNT_STATE_LOSS``         2139         2187
``CNT_BYTES_CORRECTED``    \-           2501
=========================  ===========  ===========

The same testbench runs on both releases.
``run.sh`` looks for the input ``count_bytes`` in the ``d2d_csr`` that
``RTL_DIR`` points to (``rtl`` by default, ``build/eco/src/rtl`` for the
patched copy of release 1.1) and defines ``CSR_BYTE_COUNTER`` when it is
there, which adds the eighth counter and its tests.
On release 1.1 the byte counter is also checked for increments of 0 to 8,
one at a time and in nine cycles back to back.
A write of any value to 0x03C in the core cycle in which an increment of 0
to 8 is registered must leave the counter at that increment on the edge of
the clear.
A read sampled on the edge on which an increment of 3 lands must return the
value before it, and one sampled a cycle later must include it.
0x03C must answer OKAY on release 1.1, and SLVERR with read data zero on
release 1.0, while 0x040 and 0x03E answer SLVERR on both.

At commit 0cd22f7, ``make unit`` runs the bench on release 1.0, ``make
unit-eco`` on the patched copy of release 1.1, and ``make unit-cases`` on
both releases with the bad input below, where it must fail; in release
1.2, ``make unit`` and ``make unit-cases`` run it on ``rtl/``, which holds
release 1.1's register block.

=======  ==============  ====================  ==========================
Release  Simulator       Result                Wall time (build and run)
=======  ==============  ====================  ==========================
1.0      Verilator       183 passed, 0 failed  10 s
1.1      Verilator       298 passed, 0 failed  12 s
1.0      through a hook  183 passed, 0 failed  0.2 s
1.1      through a hook  298 passed, 0 failed  0.1 s
=======  ==============  ====================  ==========================

The bench was seen to fail on a register block without saturation.
``tests/cases/unit_csr_no_saturation.patch`` makes a counter that
overflows take its wrapped sum, and it applies to both releases.
On release 1.0 the bench then reports 130 passed and 53 failed, and on
release 1.1 226 passed and 72 failed, with both simulators and failures in
every counter.

The tests have these limits:

* The deposit writes a variable that the design assigns only in
  ``always_ff``, and the simulator warns of a second writer for it.
* The interface document asks that a read in the cycle of a clear return the
  value before the clear and the increment. The slave takes one access at a
  time, and a clear takes effect on the core edge between two AXI edges, so
  no read at the port can fall in that cycle. The bench checks the read
  multiplexer of the block in that cycle instead.
* The counter inputs are driven directly. The path from the receive logic
  to them is covered by the top-level testbench only.

Mutants and coverage
--------------------

The figures come from the ECO configuration's function run of 2026-12-24
(mutants and coverage, recorded draw), with the patched testbench and RTL.

================  ======================  ========
Check             Result                  Bar
================  ======================  ========
Mutants, all      26 of 30                26 of 30
Mutants, control  16 of 20                14 of 20
Line coverage     98.2 % (1178 of 1200)   90 %
Branch coverage   97.5 % (475 of 487)     90 %
================  ======================  ========

No mutant of this draw lies in the new logic (the corrected-byte sum of
the receive logic, the eighth counter or the decode of 0x03C).
Seven of the eight survivors also survive in the top's recorded draw of
release 1.0, and their outcomes are given above (Surviving mutants):
Nos. 8, 18, 21, 29, 99, 106 and 107 are the top's rows of ``fec_syndrome.sv:105``,
``fec_rx_capture.sv:48``, ``clock_gate.sv:8``, ``fec_correct.sv:147``,
``fec_tx_crc.sv:75``, ``fec_deskew.sv:605`` and ``fec_correct.sv:152``.
No. 90 (``fec_deskew.sv:413``, the check entry flag of partition 0 stuck at
1 for its reference base) was proved equivalent by release 1.0's function
run and was left undecided within the proof's time by this one, which
shared the machine with other runs.
The only uncovered branch of the change is the saturation of the eighth
counter, which the twelve runs do not reach, as for the other counters.

Lockstep comparison with release 1.1
====================================

Release 1.2 must give the same value as release 1.1 on every output port
of both levels, in every cycle of every bench run.
Both releases are simulated together under the testbench of release 1.1
(``tb/`` with ``eco/tb.patch``).
``scripts/lockstep.py`` copies release 1.1's RTL from ``release/1.1`` with
every module and package renamed, and writes a wrapper named ``lulua_d2d``
in which release 1.2 drives the testbench while release 1.1 runs on the
same inputs.
The 19 outputs of the top and the 12 outputs of each partition instance
(``u_fec0`` to ``u_fec3``, by hierarchical reference) are compared in four
states with ``!==``, sampled just before every rising and falling edge of
the five input clocks, and the port lists are read from the RTL.
A run passes when the testbench passes and the comparison counts no
mismatch over a nonzero number of comparisons.
``make lockstep`` runs the twelve bench runs with their plusargs and time
limit, and ``make lockstep-cases`` applies each bad input under
``tests/cases/lockstep_*.patch`` to a copy of ``rtl/`` and must see the
check fail.
Both targets compare release 1.2 with release 1.1, and run at commit
c0eea6e (release 1.2) or b2fe709 (release 1.3); release 1.4 changes the
function and is not compared.

The cases hold ``fab_rx_data`` in ``d2d_link_rx`` while ``fab_rx_valid``
will be low, and ``lk_rx_ready_slot`` in ``fec_deskew`` while
``lk_rx_ready`` is low.
The testbench passes on both, and the check reports them at the top's
ports and at all four partitions' ports respectively in the skew and
resets runs; the second case changes no top output.
Only values at the sampling points are compared, so a pulse between two
clock edges would be missed, and the comparison covers what the bench's
runs drive, as the bench's own checks do.

The results below are those of the RTL of commit e0aa77f (the clock-gated
delay line); the RTL of commit c3547e8 (with the clock-gated deskew history
as well) gave the same comparison counts and no mismatch in every run, in
the whole development run of release 1.2, and so did the RTL of commit
01a2b51 (with the SRAM clocks gated by their enables, attempt 6 of the
power record) in its development run and again in clean build C5 of
commit c0eea6e.

=====================  ============  ===========  ==========
Run                    Comparisons   Mismatches   Result
=====================  ============  ===========  ==========
test=workload          3,214,593     0            pass
test=nak               4,731,473     0            pass
test=errors            9,566,193     0            pass
test=skew              12,323,913    0            pass
test=stall             8,298,553     0            pass
test=axi               16,127,503    0            pass
test=resets            3,594,148     0            pass
test=loopback          791,873       0            pass
test=random, seed 2    5,806,086     0            pass
test=random, seed 8    5,618,419     0            pass
test=random, seed 9    5,414,739     0            pass
test=corners           5,396,783     0            pass
=====================  ============  ===========  ==========

Release 1.3
===========

Release 1.3 adds ``hold_counters`` and ``clear_counters`` to ``CTRL``
(Lulua-D2D interface, section Registers).
The targets named in this section (``make unit-ctrl``, ``make
unit-ctrl-cases``, ``make lockstep-ctrl``) and the lockstep comparisons
run at commit b2fe709, release 1.3.
Its bench is the locked bench (``tb/`` with ``eco/tb.patch``) with
``eco/ctrl/tb.patch`` on top, which adds the run ``test=counters`` and
changes no other run.
Sign-off takes at most 12 runs of a bench, so release 1.3's design
description lists the locked runs without ``test=random`` of seed 9 and
adds ``test=counters``; seed 9 runs on release 1.3 in the lockstep
comparison below, where it passes with no mismatch.

The run ``test=counters`` checks through the AXI port:

* the reset value of ``CTRL``, the read-back of ``hold_counters``, and
  that ``clear_counters`` and the reserved bits read 0;
* hold with events of one module and of several modules in one flit
  (corrected and uncorrectable codewords, CRC errors, rewinds, two
  corrected bytes in each of the four modules), counters that stay put
  while 24 error events run with reads between them, and held events
  that are never counted after the release;
* ``clear_counters`` held and not held, a clear while held that stays
  at zero, and the clear with hold set or released in the same write;
* all eight combinations of ``retrain``, ``hold_counters`` and
  ``clear_counters`` in one write, from counting and from held;
* that a write of ``CTRL`` without byte strobe 0 changes nothing, that
  an AXI reset keeps the hold and that a core reset ends it;
* sweeps of the write over the cycle in which a probe codeword counts,
  at both AXI clock phases, whose outcome must match that of a counter's
  own clear at the same offset (on ``CNT_CORRECTED``).

Saturation cannot be reached at the top, since it takes 2^32 events and
the bench also runs on netlists, where it cannot deposit a value, so
clear-all at saturation is left to the unit bench.
``CNT_REWIND`` is left unchecked after a retrain that is not held,
since a training that keeps the replay state may rewind.

The register block's unit bench covers both fields when the block has
them: read-back, hold with single and all-counter increments (byte
counter included) and next to saturation, the exact cycle at which a hold
starts and ends, a counter's own clear while held, clear-all on both
sides of the clock edge against each counter's own clear, the increment
in the cycle of clear-all kept when not held and dropped when held,
clear-all at saturation, all eight combinations of the three bits under
three strobe patterns, and the reset of ``hold_counters`` by
``core_rst_n`` and not by ``axi_rst_n``.
It gives 5,441 passed checks on release 1.3 and still passes on release
1.2, whose ``CTRL`` bits 2 and 3 it checks as reserved.
``make unit-ctrl-cases`` applies each fault under
``tests/cases/unit_csr_ctrl_*.patch`` to a copy of release 1.3's RTL and
must see the bench fail:

========================================  ===============================
Fault                                     Failed checks
========================================  ===============================
hold ignored                              1,882
``CNT_STATE_LOSS`` left out of clear-all  163
increment in the cycle of clear-all       480
dropped while not held
hold not reset by ``core_rst_n``          10
========================================  ===============================

Lockstep comparison with release 1.2
------------------------------------

``make lockstep-ctrl`` runs release 1.3's RTL beside release 1.2's (the
RTL of the checkout) on the 12 runs of the locked bench, which never sets
``CTRL[3:2]``, and compares every output of both levels in every cycle as
the comparison with release 1.1 does.
All 12 runs passed with no mismatch and the same comparison counts as in
the table above, and ``make lockstep-ctrl-cases`` saw both bad inputs
fail it on release 1.3's copy.

Release 1.4
===========

Release 1.4 repairs the receive, link and register faults of release 1.3
and times ``scan_en`` in the shift mode (see the README, section Release
1.4).
Its bench is the locked bench with ``eco/ctrl/tb.patch`` and then
``eco/link/tb.patch`` on top.
The second patch makes the far end follow the repaired training rules of
the plan (section Link states): it takes the flags of a training codeword
only when every lane agrees, keeps kept = 0 until it reads the bridge's
data_next or kept = 0, takes one loss for each bridge reset, enters
data_next only with kept = 1, and holds off its first search after a core
reset by its replay timer.
It can also take a core reset of its own (zeros on every lane, then
training from slot 0 with kept = 0), and its scoreboards then excuse only
the flits that the rules allow to be lost.
It locks at power-on only on codewords that say locked = 1, so that the
bridge, which leaves reset later, reads its kept = 0 and counts the
power-on loss as the locked runs expect.

The run ``test=repairs`` holds one case for each fault, each from its own
reset and each selectable alone with ``+case=``:

======  ===========================================  ============================================
Case    Input                                        Checks
======  ===========================================  ============================================
1       far-end flits whose module 1, 2, 3 and 1     every flit delivered, no NAK, retrain or
        to 3 slices read 0xB38F in word 0 of every   link fall; a true training codeword in the
        lane; then the far end trains in the data    data phase still drops the link within 100
        phase                                        cycles and counts one retrain
2       far-end core reset 14 to 56 cycles after     link up within 1,500 cycles by itself,
        ``CTRL.retrain``, quiet 24 to 30 cycles,     ``CNT_STATE_LOSS`` + 1, ``STATUS[10]`` = 1,
        module 1's markers spoilt in the far end's   nothing lost
        last training codewords
3a      the kept bit of lane 0 of module 0 flipped   no loss of state (``CNT_STATE_LOSS`` and
        in one far-end training codeword, the 5th    ``STATUS[10]`` unchanged), every header in
        to 14th after the retrain                    the far end's window, nothing lost
3b      far-end core reset 0 to 60 cycles after      as case 2
        ``CTRL.retrain``, quiet 24 to 48 cycles
3c      both ends reset, the far end locks late,     no data_next with kept = 0, no kept = 0
        ``CTRL.retrain`` 0 to 36 cycles after its    after a delivery, one retrain, nothing lost
        data_next
3d      bridge core reset 0 to 138 cycles after the  link up by itself, the far end takes
        far end's first data flit, and 0 to 66       exactly one loss, ``CNT_STATE_LOSS`` and
        cycles after the bridge's first locked       ``STATUS[10]`` stay 0, nothing that either
        codeword with a 40-cycle channel             fabric gave after the reset lost or doubled
3e      two far-end core resets, the second 4 to 68  one or two losses counted as the resets
        cycles after the first one's quiet, or 0 to  require, ``STATUS[10]`` = 1, link up by
        68 cycles after the far end's first data     itself, nothing lost or doubled
        flit, also with a flipped kept bit
4       the far end holds its acknowledgements       the new flit leaves in the slot chosen when
        until N - A = 64, then acknowledges one      the acknowledgement is applied: as soon
        flit, at two channel latencies               after it as a NAK's replay, at most 8 cycles
5       256, 257 and 300 receive credit pulses from  exactly as many flits delivered
        the 8th edge, then data at full rate
6a      ``LOCK`` written, ``axi_rst_n`` falling 0    without a handshake ``LOCK`` unchanged and
        to 3 cycles after the offer edge             no response; with one, old or new value
6b      ``CTRL.retrain``, alone and with             without a handshake no retrain; with one,
        ``clear_counters``, cut by an AXI reset,     ``CNT_RETRAIN`` up by at most 1 and at most
        valids dropped or kept to the first edge     one link fall
7       lanes 8 to 15 of every module 1, 2, 3, 5,    the link up within 250 cycles of each
        6 and 7 words behind lanes 0 to 7            retrain (one search), nothing lost
======  ===========================================  ============================================

On release 1.3's RTL every case of the faults fails except 3b: with the
repaired far end, which waits out its hold-off, release 1.3 no longer
aligns on the far end's old stream in that input.
Case 7 tests no fault of release 1.3; it answers a surviving mutant of the
slot flywheel (below), with which each retrain took 263 to 851 cycles.
On release 1.4's RTL the whole run passes in 162,768 cycles (watchdog
180,000), 30,145 checks.
Case 3e fails when it runs alone (``+test=repairs +case=3e``), on release
1.4 as on release 1.3: at one offset the link drops 60 cycles after it came
up, with CRC errors in five slots of all four modules and one retrain,
and with no flit lost; the cause has not been traced.
The case stays in the bench and this miss is listed in the README.

Sign-off takes at most 12 runs, so release 1.4's design descriptions list
``test=repairs`` in place of ``test=random`` of seed 8 (seed 9 was left
out for release 1.3's ``test=counters``).
``make bench-extra`` runs both seeds with the simulator on the RTL, in CI.

The unit benches check what the ports cannot show:

=====================  ==================================================  ============  ============
Bench                  New checks                                          Release 1.3   Release 1.4
=====================  ==================================================  ============  ============
receive (``fec_rx``)   a flag flipped on the lowest and on the highest     272 failed    3,720 passed
                       lane is not taken as training; a stream that stops
                       and a new one at another slot phase: the partition
                       locks only on the new one
link (``d2d``)         a marker-like payload, training in the data phase,  12 failed     156 passed
                       a codeword that is no training codeword after the
                       read start, ready slots apart, 300 credits, kept
                       at 1 in every data_next, the first search 512
                       cycles after a core reset
register (``csr``)     an AXI reset 1 or 2 core cycles after the offer     72 failed     6,197 passed
                       edge, valids dropped or kept, for writes of
                       ``LOCK``, ``CTRL`` and each counter, and a read
decoder                the training mark taken with word 2; all 2,048      \-            20,192 passed
                       training codewords (every slot and flag value)
                       come out flagged: 1,779 uncorrectable and 269 with
                       a CRC error, at every expected slot
=====================  ==================================================  ============  ============

The register bench now runs with the block's own clock and reset unit,
whose phase pulse at an AXI reset stretches one AXI cycle.
``make unit-cases`` applies each fault under ``tests/cases/unit_csr_*.patch``
to a copy of the RTL and must see the register bench fail:

=============================================  ===============
Fault                                          Failed checks
=============================================  ===============
hold ignored                                   1,882
``CNT_STATE_LOSS`` left out of clear-all       169
increment in the cycle of clear-all dropped    486
while not held
hold not reset by ``core_rst_n``               11
no saturation                                  272
write strobe in every cycle of a write         406
write without a handshake                      52
=============================================  ===============

The recorded mutant draw of release 1.4 catches 29 of 30 at the partition
(15 of 20 in control logic).
At the top the development run caught 25 of 30 (17 of 20), one short of
the bar; case 7 was then added for survivor 0, and the sign-off run of
commit 97bc22c caught 26 of 30 (17 of 20).
The top's survivors of the development run are:

==========  ===========================================================  ============================================
Survivor    Mutant                                                       Why no port shows it
==========  ===========================================================  ============================================
0           module 3's reference lane taken with bit 3 at 1 when its     caught by case 7 of ``test=repairs``: the
            slot flywheel is loaded                                      flywheel then takes a slot from the wrong
                                                                         half of the module, and the pick searches
                                                                         again
10          bit 3 of a partial sum of syndrome S0 inverted in module 1   a constant added to each of the four words
                                                                         of a codeword cancels in S0
19          bit 5 of module 2's receive write pointer reset to 1         believed equivalent: every later read is
                                                                         placed from the pointer, not from 0
23          a deskew history clock gate's test pin at 1                  the gate only opens more often, and every
                                                                         word read is loaded first
29          module 2's ``held_peer_flags[1]`` at 0                       it reaches only that partition's
                                                                         ``lk_rx_peer_flags``, which drive no load at
                                                                         the top (``make unloaded-pins``)
==========  ===========================================================  ============================================

Of the four left, only survivor 29 is shown by a check; the others rest
on reasoning.
