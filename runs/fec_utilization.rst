=========================
Partition utilization
=========================

The partition was sized for 54 % utilization from the area with scan, so it
started at the target and grew with every repair.
The own area check holds the final layout to 54 +/- 4 %, and run F8 missed:

.. code-block:: text

   floorplan            53.8 %
   global placement     56.2 %
   final layout         60.8 %   (area check: partition utilization MISS)

Cause
=====

Electrical and setup repair at placement added 4.5 % to the area with scan,
and the clock tree, hold buffers and the later repairs 13 % by the final
layout.
None of it was in the size.

Fix
===

The floorplan now sizes the core for the area with scan plus 8.7 %, the mean
of the growth at placement and at the final layout in F8, so that the target
holds halfway and both ends stay within the band.
The core went from 108.000 to 112.320 um square, the die to 114.480 um, and
the top's die from 479.952 x 239.760 to 497.232 x 248.400 um, with the
channels unchanged at 11.664 um.

Results
=======

========================  ==========  ==========
Figure                    F8          F9
========================  ==========  ==========
core (um)                 108.000     112.320
floorplan                 53.8 %      49.7 %
global placement          56.2 %      51.8 %
final layout              60.8 %      56.2 %
cells                     40,509      40,066
setup, slow (flow, ps)    109.4       107.4
hold, worst (flow, ps)    2.7         2.1 (shift FF)
sign-off                  partial     SIGNOFF PASS
========================  ==========  ==========

The whole sign-off of F9 passed every check (28 passed, the rest not
applicable), with setup slack 123.6 ps, hold slack 4.9 ps (FF) and a drop of
0.79 % at most (limit 1 %); its figures are in ``runs/signoff.csv``.
The top was laid out again on it as run D6.
