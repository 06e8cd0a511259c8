==============
Hand-off views
==============

The hand-off views were built from the final layouts of runs F9
(``lulua_fec``, flow of commit d4d0837) and D10 (``lulua_d2d``, flow of
commit e29feaf), in a work tree at commit 3e8ac29 whose views stage, read-back
scripts and port timing comparison were not yet committed.
The partition's views are those that run F9 wrote.
The bridge's views stage (``flow/lulua_d2d/views.tcl``) ran once for each
corner on the D10 database, with the partition's view of the same corner,
and wrote only under ``build/lulua_d2d/views/``.
No layout stage was meant to run, and the make calls therefore named the
final databases and the partition's views as old files (``-o``); one call
still ran the eco stage (see below).

Bridge views
============

Each corner took about 23 s on 4 threads, the three together 70 s.
The views stage reports the slack of its own session, which is timed
without the driving cells:

.. code-block:: text

   view slow: slow setup 85.9, slow hold 10.0, 8244 port figures
   view typical: typical setup 198.3, typical hold 3.2, 8244 port figures
   view fast: fast setup 237.3, fast hold 7.4, 8244 port figures
   abstract: VDD 93 M9 and 175 M8 shapes, 49 bumps
   abstract: VSS 93 M9 and 176 M8 shapes, 49 bumps
   abstract: obstructions over the block on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7, keep-out 102.472 116.640 142.472 156.640

The router's own abstract gave the supply pins only as the 40 nm ends of
the M8 and M9 straps at the block's edges, and obstructed M8 and M9 over
the whole block.
The views stage replaces both: each rail's pin holds its M8 and M9 straps
and one ``CLASS BUMP`` port at each bump, placed by the rule of the drop
analysis, and the obstructions on M1 to M7 and the implant layers cover the
whole block.
A first version left the 40 x 40 um keep-out open, since it holds no cell
and no wire below M8 in the layout, but the chip must not route there
either, because the TSV field lands in it, so the keep-out is obstructed
like the rest of the block.
Each corner's session also writes the functional constraints with every
figure resolved (``lulua_d2d.func.CORNER.sdc``), since the repository's
constraints source a helper of the sign-off command that a chip team may
not have.

Port timing against the model
=============================

``scripts/port_timing.py`` reads each model at the operating point of the
bridge's own report (0 ps slew at the ports and the clock pin, the 5 fF
load of the constraints plus the pin's own capacitance, which stands for the
wire inside the block) and compares every setup and hold constraint and
every clock-to-output with the bridge's own figure, with a tolerance of
2 ps.
The first comparison failed on all 4,100 clock-to-output figures by 11 to
34 ps, because the model's delay arcs stand before the 5% derates and the
first index of an output's load table is its internal wire, not zero.
OpenSTA applies both when it times the model, as a wrapper with set_load 5
and the derates showed (368.74 ps for ``fab_rx_data[296]`` at typical,
against 368.78 ps in the bridge), so the comparison now does the same.

=======  =======  =====================================  ======
Corner   Figures  Largest difference                     Result
=======  =======  =====================================  ======
slow     8,244    +0.82 ps (``s_axi_araddr[3]`` setup)   pass
typical  8,244    +0.56 ps (``s_axi_awaddr[3]`` setup)   pass
fast     8,244    +0.60 ps (``s_axi_awaddr[2]`` setup)   pass
=======  =======  =====================================  ======

The six asynchronous resets are bounded by set_max_delay in the bridge and
have setup arcs against ``core_clk`` in the model, which are left out of
the comparison.
The AXI4-Lite arcs are given against ``core_clk``, so the chip must time
them against every other rising edge, as the bridge does with ``axi_clk``.
With an ideal clock the timer takes the clock tree insertion out of every
arc (a clock-to-output of 92 ps in place of 372 ps), so the models must be
timed with propagated clocks.

Read-back
=========

``make handoff-check`` took 2 min 47 s, most of it in reading the top's
netlist and parasitics:

.. code-block:: text

   PASS lulua_d2d abstract: class BLOCK, 497.232 x 248.400 um, 4141 signal pins, 4141 in its model
   PASS VDD pin: shapes by layer M9 142 M8 175, 49 bump ports
   PASS obstructions: open um2 by layer: M1 0.0 M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0, ...
   PASS u_bridge1 placed: R180 at 50.040 398.400, inside the die: yes, PHY pins towards the die edge: yes
   PASS partition: 4 placements of lulua_fec, drawn on M1 M2 M3 M4 M5 M6, 114.480 x 114.480, abstract 114.480 x 114.480
   PASS empty cells: fakeram_256x128 fakeregfile_64x64
   PASS model lulua_d2d.slow.lib: setup of fab_rx_credit 12.6 ps, clock to fab_rx_valid 525.9 ps
   PASS netlist lulua_d2d: 1419740 instances, worst setup 70.1 ps, worst hold 16.5 ps (slow)

Every check passed: 8 in the floorplan, 5 on the GDS, 6 models and 2
netlists.
The chip floorplan is an assumption, since the chiplet's own floorplan is
not in the project: one bridge on the south edge in R0 and one on the north
edge in R180, each with its PHY pins towards its edge.
The netlists were read with their SPEF and functional constraints at the
slow corner, the top with the partition's slow model.
Its 112 unannotated drivers (1,597 in the partition) are outputs with no
load, such as unused SRAM read bits and adder carry outputs.

``make handoff-cases`` shows both checks failing on their bad inputs: the
comparison on a model with 25 ps more clock to output on ``fab_rx_valid``
(``DIFFER fab_rx_valid late core_clk: model 417.30 ps, own 390.90 ps``), and
the floorplan read-back on an abstract that leaves a band 40 um high open on
M5 (``FAIL obstructions: open um2 by layer: ... M5 19889.3 ...``).

Eco stage run by accident
=========================

The first ``make views-top`` called ``port-timing`` through a second make,
which did not inherit the ``-o`` options and ran the eco stage of both
levels.
The eco stage copies ``route.odb`` when it has nothing to repair, and the
copy keeps the route stage's time in whole seconds, which is older than the
eco stamp, so make counts ``eco.odb`` out of date after every such run.
Both eco runs found nothing to repair and copied the unchanged routed
databases again, so ``eco.odb`` and ``eco.def`` are byte for byte the
routed ones as before, and the final stage did not run, because the final
stamp did not change.
Only the eco logs and reports were written anew, with the same figures.
The recipe now compares in the same make, and every layout stage's rule
touches its database once the stage ends, so a copied database no longer
looks older than its stamp.

Not checked
===========

* The GDS was not run through DRC or LVS here, only read back.
* The partition's models were not compared with its own port timing, since
  its views stage writes no port report.
* The chip's real bump plan and TSV cells were not placed, and no chip
  route was tried over or around the bridges.

Model comparison of release 1.4
===============================

``make handoff-folder`` in a checkout of commit 4800a77 with an empty build
folder laid both levels out again and wrote the views of the final layout
(run D25's flow); ``make port-timing`` then gave D25's figures to the
hundredth of a picosecond:

=======  =======  =========================================  ======
Corner   Figures  Largest difference                         Faults
=======  =======  =========================================  ======
slow     8,244    +6.60 ps (``s_axi_wvalid`` hold)           10
typical  8,244    +5.42 ps (``s_axi_awvalid`` hold)          10
fast     8,244    +3.96 ps (``s_axi_wvalid`` hold)           8
=======  =======  =========================================  ======

Every difference is positive: the models ask for more setup or hold than
the bridge does.
The faults are setup at ``s_axi_araddr[0]``, ``[1]``, ``[4]``, ``[5]`` and
``[6]``, ``s_axi_arvalid``, ``s_axi_awvalid`` and ``s_axi_wvalid`` (the
last two not at the fast corner), and hold at ``s_axi_awvalid`` and
``s_axi_wvalid``.
The tolerance of 2.0 ps stays, so ``make handoff-check`` fails and the
miss stands in ``signoff/pending`` under ``handoff-check``.

Causes
------

Probe sessions at the slow corner read D25's final database, the views'
constraints and their extraction, as the views stage does; they were
copies of the views stage with the change named, and are not in the tree:

* Setup. The model writer times each input with every other input at the
  top of its slew axis (319.9 ps).
  With the other inputs at 319.9 ps and the input itself at 0 ps, the
  bridge's own setup figures come within 0.3 ps of the model's:
  ``s_axi_arvalid`` 94.83 ps (model 94.83 ps, own figure with the others
  at 0 ps 88.61 ps), ``s_axi_araddr[0]`` -34.30 ps (-34.30 ps, -38.66 ps)
  and ``s_axi_wvalid`` 394.02 ps (393.73 ps, 390.20 ps).
* Hold. The slew of the other inputs does not move the hold figures
  (``s_axi_wvalid`` 200.14 ps with the others at 319.9 ps, 200.17 ps at
  0 ps).
  The hold path of ``s_axi_wvalid`` and ``s_axi_awvalid`` ends at
  ``u_csr.access[1]`` through an OAI22 gate whose rising output the router
  times faster when gate inputs switch together, its default in every
  stage: 18.03 ps on that arc, against 25.95 ps with the inputs timed one
  by one.
  With the setting on, the model's hold of ``s_axi_wvalid`` is 206.77 ps
  against the bridge's 200.17 ps; with it off in the same session, model
  and bridge agree to the hundredth at every corner (``s_axi_wvalid``
  194.25 ps, ``s_axi_awvalid`` 200.40 ps at the slow corner).
  So the model writer and the router's own path timing apply the setting
  differently; where they differ was not traced further.

Attempts
--------

Each was run in the views stage alone, on D25's final database:

1. A maximum transition of 40 ps on every input but the clocks, in the
   session that writes the model: the model's slew axis stays at 0 to
   319.9 ps and its arcs do not change (seen before on D20).
2. The driving cell of the functional constraints kept on every input but
   the clocks: the model's arcs are the same to the last digit, since the
   model writer sets the slew of each input itself.
3. The router's timing of gate inputs that switch together turned off for
   the whole views session: every hold arc then agrees, but setup still
   differs by up to +6.23 ps at the slow corner (8 faults), +4.15 ps at
   typical and +3.83 ps at fast (``s_axi_arvalid``), and the models would
   give ``s_axi_wvalid`` 5.92 ps less hold than the bridge as the flow
   times it. Not taken.

The setup part comes from how the model writer characterizes an input,
which none of these settings reaches, and the hold part from a difference
between the model writer and the router's own timing.
A chip timed with these models keeps the margin that they add.
