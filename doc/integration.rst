============================
Lulua-D2D: integration notes
============================

The bridge is delivered as one hard block, ``lulua_d2d``, with its four
partitions already placed inside it.
The chiplet places one bridge at each die-to-die port, with the south edge
of the block on its PHY modules and the north edge towards the fabric.
This document gives what the chip needs to know beyond the interface
document: views, clocks, resets, test, power and the conditions under which
the stated figures hold.

Views
=====

``make handoff`` collects the views of the last build under
``build/handoff/``.

==================================  ===============================================
View                                Content
==================================  ===============================================
``lulua_d2d.gds``                   the assembled bridge, partitions and SRAMs
                                    included
``lulua_d2d.v``                     final netlist of the top, with the partitions
                                    as instances of ``lulua_fec``
``lulua_d2d.spef``                   parasitics of the top's own nets
``lulua_fec.v``                     final netlist of the partition
``lulua_fec.lef``                   abstract of the partition
``lulua_fec.<corner>.lib``          timing model of the partition for each corner
``lulua_fec.<corner>.spef``         parasitics of the partition, for each corner's
                                    view
``<level>.<mode>.sdc``              constraints of each level and mode
``lulua_fec.budgets.rst``           the partition's port budgets
==================================  ===============================================

The SRAM macros have typical-only timing views, derated by 10% at every
corner, so every timing figure that rests on them is an estimate.

Clocks
======

``core_clk`` enters on the north edge and is the only clock the chip must
route to the block.
The block divides it by two for its AXI4-Lite slave and gives the phase of
the divided clock on ``axi_clk_phase``, which is high in the core cycle that
ends with a rising edge of ``axi_clk``.
The AXI master must divide its own clock from the same ``core_clk`` and
align it to that output, and it must realign after every AXI reset, since
the divider takes a new phase at both edges of that reset.
Each ``phy<m>_rx_clk`` comes from PHY module *m* at the core clock's
frequency and an unknown phase, and is taken as asynchronous.
The bridge has no elastic buffer, so the receive clocks must have exactly
the core clock's frequency.

Resets
======

The three kinds of reset are asynchronous at the pins, synchronized inside,
and may be asserted in any order.
Their minimum lengths and what each does alone are in the plan, section
Resets, and when the ports are live again in the interface document,
section Reset release.
The fabric must not give receive credit before the 8th rising edge of
``core_clk`` after ``core_rst_n`` rises.

Test
====

Scan shift runs at 100 MHz with ``test_mode`` and ``scan_en`` at 1.
``scan_in`` and ``scan_out`` carry 20 chains: chains 4m to 4m+3 pass
through partition *m*, and chains 16 to 19 are the top's own.
The kit's scan flop has an inverted output, so a chain of odd length
inverts the data.
Only the shift mode is timed; there is no capture mode at speed.

Power
=====

Supply enters on M9 and through the TSV field in the 40 x 40 um keep-out
over the channel between partitions 0 and 1.
The block expects one VDD and one VSS micro-bump in every 50 x 50 um cell
of its area outside the keep-out; the requirements name only the TSV field,
so the bump array is this design's assumption.
Static IR drop is held to 2% from the bumps to the partitions' supply pins
and to 1% inside a partition, with 6 mW for each replay SRAM and 3 mW for
each register file.
The top's analysis feeds each rail at one point on its M9 strap in every
50 x 50 um cell outside the keep-out, and every 4 um along its M9 straps
inside it, where the TSV field lands.
``make supply-sources`` writes these points from the final layout into the
top's sign-off configuration, and must be rerun when the M9 straps move.

Conditions of the figures
=========================

Full rate needs a fabric that sends the first beat of a flit at most 4
cycles after a transmit credit, and that holds at least two flits of
receive credit and returns each within 4 cycles of a flit's last beat.
The NAK-to-replay bound of 8 cycles holds at every channel latency, because
the read start of the receive FIFOs is placed at the phase it needs.
The lanes of one module may skew by up to 16 words, and the four lanes that
share an SRAM by up to 3 words.
