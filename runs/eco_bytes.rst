===============================================
Release 1.1: the corrected-byte counter by ECO
===============================================

Release 1.1 adds ``CNT_BYTES_CORRECTED`` at 0x03C to the routed top of
release 1.0 as an all-layer ECO, since release 1.0 has no spare cells.
The stage starts from the released top's routed database before fill
(``build/lulua_d2d/eco.odb``, whose DEF is the start of sign-off's
``[frozen]`` table), so the new fill of the ECO's final stage is neither a
removed nor a moved cell.
The partitions, their GDS and their views are not touched.
The layout run is E1 in the layout runs table.

Estimate
========

The estimate was made from the patched synthesis and the hand-written
patch of the map and read path, before the layout stage, and the goal of
the ECO's configuration is 1.5 times it (585 cells).
The stage had been tried on the development build before the estimate
was written down (see Trials below).

==========================================  =====  ==============================================
Part                                        Cells  Basis
==========================================  =====  ==============================================
Registers                                   40     counter (32), its increment (4) and the slot's
                                                   byte sum (4), each a scan flop
Counter: adder, saturation, clear, reset    120    the counter's fan-in in the patched synthesis
Slot byte sum                               55     its fan-in in the patched synthesis
Increment register's reset                  4      patched synthesis
Address map (access_error, write_pending)   18     two 12-bit compares of 0x03C, offer states
Read multiplexer                            73     decode of word 0x00F in ``READ_FETCH`` with no
                                                   error, and one NOR and one OR for each bit
Scan                                        0      runs of ten new registers inside stretches of
                                                   a chain on ``core_clk`` need no lockup latch
Clock                                       0      the registers join released leaves
Repair buffers                              80     the slot sum spans the four status registers
                                                   of the receive logic, 270 um apart at the
                                                   partitions' north edge
Total                                       390
==========================================  =====  ==============================================

The register block's registers stand in a column at x 231 to 257 um and
y 141 to 247 um, in the middle of the north strip between the second and
third replay SRAM pairs (see the layout picture of the routed top).
The new counter and its increment register go beside counter 6 and the
increment of counter 0, the slot's byte-sum register beside
``count_corrected``, and the gates of the slot sum between that register
and the four status registers of the receive logic (x 168 to 440 um,
y 119 to 133 um).

Result
======

.. image:: lulua_d2d_bytes.png
   :width: 700
   :alt: cells added by the ECO in red over the released placement

The picture shows the cells that the ECO added in red over the released
placement: the counter and read path at the register block, the address
compare towards the AXI pins on the north edge, and the slot sum along
the partitions' north edge.

==========================================  ============  ============
Figure (flow's extraction)                  Release 1.0   Release 1.1
==========================================  ============  ============
Setup slack, slow corner                    56.3 ps       11.2 ps
Hold slack, fast corner                     7.4 ps        3.3 ps
Hold slack, shift at the fast corner        7.4 ps        4.0 ps
Standard cells                              51,166        51,547
Cell area                                   8,255.7 um2   8,298.1 um2
Router markers                              0             0
==========================================  ============  ============

Cells added were 381 against the estimate of 390: 40 registers, 177
gates copied from the patched synthesis, 91 patch gates and 73 buffers of
the repairs.
No released cell was moved, resized or removed.
The first detailed route left the counter at -2.7 ps of setup, and one
round of repair on the extracted wires, which rerouted 9 nets, brought it
to +11.2 ps.
The worst setup path of release 1.1 is the counter's carry into bit 25,
and the worst hold is an endpoint of the release
(``u_fab_tx.g_beat[2].data[498]``), whose neighbourhood was rerouted.

Sign-off
========

The ECO configuration ``lulua_d2d_bytes`` includes the top's locked limits
unchanged, reads the patched RTL and testbench, the resynthesized netlist
and the ECO's DEF and GDS, and keeps the ports, pin shapes, pin order,
outline and placement of the released routed DEF.
In clean build C3 its whole run passed, with no exception in its
``[frozen]`` table:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   SIGNOFF PASS lulua_d2d_bytes: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

==========================================  ============  ============
Figure (sign-off and own checks, C3)        Release 1.0   Release 1.1
==========================================  ============  ============
Setup slack, SS                             +72.2 ps      +35.3 ps
Hold slack, FF (function and shift)         +5.2 ps       +3.8 ps
Flat setup (SS) and hold (FF)               +62.6, +5.9   +35.3, +3.8
Cells added, removed, resized, moved        \-            381, 0, 0, 0
Nets rerouted                               \-            530
Power                                       367.78 mW     367.86 mW
Static drop, VDD and VSS                    1.65%, 1.24%  1.65%, 1.24%
Mutants, recorded draw                      26/30, 16/20  26/30, 16/20
==========================================  ============  ============

The goals of the configuration all passed: cells moved 0 and removed 0
(at most 0), cells added 381 (at most 585), one flit every 4 cycles in
each direction and a NAK-to-replay figure of 6 (at most 8).
The worst flat setup path runs from the new increment register into bit 19
of the counter, and the worst hold path into the scan input of counter 6,
on the clock leaf that the new counter shares.
The drop is unchanged at the precision shown, since the ECO adds 0.08 mW.

Trials
======

The stage was tried five times on the development build before the
recorded run.

* The patched synthesis names its gates as the release's synthesis did,
  so the first copy connected new pins to released gates of the same
  name.
  New gates now take the prefix ``eco_``.
* With each new register on the nearest leaf of ``core_clk`` and each gate
  once at the centre of its placed neighbours, the counter missed setup by
  176 ps: its first and last bits sat on leaves 48 ps apart.
  A hold margin of 5 ps padded 419 released endpoints.
  The registers now sit beside released twins and share their leaves.
* The slot sum then missed by 592 ps, since its gates were strung between
  the four status registers.
  Forty passes that move every gate to the centre of its neighbours
  brought it to +2.3 ps at global route.
* At a hold margin of 0, the repair after detailed routing padded 845
  endpoints of the release that meet hold by a few picoseconds, with 481
  buffers, although no endpoint missed.
  The margin is now -0.1 ps, which repairs only real misses.
* The first layout that routed cleanly failed sign-off's equivalence and
  RTL comparison on one register, ``u_csr.write_pending``, which the
  patched map also drives.
  Two gates now set it for an offered write to 0x03C.
