===================================================
Partition clock tree: register file clock pins
===================================================

The four register files of ``lulua_fec`` each have a read clock on the core
clock and a write clock on the receive clock.
Their clock pins are taken off the clock nets before the tree is built, so
that the tree builder does not put them on a macro tree of their own, and
are joined to the register tree afterwards.

Cause
=====

In the first tree each pin was joined straight to the nearest leaf net.
A register file clock pin is 25 fF, against about 0.6 fF for a flop, so the
leaf that took it slowed down and so did the registers on it.
At the slow corner, on placement estimates:

.. code-block:: text

     5   63.65  210.67  122.22  223.99 ^ clkbuf_leaf_9__08497_/Y (BUFx4_ASAP7_75t_L)
                210.83    3.80  227.79 ^ u_rx_capture.data_q[127]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The clock slew at those capture registers was 210 ps, and the receive
clock's latency spread over 159 ps (both corners).

Fix
===

Each clock pin now gets a buffer of its own beside it, fed from the net
above the nearest leaf, so that it sits at leaf level and loads no
register's leaf.
A BUFx6f buffer reached the pin 13 ps after the leaf registers at the slow
corner, and the buffer is now a BUFx12.

Before and after
================

Slow corner, placement estimates after the tree, before timing repair.
Arrivals are least, mean and largest at the register clock pins, in ps.

=========================  ===============  ===================
Figure                     Pins on leaves   Buffer for each pin
=========================  ===============  ===================
rx_clk arrival             (skew 107)       130 / 153 / 167
core_clk arrival           (skew 67)        194 / 200 / 220
largest clock slew         210 ps           under 60 ps
=========================  ===============  ===================

What was not checked here: the arrival at the register file pins
themselves against the mean, which the sign-off clock check leaves out
(macros are not sinks there).
