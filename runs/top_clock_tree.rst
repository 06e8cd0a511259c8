==========================================
Top clock tree, port buffers and hold
==========================================

``core_clk`` enters the top from the north edge and is distributed by one
tree to the top's 14,394 registers, the eight replay RAMs and the
``core_clk`` pins of the four partitions.
``axi_clk`` comes from the clock gate in ``u_clkrst`` on that tree.
Each receive clock runs from its port on the south edge straight up to the
``rx_clk`` pin of the partition above it, 2.16 um away.

Clock tree
==========

The tree builder balances a partition pin by the clock latency of the
partition's timing view (``max_clock_tree_path``, 181 to 224 ps at the slow
corner), so the partition pins are reached about 180 ps before the top's
registers and the partitions' registers line up with those of the top.
The replay RAMs are taken off the net before the tree is built and each gets
a buffer of its own from the net above the nearest leaf, as in the
partition.
The partitions' ``rx_clk`` pins are also taken off their nets while the tree
is built.
Left on them, each receive clock got two buffers in the strip, the only
place with rows, and 223 um of wire up to it and back down.

Slow corner, final layout, extracted; arrivals in ps, least, mean and
largest:

==============================  ======================
Sink                            Arrival
==============================  ======================
top registers, ``core_clk``     307 / 320 / 339
top registers, ``axi_clk``      329 / 330 / 331
replay RAM clock pins           328 to 339
partition ``core_clk`` pins     175 to 181
partition registers             about 355 to 370
==============================  ======================

The partition registers are the pin arrival plus the partition's own spread
(174 / 180 / 187 ps in its final report).
The whole spread from the earliest top register to the latest partition
register is about 60 ps, and the partition pins lie within 6 ps of each
other.

Port buffers
============

Every signal port of the strip gets a buffer beside its pin.
The PHY ports are left bare, because they lie right under the partition pins
that they serve and the partitions have port buffers of their own.
The first tree (run D1) buffered them too: there are no rows under the
partitions, so each buffer landed in the strip, and a transmit output took
210 ps in its buffer alone.

.. code-block:: text

    530.0  759.6 ^ u_fec1/phy_tx_data[3] (lulua_fec)
    210.3  970.0 ^ port_buffer_phy1_tx_data_3_/Y (BUFx4_ASAP7_75t_R)
                -96.8   slack (VIOLATED)

The skip list of the port buffer step is now matched as patterns.
Before, a port name was taken as the pattern, so ``phy*`` matched nothing.

Hold
====

The fabric inputs have a least input delay of 0, and each ``fab_tx_data``
bit feeds the eight beat registers, whose gated trees end up to 30 ps after
the mean.
Hold repair padded every one of the 7,680 beat registers on its own and
stopped at its buffer limit (run D2):

.. code-block:: text

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 8857 buffers
   final |     437 |    8857 |  ...  | -41.331 | -61965.295 | u_fab_tx.g_beat\[4\].data\[65\]$_DFF_P_/D

After the tree, each ``fab_tx_data`` input that misses hold now gets a chain
of BUFx2 behind its port buffer, one for each 12 ps missed, which serves all
eight registers at once (2,561 buffers).
The setup repair after the tree moves no cells, and the hold margin is 0,
because the 14,384 scan inputs sit only a few ps over their hold time and a
wider margin pads most of them.

==============================  =========  =========  =========
Figure, after the tree          D1         D2         D4
==============================  =========  =========  =========
setup slack, slow               -96.8      1.7        14.3
hold slack, fast                -39.8      -41.0      1.0
hold buffers, share of area     10.3 %     9.8 %      4.7 %
SLVT, share of cells            1.7 %      0.9 %      1.0 %
==============================  =========  =========  =========

The flow reads the constraints again once the tree's wires are estimated,
because ``at_mean_arrival`` picks its reference registers when the file is
read.

Routing
=======

Global routing had no overflow.
The routing blockages of the floorplan keep every wire out of the power
keep-out: no point of a signal route in the final DEF lies inside it.
The repair on global routes added 5,652 buffers, most of them on the 7,438
nets over the partitions, which the router's repair sharpens against
coupling, and 3,374 hold buffers.
Detailed routing left no marker, and the routed layout met timing with
nothing left for the ECO stage.

What was not checked: the clock arrival at the partitions' registers comes
from the partition's own report, since the top's timing sees the partitions
as their views.
