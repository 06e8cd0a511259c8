=========================
Power of release 1.2
=========================

Release 1.2 must draw at most 331 mW in sign-off's workload, 10% under the
367.86 mW of release 1.1 (clean build C3, commit 0cd22f7), with the same
function, ports, outline and pins.
The full breakdown of release 1.1 by level, kind, unit, register group and
buffer group is in ``runs/power_release_1.1.rst``, written by
``scripts/power_breakdown.py`` from C3's sign-off folders; ``make
power-breakdown`` writes the same tables for a new build.

Where the power goes in release 1.1
===================================

=================================================== ============ ========== ========
Kind (mW)                                           Partition    Top, own   Bridge
=================================================== ============ ========== ========
SRAM clock pins (1.345 pJ an edge of each pin)      21.52        21.52      107.6
SRAM power assumed by the requirements              12.00        48.00      96.0
Register clock pins (estimate from Liberty)         9.59         8.51       46.9
Data registers                                      7.34         8.04       37.4
Clock tree buffers and clock gates                  4.26         4.90       21.9
Logic                                               5.81         2.22       25.5
Repair and port buffers                             2.80         8.67       19.9
Hold buffers                                        1.45         3.20       9.0
Leakage and the rest                                0.64         1.16       3.7
Total                                               65.41        106.22     367.86
=================================================== ============ ========== ========

The bridge column counts the partition four times.
Over half of the bridge's power (203.6 mW) is in the SRAMs, and the design
cannot lower it: every SRAM is enabled in over 95% of the workload's
cycles (the deskew register files' read and write enables are high 98.9%
and 99.4% of the time, the replay SRAMs' chip enable 95.7%), and the
requirements' ``macro_mw`` is a fixed figure.
What the design can change is the 164 mW of standard cells, 125 mW of it
in the four partitions.

The largest consumers that the design can change:

* the codeword delay line of ``fec_correct``, 17 stages of 256 bits that
  shift every cycle: 8.83 mW in each partition (35.3 mW in the bridge),
  5.71 mW of it on clock pins, with its share of the clock tree;
* the top's six 960-bit pipeline registers (``u_replay`` write, new and
  sent data, ``u_link_tx`` slice data, ``u_link_rx`` slice and fabric data),
  about 2 mW each, all loaded every cycle in the workload;
* the top's buffers: 2,456 slew buffers between ``new_data`` and
  ``sent_data`` (1.84 mW), 2,519 fabric input hold buffers ahead of the
  gated beat registers (1.38 mW), 1,461 repair buffers on the replay SRAM
  inputs (1.21 mW);
* the receive capture hold buffers in each partition, 2,227 cells
  (1.03 mW), which pad the PHY inputs to the receive clock's insertion;
* the deskew history registers, 768 bits shifting every cycle
  (1.58 mW in each partition), which the lane alignment reads at four
  delays.

Changes, estimates and outcomes
===============================

Each estimate was written before the run that tried the change.
Outcomes are sign-off's ``power_mw`` of the partition (``--only power`` on
the layout runs named, then the whole run).

====  ==============================================  =====================  =======================  =======
Try   Change                                          Estimate               Outcome                  Run
====  ==============================================  =====================  =======================  =======
A1    delay line as four clock-gated lines, each      6.5 mW a partition,    5.96 mW a partition      F12
      clocked one cycle in four, with 4:1 taps        26 mW in the bridge    (65.41 to 59.45),
                                                                             23.8 mW in the bridge
A2    power recovery on paths with slack (setup       0.5 mW a partition,    0.35 mW a partition      F13
      margin 20 ps) ahead of hold repair, at both     0.7 mW at the top      (59.45 to 59.11,
      levels; spare cells added                                              spares included)
\-    the partition's core held at release 1.1's      none expected          0.66 mW more             F15
      112.320 um square (footprint)                                          (59.77)
A3    hold padding with the kit's hold buffers        0.8 mW a partition,    1.12 mW a partition      F16,
      (HB1 to HB4xp67, RVT) instead of BUFx2 and      1.9 mW at the top,     (59.77 to 58.65),        D15
      BUFx4, at both levels, the top's fabric         5.1 mW in the bridge   0.98 mW at the top
      input chains included                                                  (105.86 to 104.88),
                                                                             5.5 mW in the bridge
A4    deskew history words clock-gated by lane:       0.9 mW a partition,    1.34 mW a partition      F17
      while the link runs, a word of a lane is        3.6 mW in the bridge   (58.65 to 57.31),
      clocked only below the lane's delay (48                                5.4 mW in the bridge
      clock gates of 16 registers)
A5    timing-driven global placement keeps none of    1.0 mW a partition,    0.09 mW a partition      F18,
      its own buffering under ideal clocks (3,684     1.0 mW at the top,     (57.22); the top         D16
      rebuffers in the partition, 4,930 at the        5 mW in the bridge     0.44 mW worse
      top); the repairs behind the clock tree add                            (105.32) and setup
      what the real timing needs                                             +6.3 ps: taken back
A6    clock gates wherever registers or SRAMs hold    0.5 mW a partition,    0.61 mW a partition      F25,
      behind an enable: synthesis turns each enable   1.0 mW at the top,     (57.13 to 56.52),        D24
      of 4 register bits or more into a clock gate    3.0 mW in the bridge   1.14 mW at the top
      (test enable on scan_en), and each SRAM clock                          (104.75 to 103.61),
      pin is gated by its enable                                             3.60 mW in the bridge
====  ==============================================  =====================  =======================  =======

A1 keeps the delay line's 4,096 registers of stages 0 to 15 but loads each
only once in four cycles, and it halves the clock tree's leaf power under
the four clock gates.
The taps cost 256-bit 4:1 multiplexers at delays 11 and 15 (and a few bits
at 12 and 13), which added 128 um2 in synthesis.
Its first layout (F11) needed 2,295 more hold buffers, all on the scan
inputs of the lines, where the chains crossed from one gated tree to
another; stitching the chains behind each clock gate together (as at the
top) removed them (F12).

A3 found its cause in the path reports of F15: each PHY input reached its
receive capture register through ten BUFx2 and BUFx4 cells, about 11 ps
each at the fast corner, and the flow's cell list left out the kit's
hold buffers with every other fractional-drive cell.
An HB4xp67 gives about 2.3 times a BUFx2's delay for under a third of its
internal energy a transition, in the area of a BUFx4.
Hold repair now takes HB1xp67 to HB4xp67 (RVT) and the rest of the flow
still leaves them out; the top's fabric input chains use HB4xp67 at about
28 ps a step.

A4 gates the 48 history words of ``fec_deskew`` (16 lanes, three words
each) by the lane's delay while the link runs (the plan, section RTL
freeze).
A gated word still draws the power of its data pin when the word before it
changes, so the saving is the clock pins of the words above each delay and
the data pins of the words above the delay plus one.

A5 removes the buffering that timing-driven global placement made under
ideal clocks: 3,684 cells in the partition (F17) and 4,930 at the top (D15), most of
them rebuffering the fanout of the transmit checksum, the Reed-Solomon
encoder and the correction logic, whose data toggles every cycle.
The repairs behind the clock tree add back only what the propagated clocks
need.
In the partition (F18) they did so by sizing up the drivers instead: the
repair and port buffers fell from 3.28 to 2.58 mW, but the data registers
and logic that now drive the fanout rose by 0.6 mW, and the slower paths
to the partition's outputs cut the top's setup slack from +42.4 to
+7.3 ps (D17).
At the top (D16) most buffers come from the repairs after placement
anyway, and the run drew more.
A5 is taken back at both levels.

A6 takes two places that the breakdown of release 1.2 leaves: the
registers whose enables synthesis keeps as a multiplexer, and the SRAMs,
whose Liberty charges 1.345 pJ for each clock edge whether the SRAM is
enabled or not.
A trial synthesis with clock gating found 705 register bits behind 90
gates in the partition and 326 bits behind 62 gates at the top (sets of
4 bits or more).
At about 1.1 uW a register clock pin and 0.3 uW of leaf wire at 1 GHz
(TT), with the enables taken as low in 80% of the cycles, and about
4 uW for each gate's own clock pin, that is about 0.35 mW a partition
and 0.15 mW at the top.
The replay SRAMs' chip enable is low in 4.3% of the workload's cycles,
which gates 0.93 mW of their clock pins, and the deskew register files'
enables are low in 1.1% (read) and 0.6% (write) of the cycles, 0.18 mW a
partition; less the gates' own clock pins, about 0.85 mW at the top and
0.14 mW a partition.
A gated SRAM holds its read data where the ungated model returns an
unknown word or its old one, and no read data is used in a cycle after
its enable was low, so the ports do not change.

The first layouts of A6 (F21 to F23, D21) showed what the SRAM gates cost
in the clock tree: each gate adds 70 to 85 ps with the SRAM's pin behind
it, so a gate hung where the SRAM's buffer had hung clocked the register
files up to 106 ps after the partition's registers; the partition's
timing view carried that latency (its largest clock latency rose from 189
to 225 ps), the top's tree was balanced to it and clocked the top's
registers 22 ps later, and 1,130 hold buffers grew before the receive
slices.
That first top drew 104.53 mW, so the hold buffers took most of the
replay SRAMs' saving.
The flow now moves each SRAM gate up the clock tree to the net whose
arrival plus the gate's delay comes nearest its clock's register mean
(within 5 to 30 ps), and F25 and D24 have the hold buffers and clock
latencies of F20 and D20 again.
Against the estimate, the partition saved 0.61 mW (0.5 estimated) and the
top 1.14 mW (1.0 estimated).

Where release 1.2 stands
========================

The whole sign-off of release 1.2 with attempt 6 (development run of
commit 01a2b51, layouts F25 and D24) gives:

=======================================  ==========  ===========  ===========  ======
Figure (mW)                              Release     Release 1.2  Release 1.2  Run
                                         1.1 (C3)    before A6    (A6)
=======================================  ==========  ===========  ===========  ======
Partition                                65.41       57.13        56.52        F25
Top, own cells and replay SRAMs          106.22      104.75       103.61       D24
Bridge (top's own and 4 partitions)      367.86      333.27       329.67       D24
=======================================  ==========  ===========  ===========  ======

The bridge draws 38.2 mW (10.4%) less than release 1.1, and meets the goal
of 331 mW with 1.3 mW to spare.
The column before A6 is the development run of commit 9cc995a (layouts F20
and D20), which clean build C4 repeated exactly; clean build C5 of commit
c0eea6e repeated the column A6 exactly, with ``SIGNOFF PASS`` at both
levels under the release bars.
The breakdown of release 1.2 by the same rules as release 1.1's is in
``runs/power_release_1.2.rst`` (``make power-breakdown`` on the run of
attempt 6).

What limits the saving further: 203.6 mW of the bridge is in the SRAMs'
clock pins and the SRAM power that the requirements assume, and every SRAM
is enabled in over 95% of the workload's cycles, so gating their clocks
can save only about 1.6 mW (A6's estimate for them; A6 was not measured
part by part); of the standard cells, most of what is left is in
registers, logic and buffers on data that changes every cycle (the six
960-bit pipeline registers of the top, the partition's transmit and
receive words), and registers behind a clock gate still draw the power
of their data pins when their inputs change (2.4 mW in the top's transmit
buffer).
The candidate that remains untried is smaller port buffers (about 0.2 mW a
partition by the Liberty of BUFx2 against BUFx4, but they change both
levels' port timing).
