===================
Release 1.4: record
===================

Release 1.4 repairs seven faults of release 1.3 and lays both levels out
again (runs F26 and D25).
This record gives each fault's cause and repair, the rules that the model
and the bench changed on the way, and the sign-off of the development run
of commit b95f37d.

Faults and repairs
==================

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Repair
   * - a flit whose payload looks like the marker is never delivered
     - the partition marked any codeword with the marker on every enabled
       lane as training, and a slot marked by some modules only was bad
     - in the data phase a module's training mark counts only with a
       failed decode or CRC (all 2,048 training codewords fail one, by the
       decoder's unit bench)
   * - a far-end reset in the search can leave the link in train with all
       modules locked
     - a pick whose slots lay apart went back to waiting, and a locked
       partition never searched again
     - the failed pick starts every partition's search again
   * - the loss-of-state exchange loses or doubles flits
     - flags from one lane, kept set at the first data slot whatever the
       partner had read, *E* kept at the side that said kept = 0, and
       alignment on codewords of a stream that had stopped
     - flags only from agreeing lanes, kept = 0 until the partner's
       data_next or kept = 0, data_next only with kept = 1, one loss for
       each partner reset, *E* restarted with the loss, a search that uses
       only words written after it starts, a lost stream that retrains,
       and the first search after a core reset held off by ``REPLAY.timer``
   * - an acknowledgement that frees a full window is used a slot late
     - the window test read N - A registered from the cycle before
     - the room after the incoming acknowledgement is worked out a cycle
       ahead
   * - receive credit beyond 255 is dropped
     - an 8-bit count that ignored a pulse at 255
     - a 16-bit count
   * - an AXI reset against a write: a write without a handshake acts, or
       acts twice
     - the commit did not look at the valids, and the core strobe followed
       the divider's phase, which the reset's phase pulse stretches
     - commit only on a handshake, and one strobe a write from a core copy
       of the pending flag
   * - ``scan_en`` timed in no mode
     - case analysis on ``scan_en`` in both modes
     - an input delay in the shift mode at both levels, the partition's
       view leaving the pin free, and hold repair of the partition's tree
       with it free

Rules changed on the way
========================

The first form of the repaired training rules had kept become 1 when the
receive side entered the data phase, on the reasoning that the partner
sends data_next only after it has read kept = 0.
The training model (the plan, section Model check) found 22 steps in
which that fails: the partner, still aligned on this end's stream from
before a core reset, sends data_next with kept = 1; the reset end locks on
it, sets kept = 1, and the partner never takes the loss, so a flit is lost.
The bench's case 3b found the same with the far end as the reset end.
The repair holds the first search after a core reset off by
``REPLAY.timer`` cycles, which exceed the round trip, so that nothing the
partner sent before it read the reset is aligned on.
The model passes with it (``states_search_at_reset`` is the run without
it), and power-on link-up grows by 512 cycles.

As first written, a codeword that is no training codeword after the read
start retrained the link at once.
That looped in ``test=skew``: the oldest reported slot was the far end's
last data flit before it fell back, so every read start met a data flit.
Codewords ahead of the first training codeword after the read start are
now passed over.

A one-bit echo of the partner's kept in data_next was tried in the model
instead of the hold-off and failed in 30 steps: two resets of one end
could not be told apart.

Layouts and sign-off
====================

The development run (``make signoff`` on commit b95f37d, with the
hand-off targets of commit bfec4d2) laid out both levels, signed off each
and ran every own script.
The flow's own figures of the layouts are in the layout runs table (F26
and D25).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition (F26)
     - Top (D25)
   * - Verdict, development run
     - ``SIGNOFF PASS``, 28 checks passed
     - ``SIGNOFF FAIL``: 28 passed, mutants failed
   * - Verdict, commit 97bc22c
     - ``SIGNOFF PASS``, 28 checks passed
     - ``SIGNOFF PASS``, 29 checks passed
   * - Setup, SS; hold, FF (functional mode)
     - +55.5 ps; +4.5 ps
     - +41.0 ps; +9.0 ps
   * - Setup, SS; hold, FF (shift mode, ``scan_en`` free)
     - +957.9 ps; +5.9 ps
     - +955.7 ps; +7.1 ps
   * - Power (TT, workload)
     - 56.10 mW
     - 326.03 mW for the bridge (top's own 101.64 mW)
   * - Cell area
     - 6,323.2 um2 (at most 6,459)
     - 8,332.1 um2 (at most 8,713)
   * - Static drop, VDD and VSS
     - 0.67% and 0.69% (at most 1%)
     - 1.41% and 1.06% (at most 2%)
   * - Mutants, all and control logic
     - 29 of 30, 15 of 20
     - 25 of 30 (against 26), 17 of 20; 26 of 30 and 17 of 20 at 97bc22c
   * - NAK to replay; flit interval
     - 6 cycles; 4.0
     - 6 cycles; 4.0

Lines from the sign-off reports::

  slack setup/func/SS | 0.041048 ns (at least 0), fab_rx_credit to u_link_rx.credits[14]$_DFFE_PP_/D
  slack hold/func/FF | 0.00895 ns (at least 0), u_replay.g_slice[3].read_data$_DFF_P_/QN to u_replay.g_slice[3].new_data[144]$_DFF_P_/SI
  slack hold/shift/FF | 0.007087 ns (at least 0), s_axi_wdata[1] to u_csr.write_data[1]$_DFFE_PP_/D
  ir drop/VDD | 1.4127 % (at most 2), 9.89 mV at u_fec0 (59.4, 56.464)
  mutants all | 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  mutants all | 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)   [commit 97bc22c]
  goals power_mw | 326.03 (at most 331)

The top's worst setup path is the new 16-bit receive credit count, fed by
``fab_rx_credit``.
Own scripts on the same layouts: flat timing +29.7 ps (SS) and +8.8 ps
(FF); ``core_clk`` 382.9 ps with a skew of 50.5 ps, ``axi_clk`` 384.7 ps
and 31.5 ps, receive clocks 202.8 ps and 20.8 ps, partition pin spread
5.6 ps (SS); hold buffers 2.86%, 6.01% and 3.64%; footprint equal at both
levels; 4 of 4 and 20 of 20 chains shift; the resets from random start
states and the four-state reset simulation pass.

On a trial layout of release 1.3's RTL with the new shift constraints,
hold from ``scan_en`` had been -3.0 ps in the partition and -20.3 ps at the
top (FF) before the partition's tree got hold repair; those layouts are
not in the layout runs table.
The development run's top caught 25 of 30 mutants against a bar of 26.
Survivor 0 sets bit 3 of module 3's reference lane where the slot
flywheel is loaded, so the flywheel takes a slot from the other half of
the module; with the halves a few words apart the pick finds the slots
apart and searches again, and a retrain takes 263 to 851 cycles instead of
159 to 167.
Case 7 of ``test=repairs`` (commit 97bc22c) splits the lanes that way and
bounds the retrain at 250 cycles, and fails 6 checks with the mutant.
A longer time for the equivalence proofs (``patience = 3``) was tried once
and proved no more survivors.
Both levels were signed off again at commit 97bc22c on the same layouts,
with their figures recorded again: the partition gave ``SIGNOFF PASS`` with
the same figures, and the top gave ``SIGNOFF PASS`` with 29 checks passed, 26 of 30 mutants
caught (survivors 10, 19, 23 and 29) and every other figure as before.

What failed or was not checked
==============================

* Four of the top's mutants survive, and only survivor 29 is shown to
  change no port (``make unloaded-pins``).
* ``make handoff-check``: the bridge's timing models differ from its own
  port timing by up to 6.60 ps (``s_axi_wvalid`` hold, SS) against 2.0 ps,
  the models the stricter; ``make signoff`` ends with this step failed.
* Case 3e of ``test=repairs`` fails when run alone; case 3b passes on
  release 1.3 too.
* No clean build of release 1.4, and no run under the release bars.
* The power figure is release 1.2's goal (at most 331 mW), kept as a goal;
  no new power goal was set for release 1.4.
