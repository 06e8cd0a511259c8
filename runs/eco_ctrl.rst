===================================================
Release 1.3: counter hold and clear-all by spares
===================================================

Release 1.3 adds ``hold_counters`` (``CTRL[2]``) and ``clear_counters``
(``CTRL[3]``) to release 1.2 as a metal-only ECO on the routed and filled
top of release 1.2 (layout D24, which clean build C5 repeated byte for
byte).
Only spare cells of D24 take part: no cell is added, removed, resized or
moved, fill included, and signal wiring changes on M1 to M7 only.
The partition, its GDS and its views are those of F25.
The stage is ``flow/lulua_d2d_ctrl/eco.tcl``, and its edits come from
``flow/lulua_d2d_ctrl/patch.py``, which writes them from release 1.2's
final netlist and DEF.

Patch
=====

The RTL change is ``eco/ctrl/rtl.patch`` on the register block.
``flow/lulua_d2d_ctrl/cones.py`` compares the next state of every register
of the resynthesized release 1.3 with that of release 1.2's synthesis, by
bit-parallel simulation from the same register and port values, and finds
these cones changed or new (278 of 14,433 registers):

==================================  =========  ==========================================
Registers                           Count      Change
==================================  =========  ==========================================
``u_csr.counter[*][*]``             256        clear ORed with clear_all
``u_csr.increment[*][*]``,          13 and 4   cleared while ``hold_counters`` will be 1
``u_csr.bytes_increment[*]``                   in the next cycle (the other 8 increment
                                               bits are constant 0)
``u_csr.s_axi_rdata[2]``            1          reads ``hold_counters`` at word 0
``u_csr.hold_counters``             1 (new)    the field
``u_csr.ctrl_offered``,             2 (new)    a write of CTRL with byte strobe 0, and with
``u_csr.clear_offered``                        bit 3, decoded from the low word bits as it
                                               is offered
==================================  =========  ==========================================

The patch does not copy the resynthesized cones.
``patch.py`` finds, by the same simulation, the nets of release 1.2 that
already carry the terms that the change needs (the core reset of the
increment registers, each counter's clear, the strobe of words 0 to 15,
the read decode of word 0, the read data of bit 2), checks each by its
logic function, and writes the change around them:

* each counter's clear takes clear_all at the first gate that makes it
  (its root), so that the clear keeps its depth: an OAI21 or AOI21 in place
  of a NOR2 or NAND2 root, an OAI21 or AOI21 fed by the root's latest input
  and a gate of its early inputs in place of a NOR3, AND3 or NAND3 root,
  and a NOR2 or NAND2 after an AOI21 term;
* the increment registers' reset term becomes reset or ``hold_next``;
* ``s_axi_rdata[2]`` takes ``hold_counters`` at word 0;
* the three new registers are spare flops: ``hold_counters`` on the core
  clock, and the two offered decodes on the gated clock of ``write_word``,
  so that they load with it.

It then simulates the patched netlist against release 1.3's next states at
every register and output that the patch reaches (280 register pins) and
fails on any difference.

Spares
------

Each gate takes the nearest free spare that can give its function (a
NAND2, NOR2, AOI21, OAI21, AOI22 or OAI22 with pins joined gives an
inverter, NAND2 or NOR2, and OA22 or AO22 an OR2), gates on the clears'
late paths first, then clear_all, then their early helpers, then the rest,
and the read of ``CTRL`` last.
The table of spares used, with their roles and distances, is written to
``build/lulua_d2d_ctrl/patch.tsv`` and the spare map below.

=================  =====  =================================================
Kind               Used   Roles
=================  =====  =================================================
SDFHx1             3      ``hold_counters`` (``spare_flop_20``),
                          ``clear_offered``, ``ctrl_offered``
NAND2x1            10     clears, offered decode, increments' reset term,
                          read decode
INVx1              10     clears, offered decode, CTRL write
NOR2x1             9      clears, clear_all, offered decode, ``hold_d``
OAI21x1, OAI22x1   3, 1   clears of counters 0 to 3
AOI21x1, AOI22x1   3, 2   clears of counters 4, 5 and 7, read data, clear
                          terms
OA22x2, AO22x1     2, 1   clear_all inverted, ``hold_next`` inverted, read
Total              44     of 476 spares (432 left)
=================  =====  =================================================

Each spare lies on average 18 um and at most 56 um (the read of
``CTRL``, whose path has 0.5 ns to spare) from the middle of the cells
that its pins reach.
The spares near the counters (19 within 17 um of the register block's
middle) are fewer than the clears' gates, so the gates on the clears'
late paths take them first.

.. image:: lulua_d2d_ctrl.png
   :width: 700
   :alt: spares used by the ECO in red and the rewired nets in yellow over the released placement

The picture shows the 44 spares used in red and the nets that the ECO
rewired as yellow lines between their pins, over release 1.2's placement:
the counters' clears and the increments' reset term around the register
block at x 231 to 251 um and y 138 to 160 um, and the decode of the
offered CTRL write from ``write_word``'s inputs near the AXI pins on the
north edge.
``runs/lulua_d2d_ctrl_routed.png`` shows the routed ECO top, and
``runs/spares_lulua_d2d_ctrl.tsv`` is its spare map (``make
spare-map-ctrl``), with each used spare's role and 432 spares left: 29
AO22, 35 AOI21, 28 AOI22, 30 BUF, 66 INV, 58 NAND2, 59 NOR2, 28 OA22, 35
OAI21, 29 OAI22 and 35 scan flops.

Clock and scan
--------------

``spare_flop_20`` joins ``clknet_leaf_49_core_clk``, the leaf of the
counters beside it (21 sinks before, 22 after); its load moves the leaf's
arrivals by 0.4 ps and their spread not at all.
The two offered flops join ``clknet_leaf_1__16547_``, the gated AXI clock
of ``write_word[0]`` to ``[3]`` (4 sinks before, 6 after), 55 um south of
it beside the counters: the leaf's own sinks arrive 3.2 ps later and the
two new flops 8.3 ps after them, on paths from the AXI to the core domain
with 0.5 ns or more to spare.
Each flop is stitched into chain 18 by rewiring, ahead of a register on
its own leaf whose scan predecessor is on that leaf as well, and takes
that register's scan enable, so no lockup latch is needed.
Chain 18 goes from 3,607 to 3,610 scan cells and no longer inverts, and a
load now takes 3,610 shift cycles.

Estimate and outcome
====================

The record was written after the layout runs of the stage, K1 to K16, and
was not committed before the first of them.
The estimate below is the plan of K1 as its patch table gave it.

====================================  ===================================  =========================================
Figure                                K1 (plan)                            K16 (outcome)
====================================  ===================================  =========================================
Spares used                           28 gates and 1 flop                  41 gates and 3 flops
Nets routed again (flow)              69                                   102
Setup slack of the new paths (SS)     the clears' slack in release 1.2     +35.8 ps at least (counter 6's clear);
                                      (179 to 357 ps at their roots) less  K1 missed by 400.3 ps
                                      a gate or two
Worst setup and hold of the top       those of release 1.2, +19.5 ps and   +19.5 ps and +8.4 ps (unchanged)
(flow's extraction)                   +8.3 ps
Hold buffers and detours added        none                                 none
====================================  ===================================  =========================================

Sign-off
========

The ECO configuration ``lulua_d2d_ctrl`` includes the top's locked limits
unchanged, reads release 1.3's RTL and bench, its resynthesized netlist and
the ECO's DEF and GDS, and compares the layout with release 1.2's routed
and filled DEF under ``[frozen]``.
Its whole run with the figures recorded (``make
signoff-level-lulua_d2d_ctrl``) in the development run of commit 319c5cb
took 53 minutes and gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  bench        19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       9 of 9 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS lulua_d2d_ctrl: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` found 0 changes in the base layers, ports, pins, pin order,
outline and the layers M8, M9, V7 and V8, and counted 0 cells added,
removed, resized and moved, with 106 nets rerouted: the 102 that the
stage routed again (34 new nets and 68 whose pins changed) and four
(``_03903_``, ``net16446``, ``net17659`` and ``net5473``) whose pins did
not change but whose wires the router moved, as a comparison of the two
DEF files' nets shows.
``equiv`` proved all 14,441 registers and 2,030 outputs of the final
netlist equal to the resynthesized netlist, and ``rtl`` all 14,435
registers to release 1.3's RTL, with ``scan_en`` at 0.
The bench ran the 12 runs of release 1.3's design description, including
``test=counters``.

==========================================  ==============  ==============
Figure (sign-off and own checks)            Release 1.2     Release 1.3
                                            (D24, C5, C6)   (K16, 319c5cb)
==========================================  ==============  ==============
Setup slack, SS (function)                  +15.3 ps        +13.7 ps
Hold slack, FF (function and shift)         +6.0 ps         +6.0 ps
Flat setup (SS) and hold (FF)               +13.5, +6.0 ps  +12.7, +6.0 ps
Cells added, removed, resized, moved        \-              0, 0, 0, 0
Nets rerouted                               \-              106
Bridge power (goal at most 331 mW)          329.67 mW       329.68 mW
Standard-cell area (goal at most 8,713)     8,210.2 um2     8,210.2 um2
Static drop, worst rail (VDD)               1.42%           1.42%
NAK to replay (at most 8 cycles)            6               6
Mutants, recorded draw                      26/30, 17/20    26/30, 17/20
Core clock insertion and skew (SS)          402.4, 50.4 ps  402.4, 50.3 ps
Partition clock-pin spread (SS)             7.4 ps          7.4 ps
AXI clock insertion and skew (SS)           395.8, 26.4 ps  413.9, 44.4 ps
Receive clock insertion and skew (SS)       197.3, 17.3 ps  197.3, 17.3 ps
Hold buffers, top and flat                  5.57%, 3.66%    5.57%, 3.66%
SLVT share, top                             2.31%           2.31%
Models against own port timing              1.18 ps         1.17 ps
==========================================  ==============  ==============

The worst setup path of both releases runs from ``scan_in[14]`` to
``u_fec3``'s scan input, through the same two buffers with the same
delays; the ECO does not rewire it.
The port's input delay counts from the clock pin of the core register
whose arrival lies nearest the core clock's mean arrival, as the
constraints choose it from the layout.
The ECO's new sinks and loads moved that mean, so the reference moved from
``u_fab_tx.g_beat[2].data[453]`` (late arrival 393.5 ps at SS) in release
1.2 to ``u_fab_tx.g_beat[5].data[892]`` (395.1 ps) in release 1.3, and the
slack fell by those 1.6 ps (C6's sign-off of release 1.2 against the
development run's of release 1.3).
Flat timing's worst path, from ``scan_in[12]`` into ``u_fec3``, is an
input budget too and fell by 0.8 ps; its reference register was not
compared.
The worst hold path, inside the training unit, is the release's.
The AXI clock's largest insertion, 413.9 ps (SS), is now at
``spare_flop_15``, one of the two offered flops on the gated leaf of
``write_word``, with a skew of 44.4 ps; its paths cross to the core domain
with 0.5 ns or more to spare.

Trials
======

Each trial ran the whole stage on the development build (2 to 3 minutes:
detailed routing of the changed nets takes under 5 seconds) and was
judged on the slack of the counters' clears after extraction.

* K1 decoded the CTRL write from the terms of the release's decode and
  ORed clear_all in after each clear's root: 6 gates in series after the
  decode missed by 400 ps.
* K2 and K3 built clear_all beside its complement; a new load 36 um from
  a NAND2xp33 of the release took its slew to 816 ps (-673 ps), and
  placing new gates beside weak drivers gave -255 ps.
* K4 and K5 decoded word 0 again from write_word's strong buffers
  (-70 ps); a clear_all inverter driving 7 gates 20 um apart lost that
  again (-260 ps).
* K6 and K7 moved the decode of the CTRL write to the AXI side, into spare
  flops loaded with write_word, and gave clear_all one copy per group of
  counters (-231 ps with one flop in the north strip, -78 ps with two
  beside the counters).
* K8 to K14 tried where the strobe comes from (write_pending and the clock
  phase, the release's strobe of words 0 to 15, a buffered copy of it),
  clear terms that keep their depth by taking clear_all at the root's
  latest input, and which gates take the scarce spares near the counters;
  loads on the release's strobe net and on write_pending's output, and
  spares 30 to 45 um away, cost 8 to 137 ps.
* K15 took the CTRL write from the positive strobe at the counters and
  met timing (+19.4 ps, new paths +32.4 ps or more), but sign-off's
  ``equiv`` failed on 275 registers: the RTL of that trial decoded all ten
  word bits into the offered flops while the layout takes the upper six
  from the strobe, and ``u_csr.hold_counters`` had no partner, since a
  register whose next state reads itself is paired only by name.
  With the spare renamed in a copy of the layout, ``frozen`` counted one
  cell added and one removed, although its base layers passed.
* K16 is K15 with the RTL that the layout implements: the offered flops
  hold the low four word bits, the upper six come with the strobe, the
  retrain register keeps release 1.2's decode, and the register of
  ``hold_counters`` stands in the top as ``spare_flop_20``.
  ``equiv``, ``rtl``, ``structure`` and ``frozen`` passed on it before the
  whole run.
