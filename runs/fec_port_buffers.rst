=================================
Partition ports: buffers
=================================

Sign-off requires a buffer or pad between every digital port and its logic.
The placed partition had buffers on most inputs, from synthesis and the
fanout repair, but none on the outputs that registers drive.

Cause
=====

The first sign-off of the routed partition failed the electrical check:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 362 s
           fail port_buffers: 264 ports meet logic with no buffer or pad
           between: lk_rx_data[0], lk_rx_data[100], lk_rx_data[101], ...

The ports listed were the ``lk_rx_*`` outputs, whose nets run from a scan
flop's output to the port and to the next flop's scan input, the outputs
behind OAI and AND gates, and the inputs ``lk_tx_valid``, ``lk_tx_first``,
``lk_tx_search``, ``lk_tx_rd_start``, ``rx_rst_n``, ``scan_in``,
``scan_en`` and ``test_mode``.

Fix
===

The clock tree stage puts a BUFx4 on every signal port that does not meet
exactly one buffer or inverter (806 ports), at the port's place, before the
tree is built.
In the second sign-off one port still failed, ``rx_rst_n``, because setup
repair had taken its buffer out again on the bounded reset path.
The port buffers are now marked dont_touch.

Before and after
================

===============================  ===========  ===========  ===========
Figure                           Sign-off 1   Sign-off 2   Sign-off 3
===============================  ===========  ===========  ===========
ports without a buffer           264          1            see the
                                                           run table
standard cell area               6,205.1 um2  6,146.2 um2  6,112.6 um2
setup slack, func SS             92.7 ps      77.9 ps
===============================  ===========  ===========  ===========

The partition's views were written before the buffers existed in the first
run; without the driving cell of the block's constraints, the slow view
then read a hold slack of -14.9 ps at the inputs, and +16.8 ps with the
buffers.
