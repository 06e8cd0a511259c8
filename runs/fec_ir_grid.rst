=============================================
Partition supply grid over the register files
=============================================

The four register files of ``lulua_fec`` take their supply on M4 bars, 19 for
each net, which run across the full width of the file (8.17 um) at a pitch of
1.536 um.
The partition's grid reaches them from the M6 supply pins through the core's
M5 straps, one pair every 4.32 um.

Cause
=====

Sign-off of run F6 found the largest static drop in the middle of a register
file:

.. code-block:: text

   fail drop/VDD: 1.5807 % (at most 1), 11.1 mV at u_deskew.u_sram1.u_ram (34.42, 24.72)
   fail drop/VSS: 1.4477 % (at most 1), 10.1 mV at u_deskew.u_sram1.u_ram (34.42, 24.72)

The partition's share of the supply drop is 1% on each rail, the rest of the
3% going to the top.
Over a file of 8.36 um the core's straps give two M5 straps for each net, so
the whole current of a file passed through a few dozen vias onto the bars and
then along the bars.

Fix
===

Each register file has a macro grid of its own with M5 straps of 0.12 um,
one pair every 0.864 um, and vias to the M4 bars below and to the core's M6
straps that cross it.
A first try also gave the macro grid its own M6 straps.
The grid builder then cut the core's M6 straps over the files, and the file
grids were left without any connection to the rest (``check_power_grid``
found four parts cut off on each net), so the macro grid has M5 only.
The signal pins of the files are reached on M4 from the side, so the straps
over them cost the router nothing.

Before and after
================

Counted over ``u_deskew.u_sram1`` in the DEF of the grid stage.

==============================  ===========  ===========
Figure                          F6           F8
==============================  ===========  ===========
static drop, VDD (sign-off)     1.58 %       0.58 %
static drop, VSS (sign-off)     1.45 %       0.61 %
M5 straps over the file, each   2            10
net
M4 to M5 vias (VDD / VSS)       36 / 38      180 / 190
setup slack, slow (flow)        104.1 ps     109.4 ps
hold slack, fast (flow)         3.7 ps       2.7 ps
router markers                  0            0
==============================  ===========  ===========

Timing and routing did not change with the grid: the straps lie over the
files, where no cell is placed and the router does not need M5.

Sign-off of F8 with ``--only ir,grid,routing,drc,lvs,slack`` passed grid,
routing, DRC, LVS and slack, and both drops:

.. code-block:: text

   pass drop/VDD: 0.58271 % (at most 1), 4.08 mV at clkbuf_u_deskew_u_sram1_u_ram_rclk (41.148, 36.99)
   pass drop/VSS: 0.609 % (at most 1), 4.26 mV at clkbuf_u_deskew_u_sram1_u_ram_wclk (41.148, 35.64)
   fail pending/*: nothing fails under the pending row lulua_fec:ir: remove the row

The worst point is now the clock buffer beside the register file, no longer
the file itself.
The ir check still fails until the pending row for the partition's drop is
removed from the sign-off configuration.
Setup slack at sign-off was 122.9 ps and hold slack 5.7 ps.
The other checks of a full sign-off were not run on F8.

Name clash in the scan netlist
==============================

The first check of the new grid (run F7) could not compute the drop.
The power check simulates the routed netlist, and its reader refused it:

.. code-block:: text

   ERROR: Cannot add cell `\u_rx_capture.u_rx_reset_sync.reset_sync_stage2_scan_en_n'
   because a signal with the same name was already created

The scan step gave the inverter of ``scan_en`` ahead of each muxed
synchronizer register and its output net the same name.
The net is now named ``*_scan_enable_n``, which also applies at the top, and
run F8 is the same layout with that name.
