==========================
Clean builds of the bridge
==========================

A clean build is ``make signoff RELEASE=1`` in a fresh clone with an empty
build folder.
It synthesizes and lays out both levels to GDS, runs the whole sign-off of
each level with the release bars (which compare the figures with
``runs/signoff.csv``), the project's own checks, the hand-off views and
their read-back, and every own check on its bad inputs.
C2 is the build of release 1.0.
C7 ran ``make signoff`` without ``RELEASE=1``, so without the release
bars.

Build C1, commit f496479
========================

The build took 2 hours 1 minute and ended with 16 steps passed and one
failed.

========================  ======  =======  =========================================
Step                      Result  Time     Figures
========================  ======  =======  =========================================
views-fec                 pass    164 s    partition synthesized, laid out, 3 views
final-top                 pass    280 s    top synthesized and laid out to GDS
signoff-level-lulua_fec   pass    2387 s   ``SIGNOFF PASS``, 28 passed
signoff-level-lulua_d2d   fail    5807 s   27 passed, levels and record failed
reset-xcheck              pass    3 s
reset-random              pass    126 s    96 partition and 216 top runs
scan-shift-final          pass    40 s     4 and 20 chains
size-report               pass    28 s
handoff                   pass    70 s     port timing within 0.82 ps at 3 corners
handoff-check             pass    172 s    21 read-back checks
flat-timing               pass    489 s    setup +62.6 ps (SS), hold +5.9 ps (FF)
clock-report              pass    275 s    core_clk 370.7 ps, skew 48.4 ps (SS)
area-checks               pass    37 s
ir-tsv-only               pass    989 s    65.0 % with the TSV field alone
check-cases               pass    77 s     8 cases
handoff-cases             pass    4 s      2 cases
layout-check-cases        pass    669 s
========================  ======  =======  =========================================

Both levels' layouts are the ones of runs F9 and D10: the synthesized
netlists and the final DEF files are equal byte for byte to those runs',
and the GDS files differ only in the date of their header.
The layout flow with pinned thread counts therefore repeats exactly from a
fresh clone.

The top's sign-off failed two checks:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail lulua_fec: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       21 of 22 items passed, 0 s
           fail power_mw: 106.14, recorded as 367.79 (within 7.36)

Both have one cause.
The steps ran the top's sign-off as soon as the top was laid out, next to
the partition's, but the top's levels check needs the partition's own run
to have passed on the same GDS, and its power adds each partition copy's
power from that run (4 x 65.41 mW, which 106.14 mW lacks).
The partition's run ended an hour before the top's levels check, but after
the top's power and drop checks had read its report.
Since commit ab9a21b the top's sign-off step waits for the partition's,
and each level's run has the cores to itself.
A clean build repeated at that commit or later is the one that counts.

Slack, electrical, the grid, DRC and LVS of the top passed in C1, with
setup +72.2 ps and hold +5.2 ps as in D10.
Its drop figures are not quoted, since they lack the partitions' current.

After the fix, the top's levels, power and record checks were run again
alone on the build folder of C1 (``--only levels,power,record``), with the
partition's own run in place.
All three passed, and the power is that of the record:

.. code-block:: text

   PASS  power        7 of 7 items passed, 619 s
           note: each lulua_fec counts with the 65.41 mW of its own run
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       2 of 2 items passed, 0 s
   figures: power_mw=367.78

The static drop, run again alone in the same way (``--only power,ir``),
passed with the partitions' current and gave the figures of D10:

.. code-block:: text

   drop/VDD pass 1.6469 % (at most 2), 11.5 mV at u_fec0 (59.4, 56.464)
   drop/VSS pass 1.237 % (at most 2), 8.66 mV at u_fec2 (311.688, 56.08)

Every check of the top has thus passed on the build of C1, but the four
above only in runs of their own after the whole run, and a partial run is
no sign-off: the clean build must still be repeated whole.

A second fault showed in the CI dry run of commit ab9a21b, not in the
clean build: CI builds only the partition's slow view, which the top's
synthesis needs, while the top's configuration names the views of every
corner, so its early sign-off could not run.
``early-lulua_d2d`` now waits for all three views (commit 3a2684d).

Build C2, commit 9b11463 (release 1.0)
======================================

C2 repeated the clean build at commit 9b11463, which holds both fixes of
C1, on a fresh clone with an empty build folder.
It took 2 hours 4 minutes and passed all 17 steps, with ``SIGNOFF PASS``
at both levels under the release bars.

========================  ======  =======  =========================================
Step                      Result  Time     Figures
========================  ======  =======  =========================================
views-fec                 pass    176 s    partition synthesized, laid out, 3 views
final-top                 pass    375 s    top synthesized and laid out to GDS
signoff-level-lulua_fec   pass    1065 s   ``SIGNOFF PASS``, 28 passed
signoff-level-lulua_d2d   pass    5015 s   ``SIGNOFF PASS``, 29 passed
reset-xcheck              pass    2 s
reset-random              pass    129 s    96 partition and 216 top runs
scan-shift-final          pass    48 s     4 and 20 chains
size-report               pass    47 s     211,430 cells in the final layouts
handoff                   pass    88 s     port timing within 0.82 ps at 3 corners
handoff-check             pass    175 s    21 read-back checks
flat-timing               pass    547 s    setup +62.6 ps (SS), hold +5.9 ps (FF)
clock-report              pass    277 s    core_clk 370.7 ps, skew 48.4 ps (SS)
area-checks               pass    46 s
ir-tsv-only               pass    1166 s   65.0 % with the TSV field alone
check-cases               pass    82 s     8 cases
handoff-cases             pass    6 s      2 cases
layout-check-cases        pass    685 s    5 cases
========================  ======  =======  =========================================

The sign-off summaries of the two levels:

.. code-block:: text

   SIGNOFF PASS lulua_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lulua_d2d: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

=========================  ======================  ======================
Figure                     lulua_fec               lulua_d2d
=========================  ======================  ======================
Setup slack (SS)           +123.6 ps               +72.2 ps
Hold slack (FF)            +4.9 ps                 +5.2 ps
Static drop, VDD and VSS   0.79 % and 0.61 %       1.65 % and 1.24 %
Power                      65.41 mW                367.78 mW (bridge)
Mutants caught             29 of 30, 15 of 20      26 of 30, 16 of 20
Synthesized cells          32,159                  29,141
=========================  ======================  ======================

The record check compared every recorded figure of runs F9 and D10 and
found them all within their tolerances, and the slack, drop and cell
figures above are those of C1.
The top's levels check passed on the partition's own run of the same GDS,
and its power counts each partition copy with that run's 65.41 mW.
C2 ran on another machine than C1.
Its partition sign-off took 18 minutes against 40 in C1, where it had
shared the cores with the top's.
Nothing was run again by hand, and the figures in the README come from
this build.

Build C3, commit 0cd22f7 (release 1.1)
======================================

C3 ran ``make signoff`` on a fresh clone of commit 0cd22f7 with an empty
build folder.
It rebuilt release 1.0, applied the patches of release 1.1 to copies of
the RTL and testbench, synthesized the patched top, ran the ECO on the
released top's routed database, and ran the sign-off command on the
partition, the top of release 1.0 and the ECO configuration, each with
its figures recorded, and every own check on both releases.
It took 2 hours 55 minutes and passed all 32 steps.
The two tops' runs went side by side at 7 cores each.

.. code-block:: text

   SIGNOFF PASS lulua_fec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lulua_d2d: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lulua_d2d_bytes: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

=================================  ======  =======  =============================================
Step                               Result  Time     Figures
=================================  ======  =======  =============================================
views-fec                          pass    296 s    partition synthesized, laid out, 3 views
final-top                          pass    523 s    top of release 1.0 laid out to GDS
synth-eco                          pass    10 s     patched top, 29,313 cells
final-eco                          pass    257 s    ECO (run E1), 381 cells added
signoff-level-lulua_fec            pass    1662 s   ``SIGNOFF PASS``
signoff-level-lulua_d2d            pass    6969 s   ``SIGNOFF PASS``, release 1.0
signoff-level-lulua_d2d_bytes      pass    6106 s   ``SIGNOFF PASS``, release 1.1
reset-xcheck, reset-xcheck-eco     pass    4 s      both levels, and the patched top
reset-random, reset-random-eco     pass    225 s,   96 partition and 216 top runs, and 216 on
                                           213 s    the patched top
scan-shift-final, scan-shift-eco   pass    101 s,   20 chains each; the ECO's top chains hold
                                           85 s     3,607 and 3,608 cells
size-report                        pass    66 s     release 1.0
handoff-1.0, handoff-check-1.0     pass    133 s,   release 1.0 views and read-back
                                           272 s
handoff, handoff-check             pass    118 s,   release 1.1 views from the ECO database and
                                           259 s    read-back
flat-timing, flat-timing-eco       pass    796 s,   +62.6 / +5.9 ps, and +35.3 / +3.8 ps
                                           597 s
clock-report, clock-report-eco     pass    400 s,   core_clk 370.7 ps skew 48.4 ps, and 370.8 ps
                                           352 s    skew 48.5 ps (SS)
area-checks, area-checks-eco       pass    47 s,    hold buffers 6.5 % of the top in both, SLVT
                                           62 s     2.0 %
ir-tsv-only, ir-tsv-only-eco       pass    1545 s,  65.00 % and 65.03 % VDD from the TSV field
                                           1459 s   alone
unit-eco, unit-cases               pass    3 s,     register block bench on release 1.1, and on
                                           2 s      its bad input on both releases
check-cases, handoff-cases,        pass    163 s,   every own check on its bad inputs
layout-check-cases                         6 s,
                                           904 s
eco-sources                        pass    1 s      patches applied
=================================  ======  =======  =============================================

The final DEF files of release 1.0 equal those of C2 byte for byte, and
the ECO's DEF those of the development build on which run E1 was made.
The figures of the ECO configuration (see the release 1.1 ECO record)
were recorded by this build into ``runs/signoff.csv``, and those of
release 1.0 came out equal to its record.
C3 recorded its figures, so it did not apply the release bars, which
compare the figures with the record; a run under those bars against the
new record was not made.
Nothing was run again by hand, and the README's figures of release 1.1
come from this build.

Build C4, commit 151dfb0 (release 1.2 before attempt 6)
========================================================

``make signoff RELEASE=1`` in a fresh clone of commit 151dfb0 with an
empty build folder took 2 hours 34 minutes (9,221 s) and ended with 24
steps passed and 2 failed.
The commit holds the layout flow of the development run of commit 9cc995a
(layouts F20 and D20) and the hand-off's model comparison moved into
``make handoff-check``.

=================================  ======  =======  =============================================
Step                               Result  Time     Figures
=================================  ======  =======  =============================================
views-fec, final-top               pass    275 s,   both levels synthesized and laid out to GDS
                                           416 s
signoff-level-lulua_fec            pass    1357 s   ``SIGNOFF PASS`` under the release bars,
                                                    record 22 of 22
signoff-level-lulua_d2d            fail    6269 s   ``SIGNOFF FAIL``: goals 5 of 6, power_mw
                                                    333.27 against at most 331; record 22 of
                                                    22, levels passed
handoff                            pass    102 s
handoff-check                      fail    233 s    models against own port timing: up to
                                                    2.73 ps at ``s_axi_awaddr[5]`` to ``[8]``
                                                    (tolerance 2.0 ps); every read-back passed
handoff-cases, check-cases,        pass    6 s,     every own check on its bad inputs
layout-check-cases, unit-cases,            212 s,
spare-map-cases,                           957 s,
power-breakdown-cases,                     1 s,
lockstep-cases                             1 s,
                                           48 s,
                                           29 s
flat-timing, clock-report,         pass    668 s,
area-checks, size-report,                  402 s,
scan-shift-final, footprint-check          51 s,
                                           58 s,
                                           59 s,
                                           9 s
ir-tsv-only                        pass    1317 s
reset-xcheck, reset-random,        pass    3 s,
unit, lockstep, power-breakdown            335 s,
                                           45 s,
                                           50 s,
                                           79 s
=================================  ======  =======  =============================================

Both levels' synthesized netlists and final DEF files equal those of the
development run of commit 9cc995a byte for byte, and every figure of both
levels came out equal to its record, the bridge's 333.27 mW included.
Under the release bars the pending list does not count, so the open power
goal failed the top, as expected; the hand-off's model comparison failed
as it had on D20.

Build C5, commit c0eea6e (release 1.2)
======================================

``make signoff RELEASE=1`` in a fresh clone of commit c0eea6e with an
empty build folder took 2 hours 18 minutes (8,285 s) and ended with 26
steps passed and none failed.
The commit holds attempt 6 of the power record and the layout flow of the
development run of commit 01a2b51 (layouts F25 and D24); the top's
sign-off ran with no other top sign-off beside it.

=================================  ======  =======  =============================================
Step                               Result  Time     Figures
=================================  ======  =======  =============================================
views-fec, final-top               pass    165 s,   both levels synthesized and laid out to GDS
                                           400 s
signoff-level-lulua_fec            pass    1208 s   ``SIGNOFF PASS`` under the release bars,
                                                    28 passed, record 22 of 22; 56.52 mW
signoff-level-lulua_d2d            pass    5792 s   ``SIGNOFF PASS`` under the release bars,
                                                    29 passed, goals 6 of 6, record 22 of 22;
                                                    bridge 329.67 mW
handoff                            pass    109 s
handoff-check                      pass    179 s    models against own port timing within
                                                    1.18 ps (tolerance 2.0 ps); every
                                                    read-back passed
handoff-cases, check-cases,        pass    6 s,     every own check on its bad inputs
layout-check-cases, unit-cases,            242 s,
spare-map-cases,                           655 s,
power-breakdown-cases,                     0 s,
lockstep-cases                             0 s,
                                           37 s,
                                           21 s
flat-timing, clock-report,         pass    514 s,   flat setup +13.5 ps (SS), hold +6.0 ps (FF);
area-checks, size-report,                  280 s,   core_clk 402.4 ps, skew 50.4 ps, pin spread
scan-shift-final, footprint-check          45 s,    7.4 ps (SS); hold buffers 3.04/5.57/3.66%;
                                           54 s,    footprint 0 differences at both levels
                                           71 s,
                                           12 s
ir-tsv-only                        pass    1118 s   56.11% (VDD) with the TSV field alone,
                                                    1.36% with the bumps and the field
reset-xcheck, reset-random,        pass    3 s,     lockstep: 12 of 12 bench runs equal
unit, lockstep, power-breakdown            196 s,
                                           27 s,
                                           30 s,
                                           60 s
=================================  ======  =======  =============================================

Both levels' synthesized netlists, final netlists and final DEF files
equal those of the development run of commit 01a2b51 byte for byte (the
GDS files differ only in the dates of their library and cell records).
Every figure of both levels equals its record in ``runs/signoff.csv`` to
the record's six significant digits, and the power breakdown equals the
committed power breakdown of release 1.2 below its header.
Times are the whole seconds that the build's log prints; the cases of the
unit bench and of the spare map each took under a second.

Release 1.2
===========

Clean build C5 of commit c0eea6e gave ``SIGNOFF PASS`` at both levels
under the release bars, with the bridge at 329.67 mW (the goal is at most
331 mW, 10.4% under release 1.1's 367.86 mW), the hand-off check and
every own step passing.
Its figures equal the development run of commit 01a2b51 (layouts F25 and
D24), which recorded them.

In C2 to C5, sign-off's ``lock`` check was not applicable, since the
fresh clone had no locked files beside it.
``signoff lock`` run on commit c0eea6e in a checkout beside the locked
files gives:

.. code-block:: text

   pass files: 0 of 8 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

Build C6, commit b2fe709 (release 1.3)
======================================

``make signoff RELEASE=1`` in a fresh clone of commit b2fe709 with an
empty build folder and an empty HOME and environment (``PATH`` and
``FLOW_HOME`` alone) took 2 hours 33 minutes (9,203 s) and ended with 45
steps passed and none failed.
The clone stood beside the locked files, so sign-off's ``lock`` check
applied and passed at all three levels.
The commit holds release 1.2's design and flow unchanged, release 1.3's
patches and ECO stage, and the figures that the development run of commit
319c5cb recorded for the ECO configuration (layout K16); the three
sign-off runs ran one after another.
A first try on commit 46e522a was stopped 14 minutes in, when
``handoff-ctrl`` failed: the manifest of the hand-off names the top's run
from the layout runs table, and that commit's table had no row K16 yet.

=================================  ======  =======  =============================================
Step                               Result  Time     Figures
=================================  ======  =======  =============================================
views-fec, final-top               pass    154 s,   both levels of release 1.2 synthesized and
                                           220 s    laid out to GDS
synth-ctrl, final-ctrl             pass    4 s,     release 1.3's netlist and the ECO stage on
                                           144 s    release 1.2's final top
signoff-level-lulua_fec            pass    761 s    ``SIGNOFF PASS`` under the release bars,
                                                    29 passed, record 22 of 22
signoff-level-lulua_d2d            pass    3426 s   ``SIGNOFF PASS`` under the release bars,
                                                    30 passed, goals 6 of 6, record 22 of 22;
                                                    bridge 329.67 mW
signoff-level-lulua_d2d_ctrl       pass    3838 s   ``SIGNOFF PASS`` under the release bars,
                                                    31 passed, frozen 9 of 9, goals 10 of 10,
                                                    record 22 of 22; bridge 329.68 mW
handoff, handoff-check             pass    59 s,    release 1.2: models within 1.18 ps
                                           121 s
handoff-ctrl, handoff-check-ctrl   pass    45 s,    release 1.3: models within 1.17 ps
                                           112 s    (tolerance 2.0 ps); every read-back passed
flat-timing, flat-timing-ctrl      pass    352 s,   setup +13.5 and +12.7 ps (SS), hold +6.0
                                           383 s    and +6.0 ps (FF)
clock-report, clock-report-ctrl    pass    184 s,   core_clk 402.4 ps, skew 50.4 and 50.3 ps;
                                           198 s    axi_clk 395.8 and 413.9 ps (SS)
area-checks, area-checks-ctrl      pass    26 s,    hold buffers 3.04/5.57/3.66% in both
                                           32 s
scan-shift-final, scan-shift-ctrl  pass    37 s,    20 of 20 chains each; chain 18 of release
                                           24 s     1.3 holds 3,610 cells
footprint-check,                   pass    6 s,     0 differences at both levels, both releases
footprint-check-ctrl                       7 s
spare-map-ctrl                     pass    14 s     44 spares used, 432 left
ir-tsv-only, ir-tsv-only-ctrl      pass    730 s,   56.11% (VDD) with the TSV field alone,
                                           797 s    1.36% with the bumps and the field, in both
lockstep, lockstep-ctrl            pass    21 s,    12 of 12 bench runs equal, each
                                           27 s
unit-ctrl, unit-ctrl-cases         pass    1 s,     5,441 checks passed; the four faults failed
                                           1 s      1,882, 163, 480 and 10 checks
reset-xcheck, reset-random and     pass    1 to     both releases
their -ctrl steps                          145 s
size-report, power-breakdown,      pass    1 to     the size report, the power breakdown, the
unit, the cases of each own check          520 s    unit benches, and every own check on its
                                                    bad inputs
=================================  ======  =======  =============================================

The synthesized netlists, final netlists and final DEF files of both
levels of release 1.2 and of the ECO top equal those of the development
run of commit 319c5cb byte for byte.
Every figure of the three levels equals its record in ``runs/signoff.csv``
to the record's six significant digits.
Times are the whole seconds that the build's log prints;
``bench-sources`` and ``ctrl-sources``, which apply the patches, took 1
and 0 s.

Release 1.3
===========

Clean build C6 of commit b2fe709 gave ``SIGNOFF PASS`` under the release
bars for ``lulua_fec`` and ``lulua_d2d`` (release 1.2) and for the ECO
configuration ``lulua_d2d_ctrl`` (release 1.3), with 0 cells added,
removed, resized or moved, the bridge at 329.68 mW (goal at most 331 mW)
and every own step of both releases passing; its figures equal the
development run of commit 319c5cb, which recorded them.

Build C7, commit 338f170 (release 1.4, without the release bars)
================================================================

``make signoff`` in a fresh clone of commit 338f170 with an empty build
folder took 2 hours 29 minutes (8,936 s) and ended with 25 steps passed
and one failed, ``handoff-check``, which the step summary printed with
its row in ``signoff/pending``.
The run had the session's HOME and environment, not empty ones, and no
``RELEASE=1``; the clone did not stand beside the locked files, so
sign-off's ``lock`` check had nothing to compare (not applicable).
A dry run of ``.ci/run`` ran beside it for its first 44 minutes.

=================================  ======  =======  =============================================
Step                               Result  Time     Figures
=================================  ======  =======  =============================================
views-fec, final-top               pass    281 s,   both levels synthesized and laid out to GDS
                                           540 s
signoff-level-lulua_fec            pass    1603 s   ``SIGNOFF PASS``, 27 passed; 56.10 mW,
                                                    setup +55.5 ps, hold +4.5 ps
signoff-level-lulua_d2d            pass    6105 s   ``SIGNOFF PASS``, 28 passed, goals 6 of 6;
                                                    bridge 326.03 mW, setup +41.0 ps, hold
                                                    +7.1 ps
handoff                            pass    108 s
handoff-check                      fail    226 s    models against own port timing: up to
                                                    +6.60 ps (``s_axi_wvalid`` hold, slow),
                                                    +5.42 ps (typical), +3.96 ps (fast),
                                                    against 2.0 ps; the other 21 read-back
                                                    checks passed
flat-timing, clock-report          pass    599 s,   flat setup +29.7 ps (SS), hold +8.8 ps
                                           297 s    (FF); partition clock-pin spread 7.3 ps
ir-tsv-only                        pass    945 s    55.63% (VDD) with the TSV field alone,
                                                    1.35% with the bumps and the field
area-checks, size-report,          pass    12 to
scan-shift-final,                          73 s
footprint-check, unloaded-pins,
power-breakdown
check-cases, layout-check-cases,   pass    1 to     every own check on its bad inputs
handoff-cases, unit-cases,                 798 s
spare-map-cases,
power-breakdown-cases,
unloaded-pins-cases
reset-xcheck, reset-random, unit,  pass    1 to
bench-sources                              444 s
=================================  ======  =======  =============================================

The synthesized netlists and final DEF files of both levels equal, byte
for byte, those that ``make handoff-folder`` built at commit 4800a77 in the
development checkout on the same machine.
Every sign-off figure of both levels equals its record in
``runs/signoff.csv`` to the five significant digits that the run prints.
