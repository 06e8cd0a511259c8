=======================
Lulua-D2D: port budgets
=======================

Every path between ``lulua_d2d`` and a placement of ``lulua_fec`` is timed
in two parts, one at each level, and the two budgets of a port add up to the
1000 ps period of ``core_clk`` (or of the receive clock).
The top level's own budgets at its ports are those of the specification's
limits and are not repeated here.
This document derives the partition's budgets from them.

Budgets are written as input or output delays in the constraints of each
level.
Except where a port is timed against its clock pin, a delay counts from the
mean clock arrival at the registers of its level, so each side keeps its own
clock tree out of the other's share.
The uncertainty (30 ps setup, 10 ps hold) and the 5% derates apply at both
levels, on top of the budgets.

Link and configuration ports
============================

Every ``lk_*`` and ``cfg_*`` port is registered inside the partition, on
inputs by the first flip-flop behind the pin and on outputs by the last one
before it.
The partition side of such a path is a port buffer, the wire to or from a
register placed near the pin, and a clock-to-output or a setup time.
350 ps is kept for it, which leaves room for a long wire at the slow corner.
The top level holds the logic of these paths (slice join, header checks,
slot choice) and the wires across the north strip, so it gets the larger
share of 650 ps.

Synchronized core reset
=======================

``core_rst_n`` comes from the last timed flip-flop of the top's core reset
synchronizer, which also resets every register of the top.
The partition registers it twice before its own fan-out, so its side of
the path is as short as that of a link port, and the top's buffer tree
takes the larger share.
The budgets are those of the link ports.

PHY and scan ports
==================

The PHY and scan ports of a partition are joined to ports of the top by
wire and buffers alone, since each partition sits over its PHY module.
The top's port budget is therefore passed on, with 50 ps (500 ps at the
10 ns shift period) kept for the top's wire.
``scan_en`` also passes the top's buffer tree to all four partitions, for
which 100 ps is kept in the functional mode and 1,500 ps in the shift mode.

Table
=====

The partition's budgets, as input or output delays (the time that the
outside takes of the period):

=======================  ==========  =======  ========  ====================
Port                     Clock       func ps  shift ps  Counts from
=======================  ==========  =======  ========  ====================
``lk_tx_*``, ``cfg_*``   core_clk    650      4500      mean clock arrival
``lk_rx_*``              core_clk    650      4500      mean clock arrival
``core_rst_n``           core_clk    650      4500      mean clock arrival
``phy_rx_data``          rx_clk      450      4500      the ``rx_clk`` pin
``phy_tx_data``          core_clk    450      4500      mean clock arrival
``scan_in``              core_clk    450      4500      mean clock arrival
``scan_out``             core_clk    450      4500      mean clock arrival
``scan_en``              core_clk    500      5500      mean clock arrival
=======================  ==========  =======  ========  ====================

``scan_en`` is held at 0 by case analysis in the functional mode, so its
functional budget bounds no path and is kept only so that every port has
one.
In the shift mode ``scan_en`` is timed, so its changes into shift and into
capture are checked at every scan flop and clock gate, ``test_mode`` is
held at 1, and
the receive domain runs on ``core_clk`` through the test clock mux, so
``phy_rx_data`` is timed against ``core_clk`` there.
Every minimum delay is 0 ps.

Asynchronous inputs
===================

The raw resets (``core_rst_n`` and ``axi_rst_n`` at the top, ``rx_rst_n``
at the partition) reach only reset synchronizers.
They are bounded to 1000 ps by a maximum delay at each level, with no hold
check, and are not split between the levels.
The receive-to-core crossings inside the partition are bounded to one
receive period in the same way, which keeps the bits of a Gray-coded write
pointer within one code step of each other.
