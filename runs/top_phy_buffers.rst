=========================
Top PHY ports: buffers
=========================

The top left its 2,052 PHY ports bare, because the partitions buffer their
own PHY pins and the top had no rows under the partitions.
Sign-off reads each partition as its views and counts no buffer inside it,
so the top's electrical check failed on run D4:

.. code-block:: text

   fail port_buffers: 2052 ports meet logic with no buffer or pad between:
        phy0_rx_data[0], ...

Fix
===

The core now reaches the die's south edge.
The partition band keeps no rows, so the channels stay free of cells, and
the 2.16 um gap under each partition gets seven rows of its own after the
taps, with a tap at each row end and at most 25 um apart.
An eighth row was tried first: the grid's M5 straps stop about 0.5 um short
of the partition, its upper rail had no strap, and the grid builder stopped
(PDN-0179, channels it could not repair).
With seven rows the followpins, M5 straps and a M6 strap reached the rails in
the gap, joined up through the partitions' M7 straps; the drop analysis later
showed that the rail on the die's edge met a strap at one point only, so the
gap now keeps six rows (see the top grid record).

The clock tree stage now buffers the PHY data ports and ``phy<m>_rx_rst_n``
like the strip's ports; each buffer is placed at its port and legalized into
the gap, right under the partition pin that it serves.
The receive clock ports stay on their straight wires.
Timing repair later replaced 232 of the transmit buffers with its own, which
also sit at the ports.

Results
=======

Run D5 is the first layout with the gap rows, on the partition of run F8.
``signoff run --only electrical,structure`` on it:

.. code-block:: text

   FAIL  structure    7 of 8 items passed, 68 s
           fail pending/*: nothing fails under the pending row lulua_d2d:structure: remove the row
   FAIL  electrical   13 of 14 items passed, 611 s
           fail pending/*: nothing fails under the pending row lulua_d2d:electrical: remove the row

Both checks pass apart from their stale pending rows, which were removed.
The undriven buffer pairs of D4 are gone as well, since the place stage
removes buffers without loads (48 in D5).

==========================  ==========  ==========
Figure (flow, extracted)    D4          D5
==========================  ==========  ==========
PHY ports without a buffer  2,052       0
cells                       49,350      53,729
setup, slow (ps)            66.5        49.0
hold, fast (ps)             3.7         0.6
hold buffers, cell area     7.2 %       8.1 %
router markers              0           0
==========================  ==========  ==========

What was not checked on D5: its whole sign-off, since run D6 followed on the
resized partition (see the partition utilization record).
