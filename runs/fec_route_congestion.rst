========================================
Partition global route: overflow
========================================

Global routing of ``lulua_fec`` on M2 to M6 with the stock reserve of 25 %
of the tracks on every layer overflowed in a few dozen gcells, all in one
place east of the middle of the core.

Cause
=====

The cells there are the transmit CRC-32 and the Reed-Solomon encoder, a
dense XOR network fed by ``tx_data`` (675 cells in 15 x 12 um, at 49 % of
the area but with many crossing nets).
Every overflowing gcell edge lies in a column under an M5 strap pair
(x = 79.1, 83.5, 87.8 and 92.1 um, a pitch of 4.32 um): the stacked vias
from each strap down to the M2 rails take horizontal tracks there, so those
edges had a capacity of 20 to 22 tracks against 26 beside them.
The router reported free tracks under every one of them:

.. code-block:: text

   violation type: Horizontal congestion
           comment: capacity:20 usage:21 congestion:1
           bbox = (91.7700, 55.2900) - (92.3400, 55.8600) on Layer -

Spreading the cells under the overflowing gcells by one site on each side
and legalizing them again moved cells by at most 2.3 um and left the
overflow as it was, because the demand comes from nets that cross the strap
columns, not from the cell density.

Fix
===

The reserve is taken down where the via stacks already remove tracks:
15 % on M2 and M3, where pin access needs it, and 10 % on M4 to M6.

Before and after
================

================================  ============  ============
Figure                            25 % on all   15 % and 10 %
================================  ============  ============
overflow, first global route      44 edges      0
overflow, after repair            18 edges      0
router markers                    (not run)     0
setup slack after repair, SS      39.5 ps       51.2 ps
================================  ============  ============

The partition also gained a buffer on every port between these two runs
(see the port buffer record); with 20 % on M2 and M3 that netlist left one
edge over by one track.
The detailed route of the final layout closed with no marker, which
is the check that the smaller reserve still serves.
A lower placement density over the checksum logic, or vias from M5 to M2 on
every other rail only, would give the tracks back without a smaller
reserve; both belong to the placement and grid stages.
