==========================================
Partition sign-off of the routed layout
==========================================

Run F6 of ``lulua_fec`` was signed off in full with
``signoff run signoff/lulua_fec.toml``.
The layout is the routed partition with fill (``final.def``), the GDS
merged with the kit's cells, and the synthesized netlist.
25 checks passed, 4 failed and 5 were not applicable.
The verdict is FAIL, on ``structure``, ``ir``, ``mutants`` and ``record``.

Layout figures
==============

============================  ==============================
Figure                        Value
============================  ==============================
setup slack, func SS          104.1 ps
hold slack, func FF           3.7 ps
hold slack, shift FF          4.0 ps
core_clk mean arrival, SS     192 ps
rx_clk mean arrival, SS       138 ps
clock skew                    28 ps
port register spread          18 ps (limit 50 ps)
clock slew, TT                30.6 ps (limit 60 ps)
standard cells placed         40,724
cell area                     6,112.6 um2
utilization                   61.0 %
router markers, DRC markers   0, 0
power, workload               64.8 mW
============================  ==============================

Failures
========

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 62 s
           fail latch: 4 latches not listed under [[allow]] what = "latch":
           scan_lockup_0_0, scan_lockup_1_1, scan_lockup_2_2, scan_lockup_3_3
   FAIL  ir           0 of 2 items passed, 1351 s
           fail drop/VDD: 1.5807 % (at most 1), 11.1 mV at u_deskew.u_sram1.u_ram (34.42, 24.72)
           fail drop/VSS: 1.4477 % (at most 1), 10.1 mV at u_deskew.u_sram1.u_ram (34.42, 24.72)
           note: static, with ideal supplies: VDD over its 39 pin shapes on M6
   FAIL  mutants      1 of 2 items passed, 1670 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lulua_fec

The lockup latches are the scan chains' own, one for each chain, and need
an entry under ``[[allow]]`` in the sign-off configuration.
The drop is at the middle of a register file, fed from the partition's M6
supply pins, and needs more grid over the register files (their M4 supply
bars meet the M5 straps only where these cross them).
The mutant score belongs to the testbench, and the record needs a run with
``--record``.

Not checked
===========

The hold slack at the fast corner is under 5 ps in both modes; an edit of
the routed layout can take it below 0.
Sign-off times the partition alone, so its boundary paths against the top's
tree are unchecked until the top is signed off.

Release 1.2 (F20)
=================

Run F20 in the development run of commit 9cc995a (``make signoff``, which
gave the partition ``--record``), after F17 and F19 had failed the slew
and RTL checks (see the layout runs table), took 27 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 233 s
   PASS  slack        39 of 39 items passed, 244 s
   PASS  rtl          7 of 7 items passed, 533 s
   PASS  power        4 of 4 items passed, 1306 s
   PASS  mutants      2 of 2 items passed, 1401 s
   PASS  ir           2 of 2 items passed, 1632 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS lulua_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack 76.1 ps, hold slack 6.5 ps, power 57.13 mW, drop 0.77%,
6,257.1 um2 of standard cells, mutants 28 of 30 and 15 of 20 in control
logic.

Release 1.2 with attempt 6 (F25)
================================

Run F25 in the development run of commit 01a2b51 (``make signoff``, which
gave the partition ``--record``) took 22 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 327 s
   PASS  slack        39 of 39 items passed, 343 s
   PASS  rtl          7 of 7 items passed, 988 s
   PASS  power        4 of 4 items passed, 1000 s
   PASS  mutants      2 of 2 items passed, 1173 s
   PASS  ir           2 of 2 items passed, 1319 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS lulua_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack 63.1 ps, hold slack 9.5 ps, power 56.52 mW, drop 0.68%,
6,273.6 um2 of standard cells, mutants 28 of 30 and 15 of 20 in control
logic.

Release 1.2 in clean build C5
=============================

The partition's sign-off in clean build C5 of commit c0eea6e (``make
signoff RELEASE=1`` in a fresh clone, with the release bars) ran on a
layout equal to F25 byte for byte and took 1,208 s.
The last lines that sign-off printed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1197 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lulua_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check passed and every figure equalled its record of F25: setup
slack 63.1 ps, hold slack 9.5 ps, power 56.52 mW, drop 0.68%, 6,273.6 um2
of standard cells, mutants 28 of 30 and 15 of 20 in control logic.
