=====================================
Partition hold in the shift mode
=====================================

The flow first repaired the functional mode alone, at the slow and the fast
corner.
In the shift mode ``test_mode`` gives the receive domain the core clock
through the test clock mux, so the receive registers are clocked by
``core_clk`` through the mux and the receive tree, later than the mean
arrival of the core tree.

Cause
=====

The scan inputs enter the chains at receive registers.
Their input delay counts from the mean arrival of ``core_clk`` and has a
minimum of 0, so in the shift mode the capture clock at the first register
of a chain is about 24 ps later than the launch reference.
Sign-off after the port buffers were added:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 192 s
           fail hold/shift/FF: -0.004083 ns (at least 0), scan_in[1] to
           u_rx_capture.write_enable_q$_DFF_P_/SI; 1 of 17317 endpoints miss

Fix
===

The shift mode is timed as a third scene (fast corner) from its own SDC, and
hold repair after the tree and on the global routes sees it.

With the shift mode present while the tree was built, the tree builder
spent skew on the shift mode's hold paths: the functional setup slack right
after the tree fell from -18.4 to -96.5 ps (slow corner, estimates), the
repair left -9.5 ps, and hold buffers rose to 8.1 % of the cell area, over
the 8 % limit.
The shift mode therefore joins only after the tree, for repair.
The hold margins were lowered at the same time, from 15 to 10 ps after the
tree and from 10 to 5 ps on the global routes, to bring the hold buffers
down.

Before and after
================

Extracted figures of the routed partition from the flow, in ps.

===========================  ==============  ================  ==============
Figure                       Functional      Shift mode in     Shift mode
                             repair only     the tree stage    after the tree
===========================  ==============  ================  ==============
setup, slow                  63.6            14.0              97.3
hold, fast                   11.5            12.0              4.9
hold, shift mode, fast       -3.6            12.0              3.0
hold buffers, share of area  5.4 %           8.1 %             5.0 %
===========================  ==============  ================  ==============

The shift mode is not part of the stage stamps, which hash only the
functional SDC.
Hold at the typical corner is not repaired by the flow, and is left to
sign-off.
