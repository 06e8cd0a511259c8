=================
Top grid and drop
=================

The first whole sign-off of the top (run D6) failed only the static drop,
by a wide margin:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 3847 s
           fail drop/VDD: 12.616 % (at most 2), 88.3 mV at u_fec0 (59.4, 56.464)
           fail drop/VSS: 29.888 % (at most 2), 209 mV at port_buffer_phy3_rx_data_15_ (388.449, 0)
           note: static, with ideal supplies: VDD at the 62 points of power.sources; VSS at the 69 points of power.sources

Cause
=====

M8 and M9 carry the whole current sideways from the bumps, and in this kit
they are thin: about 0.35 ohm a square, and no strap may be wider than
2 um.
With one 1.6 um strap of each rail every 50 um, only 3 % of each layer
served each rail, and the mesh read about 10 ohms a square.
The feed points made it worse: a bump was one point on its M9 strap, up to
21 um from the nearest M8 strap of its rail (VSS), so its current ran along
a single strap first.
Two layout details added to it.
The bottom row of the gap under the partitions had its VSS rail on the die's
edge, which the gap's M5 straps did not reach, and the drop analysis draws
each partition's whole current (93 mA a rail) from one of its M6 pins, so
the M7 straps that cross that pin set the drop at the partitions.

Fix
===

* M8 and M9 carry a 1.6 um strap of each rail every 5.28 um, at the 1.04 um
  spacing that wide straps need (62 % of each layer).
* Each bump sits where its rail's M9 and M8 straps cross, nearest its cell's
  centre, and is fed over a 16 um pad on every M9 strap of its rail under it
  (``make supply-sources`` writes the points from the layout).
* The gap keeps only the six rows whose rails both meet M5 straps.
* The partition grid's M7 straps over the partitions stand every 4.32 um.

The drop script of the project's own checks was first brought in line with
sign-off: it had given the solver the kit's resistances per micron, which
it took per square, and read several volts; it now sets ohms a square at
minimum width and ohms a cut, and runs the same feed points as sign-off as
its reference.
On D6 its reference read 11.5 % (VDD) and 25.9 % (VSS) against sign-off's
12.6 % and 29.9 %, most of the difference being the power that it was given
(320 mW from sign-off's table and the timer, against sign-off's 368 mW).

Steps
=====

Drop of the own script's reference run (bumps and TSV field), at 319 to
320 mW, on each layout of the top:

====  =====================================================  =======  =======
Run   Grid and feed points                                   VDD      VSS
====  =====================================================  =======  =======
D6    each rail every 50 um, one point a bump                11.5 %   25.9 %
D7    every 10 um, bump at the crossing, one strap fed       3.30 %   3.74 %
D8    every 5.28 um, 16 um pad on every strap under it       2.13 %   2.97 %
D9    six gap rows, M7 over the partitions every 4.32 um     1.69 %   1.83 %
D10   M7 in the strip every 12.5 um                          1.57 %   1.44 %
====  =====================================================  =======  =======

In D8 the worst VDD points were the partitions' pins (13 to 15 mV) and the
worst VSS points the cells on the gap's bottom row (20.8 mV); in D9 the
worst of both were cells in the band above the replay SRAMs of partitions 2
and 3, 12 to 13 mV, which the denser M7 of D10 served.
Each step kept the router's checker at 0 markers and the flow's setup and
hold slack positive (D7 left 0.1 ps of hold in the shift mode, the others
5 ps or more).
On D10 with sign-off's power table, ``make ir-tsv-only`` reads 1.57 % (VDD)
and 1.44 % (VSS) in its reference run against sign-off's 1.65 % and 1.24 %,
and the clean build C1 read the same on the same layout (11.0 and 10.1 mV).
An earlier version of this table gave 1.17 % for the VSS rail of D10, which
no later run of the script repeated.
With the TSV field as the only source, for information, the drop is 65.0 %
(VDD) and 58.7 % (VSS), so the field alone cannot feed this die, and the
bump array that the plan assumes is needed.
