============================
Lulua-D2D: integration notes
============================

The bridge is delivered as one hard block, ``lulua_d2d``, with its four
partitions and eight replay SRAMs already placed and routed inside it.
The chiplet places one bridge at each of its two die-to-die ports, with the
south edge of the block on the port's four PHY modules and the north edge
towards the fabric.
These notes give what the chip needs beyond the interface document to
place, supply, clock and time the block.
Layout figures are those of the final layouts of runs F9 (partition) and
D10 (top), as the layout runs table names them, except where the sections
Release 1.4, Release 1.3, Release 1.2 and Release 1.1 give the figures of
those releases.
Release 1.4 is the latest release; it keeps the footprint of releases 1.1
to 1.3, but both levels are laid out again, so a chip takes it with a new
set of masks.

Release 1.4
===========

Release 1.4 repairs faults of release 1.3 that lost or stopped traffic in
legal cases, and times ``scan_en`` in the shift mode.
Both levels are laid out again from the repaired RTL (runs F26 and D25,
with release 1.2's flow); the outline, every pin, the pin order and the
places of the partitions and replay SRAMs are those of release 1.1, which
``make footprint-check`` confirms, and the register map is release 1.3's.
What the chip sees differently:

* Link training follows the repaired rules of the Lulua-D2D plan (section
  Link states).
  After a core reset the first search waits ``REPLAY.timer`` cycles (512
  from reset), so the link comes up about 500 cycles later than in release
  1.3, and the partner must be a release 1.4 bridge or follow the same
  rules.
  A channel error in a training codeword can cost a retrain but never a
  loss of state, and a flit whose payload looks like the training marker is
  delivered like any other.
* The fabric receive credit counts up to 65,535 flits.
* An acknowledgement that frees a full replay window is used in the slot
  choice of its own cycle.
* An AXI access acts only on a handshake and at most once, also across an
  AXI reset (Lulua-D2D interface, section AXI4-Lite).
* ``scan_en`` has a shift budget of 4,000 ps (section Port budgets), and
  its changes into shift and into capture are timed.

The scan chains of release 1.4 hold 2,127 scan cells in each partition
chain (all inverting) and 3,617 and 3,618 in the top's chains 16 and 18
(inverting) and 17 and 19 (not inverting), so a load takes 3,618 shift
cycles (``make scan-shift-final``).

Release 1.4's figures come from the development run of commit b95f37d
and its verdicts from the sign-off runs of commit 97bc22c on the same
layouts (see the release 1.4 record): ``SIGNOFF PASS`` for the partition
and ``SIGNOFF PASS`` for the top.
The comparison of the bridge's timing models with its own port timing
fails its tolerance (section Hand-off views).

==========================================  ======================  ======================
Figure                                      Release 1.3 (K16)       Release 1.4 (D25)
==========================================  ======================  ======================
Setup and hold slack, top (sign-off)        +13.7 ps (SS),          +41.0 ps (SS),
                                            +6.0 ps (FF)            +7.1 ps (FF)
Setup and hold slack, partition             +63.1 ps (SS),          +55.5 ps (SS),
(sign-off)                                  +9.5 ps (FF)            +4.5 ps (FF)
Flat timing across both levels              +12.7 ps (SS),          +29.7 ps (SS),
                                            +6.0 ps (FF)            +8.8 ps (FF)
Largest ``core_clk`` arrival, skew (SS)     402.4 ps, 50.3 ps       382.9 ps, 50.5 ps
Largest ``axi_clk`` arrival, skew (SS)      413.9 ps, 44.4 ps       384.7 ps, 31.5 ps
Receive clocks, arrival and skew (SS)       197.3 ps, 17.3 ps       202.8 ps, 20.8 ps
Partition clock-pin spread (SS)             7.4 ps                  5.6 ps
Power of one bridge (sign-off)              329.68 mW               326.03 mW
Power of one partition (sign-off)           56.52 mW                56.10 mW
Static drop, worst rail (sign-off)          1.42% (VDD)             1.41% (VDD)
Standard-cell area, partition and top       6,273.6 and 8,210.2     6,323.2 and 8,332.1
                                            um2                     um2
Registers in the top's chains 16 to 19      3,607, 3,608, 3,610,    3,617, 3,618, 3,617,
                                            3,608                   3,618
Shift cycles for one load                   3,610                   3,618
Bridge models against own port timing       up to 1.17 ps           up to 6.60 ps (fails
                                                                    the 2.0 ps tolerance)
==========================================  ======================  ======================

Release 1.3
===========

Release 1.3 adds two fields to ``CTRL``, ``hold_counters`` and
``clear_counters`` (Lulua-D2D interface, section Registers), so that
firmware can read the eight error counters as one consistent set and
clear them in one write.
It is a metal-only ECO on the routed and filled top of release 1.2
(layout D24): 41 spare gates and 3 spare flops of release 1.2's top are
rewired, and only the signal wiring on M2 to M7 of 106 nets changes.
The chip keeps release 1.2's base layers: no cell is added, removed,
resized or moved, fill included, the M8 and M9 mesh with its vias V7 and
V8 is unchanged, and the outline, every pin, the pin order, the partitions
(those of F25, with their GDS and views) and every other function, latency
and register are those of release 1.2.
An access that leaves ``CTRL[3:2]`` at 0 behaves as in release 1.2 at
every port, cycle for cycle, which the lockstep comparison with release
1.2 checks (Lulua-D2D verification, section Release 1.3).

The three spare flops enter the top's chain 18, which now holds 3,610
scan cells instead of 3,607 and no longer inverts, so a load takes 3,610
shift cycles; the other chains are unchanged.
``hold_counters`` is the spare flop ``spare_flop_20``, which keeps its
name in the netlist and the RTL.
The spares that release 1.3 used and the 432 left are listed by ``make
spare-map-ctrl``, which marks each used spare with what it became.

Release 1.3 (commit b2fe709) is signed off: its clean build C6 gave
``SIGNOFF PASS`` under the release bars for the ECO configuration and for
both levels of release 1.2, and its hand-off views passed their read-back
and their model comparison in that build (see the clean builds record).
Its figures come from the development run of commit 319c5cb (layout K16;
see the release 1.3 ECO record), which C6 repeated byte for byte.
The figures below change with release 1.3, or are those that a chip team
checks after a metal-only change; every other figure in these notes holds
for releases 1.2 and 1.3.

==========================================  ======================  ======================
Figure                                      Release 1.2 (D24)       Release 1.3 (K16)
==========================================  ======================  ======================
Setup and hold slack, top (sign-off)        +15.3 ps (SS),          +13.7 ps (SS),
                                            +6.0 ps (FF)            +6.0 ps (FF)
Flat timing across both levels              +13.5 ps (SS),          +12.7 ps (SS),
                                            +6.0 ps (FF)            +6.0 ps (FF)
Largest ``core_clk`` arrival, skew (SS)     402.4 ps, 50.4 ps       402.4 ps, 50.3 ps
Largest ``axi_clk`` arrival, skew (SS)      395.8 ps, 26.4 ps       413.9 ps, 44.4 ps
Partition clock-pin spread (SS)             7.4 ps                  7.4 ps
Power of one bridge (sign-off)              329.67 mW               329.68 mW
Static drop, worst rail (sign-off)          1.42% (VDD)             1.42% (VDD)
Standard cells of the top, area             50,802, 8,210.2 um2     50,802, 8,210.2 um2
Free spare cells of the top                 476                     432
Registers in chains 16 to 19                3,607 and 3,608         3,607, 3,608, 3,610
                                                                    (chain 18), 3,608
Shift cycles for one load                   3,608                   3,610
Bridge models against own port timing       up to 1.18 ps           up to 1.17 ps
==========================================  ======================  ======================

The largest AXI clock arrival of release 1.3, 413.9 ps at the slow corner,
is that of ``spare_flop_15``, one of the two new registers on the gated
clock of ``write_word``; its paths cross to the core domain with 0.5 ns or
more to spare.
The hand-off of release 1.3 (``make handoff-ctrl``, under
``build/handoff_1.3/``) holds the same kinds of views as release 1.2's,
written from the ECO top; the partition's views are F25's.

Release 1.2
===========

Release 1.2 (commit c0eea6e) is signed off at both levels: its clean
build C5 gave ``SIGNOFF PASS`` for ``lulua_fec`` and ``lulua_d2d`` under
the release bars, with the bridge at 329.67 mW against release 1.1's
367.86 mW, and its hand-off views passed their read-back and their
model comparison in that build (see the clean builds record).
It is a drop-in replacement for release 1.1 that draws less power: the
function is the same cycle for cycle at every port of both levels, and the
outline, every pin (name, layer, shape and place), the pin order and the
places of the partitions and replay SRAMs are those of release 1.1.
The latencies and the register map of these notes and of the interface
document do not change.
What changes is inside the blocks: the partition's codeword delay line and
deskew history are clock-gated (the plan, section RTL freeze), each SRAM
clock pin has a clock gate of its own opened by the SRAM's enable, every
register enable of four bits or more becomes a clock gate in synthesis
(90 in the partition, 34 at the top, their test pins on ``scan_en``), the
repair steps give the slack left over to power, hold padding uses the
kit's hold buffers (HB1xp67 to HB4xp67) instead of plain buffers, and both
levels carry spare cells.

Release 1.2 keeps release 1.1's footprint as two tables under
``release/1.1/footprint``, written by ``scripts/footprint.py`` from the
final DEFs of release 1.1's clean build C3 (commit 0cd22f7).
They hold the die area, each pin's direction, use, layer, shapes,
placement and status, the order of the pins along each edge, and the
placement of the partitions and macros.
``make footprint-check`` compares both levels' final DEFs with these
tables and fails on any difference, and ``make check-cases`` shows it
catching a pin moved by one M5 track and a partition moved by one
placement site.
The function is checked by running both releases' RTL in lockstep under
every bench run (Lulua-D2D verification, section Lockstep comparison with
release 1.1).

Spare cells
-----------

Each level carries spare cells for metal-only ECOs, about 1% of its
standard cells, added after scan stitching and before detailed placement.
They come in clusters of two kinds, which alternate over a square grid:

=========  ===============================================================
Cluster    Cells
=========  ===============================================================
A          NAND2x1, NOR2x1, two INVx1, AOI21x1, OAI21x1, SDFHx1
B          NAND2x1, NOR2x1, BUFx2, AOI22x1, OAI22x1, AO22x1, OA22x2
=========  ===============================================================

The kit has no two-input multiplexer, so AO22 and OA22 stand in for one.
Each cluster has a TIELOx1 and a TIEHIx1, and every spare input is tied
through them (NOR2, AOI21, AOI22 and AO22 high, the others low, so the
spares leak least); the spare flops' data, scan and clock pins are tied
low, and every output is open.
The grid is twice as dense where the registers of the units likeliest to
change sit: the receive control in the partition (``u_deskew`` without its
data registers, and ``u_rx_capture``), and the register block and link
control at the top (``u_csr``, ``u_link_tx``, ``u_link_rx``,
``u_train``).
Spare gates, tie cells and tie nets are dont_touch, which an ECO must clear
on what it rewires; the spare flops are left free, because the clock tree
builder stops at a dont_touch flop.
Spares are named ``spare_<kind>_<n>`` and their ties ``spare_tie_<n>``.
They stay out of the scan chains, and the size report counts them apart.
``make spare-maps`` writes the map of every spare (name, master, place) of
the final layouts to ``runs/spares_lulua_fec.tsv`` and
``runs/spares_lulua_d2d.tsv``, and fails if a spare was removed, resized or
lost its tie.

=================  =======================  ======================  =====
Level              Spares and tie cells     Area                    Run
=================  =======================  ======================  =====
``lulua_fec``      434 and 124              57.4 um2                F25
``lulua_d2d``      476 and 136              63.1 um2                D24
=================  =======================  ======================  =====

Release 1.1
===========

Release 1.1 (commit 0cd22f7) was handed off before release 1.2 replaced
it.
Its figures come from its clean build C3 of that commit (see the clean
builds record), whose build files the commit holds unchanged.
It adds the counter ``CNT_BYTES_CORRECTED`` at 0x03C (Lulua-D2D interface,
section Registers), where release 1.0 answered SLVERR, and changes no port,
pin, outline, layer use, partition or other register.
It was made as an all-layer ECO on the routed top of release 1.0 (layout
run E1), since release 1.0 has no spare cells: 381 cells were added in free
sites of the north strip, their nets routed on the top's signal layers (M2
to M7), and the fill was placed again.
No cell of release 1.0 was moved, resized or removed, and the partitions,
their GDS and their views are those of release 1.0.
Release 1.0 (commit 9b11463) still builds from release
1.1's checkout (commit 0cd22f7): there ``make signoff`` builds both
releases, ``make handoff`` writes the hand-off of release 1.1 and ``make
handoff-1.0`` that of release 1.0.

The figures below change with release 1.1.
Every other figure in these notes holds for both releases and is given for
release 1.0's runs F9 and D10.

==========================================  ======================  ======================
Figure                                      Release 1.0 (D10)       Release 1.1 (E1)
==========================================  ======================  ======================
Setup and hold slack, top (sign-off)        +72.2 ps (SS),          +35.3 ps (SS),
                                            +5.2 ps (FF)            +3.8 ps (FF)
Flat timing across both levels              +62.6 ps (SS),          +35.3 ps (SS),
                                            +5.9 ps (FF)            +3.8 ps (FF)
Largest ``core_clk`` arrival, skew (SS)     370.7 ps, 48.4 ps       370.8 ps, 48.5 ps
Power of one bridge (sign-off)              367.8 mW                367.9 mW
Static drop, VDD and VSS (sign-off)         1.65% and 1.24%         1.65% and 1.24%
Standard cells of the top                   51,166                  51,547
Registers in chains 16 to 19                3,597 and 3,598         3,607 and 3,608
Shift cycles for one load                   3,598                   3,608
==========================================  ======================  ======================

The worst setup path of release 1.1 is the new counter's carry (from its
increment register into bit 19), and its worst hold path, in the shift
mode and in function at the fast corner, runs into the scan input of
counter 6, whose clock leaf the new counter shares.
The scan chains keep their inversion, since each took an even number of
registers, and still need no lockup latch.

Outline and layers
==================

The block is 497.232 x 248.400 um (123,512.4 um2).
Positions below are in um from its lower left corner, with the block in
its own orientation (R0), and they turn with the block when the chip places
it in another one.

The four partitions sit in a row 2.16 um above the south edge, partition
*m* at x = 2.16 + 126.144 m, each 114.480 um square, with channels of
11.664 um between them.
The top logic and the replay SRAMs fill the north strip from y = 116.640 to
the north edge.
The derivation of these sizes is in the plan, section Floorplan.

Signals route on M1 to M7 (the partitions on M1 to M6), and M8 and M9 carry
the power mesh over the whole block.
The block thus uses every layer up to M9 over its whole area, and chip
routing must pass round it.

Pins
====

Every signal pin is on M5, on the north or the south edge, and none is on
the east or west edge.
Each pin is 0.024 um wide and reaches 0.084 um into the block.
The map below was read from the final layout of run D10.

.. list-table::
   :header-rows: 1
   :widths: 22 40 8 8 22

   * - Interface
     - Ports
     - Edge
     - Pins
     - Span along the edge (x)
   * - Fabric, slice 0
     - ``fab_tx_data`` and ``fab_rx_data`` bits 0 to 239
     - north
     - 480
     - 6.492 to 112.332
   * - Scan, chains 0 to 7
     - ``scan_in`` and ``scan_out`` 0 to 7, ``test_mode``, ``scan_en``
     - north
     - 18
     - 112.812 to 132.108
   * - Fabric, slice 1
     - ``fab_tx_data`` and ``fab_rx_data`` bits 240 to 479
     - north
     - 480
     - 132.636 to 238.476
   * - Clock, resets, fabric control, AXI4-Lite
     - ``core_clk``, ``core_rst_n``, ``axi_rst_n``, ``axi_clk_phase``,
       the fabric valid, first and credit pins, ``fab_link_up``,
       ``s_axi_*``
     - north
     - 123
     - 238.956 to 258.252
   * - Fabric, slice 2
     - ``fab_tx_data`` and ``fab_rx_data`` bits 480 to 719
     - north
     - 480
     - 258.780 to 364.620
   * - Scan, chains 8 to 19
     - ``scan_in`` and ``scan_out`` 8 to 19
     - north
     - 24
     - 365.100 to 384.396
   * - Fabric, slice 3
     - ``fab_tx_data`` and ``fab_rx_data`` bits 720 to 959
     - north
     - 480
     - 384.924 to 490.764
   * - PHY module 0
     - ``phy0_tx_data``, ``phy0_rx_data``, ``phy0_rx_clk``,
       ``phy0_rx_rst_n``
     - south
     - 514
     - 3.180 to 115.644
   * - PHY module 1
     - the same for module 1
     - south
     - 514
     - 129.324 to 241.788
   * - PHY module 2
     - the same for module 2
     - south
     - 514
     - 255.468 to 367.932
   * - PHY module 3
     - the same for module 3
     - south
     - 514
     - 381.612 to 494.076

Transmit and receive bits alternate from the west in both rows, bit *k* of
transmit before bit *k* of receive.
The fabric pins stand 0.221 um apart on average and never closer than
0.192 um.
On the south edge lane *l* lies west of lane *l* + 1, and the receive clock
and reset of module *m* lie between lanes 7 and 8, at x = 59.292 + 126.144 m
and x = 59.532 + 126.144 m.
Each PHY pin is straight below the partition pin that it serves, and the
PHY must present its lanes in this order.
In the middle group the clock, the resets, ``axi_clk_phase`` and the seven
fabric control pins come first from the west (``core_clk`` at x = 238.956),
then the 112 AXI4-Lite pins.

Power
=====

Mesh and supply pins
--------------------

M9 carries one 1.6 um strap of each rail every 5.28 um, running north to
south over the full height, VDD at x = 8.80 + 5.28 k and VSS at
x = 6.16 + 5.28 k (93 straps each).
M8 carries the same straps from west to east.
The supply pins of the layout are the ends of the M9 straps on the north
and south edges and the ends of the M8 straps on the east and west edges of
the north strip.
The layer use below M8 is given in the plan, section Power grid.

Bumps
-----

Supply enters through micro-bumps on M9 and through the power TSV field in
the keep-out.
The requirements name only the TSV field, so the bump array is this
design's assumption, and the chip's bump plan must provide it.
The block is cut into 50 x 50 um cells from its lower left corner, 10
columns by 5 rows, the last of each a little narrower.
Every cell holds one VDD and one VSS bump, except the cell at x = 100 to
150 and y = 100 to 150, whose centre lies in the keep-out.
That gives 49 bumps on each rail.
Each bump sits where its rail's M9 and M8 straps cross nearest the centre
of its cell, and the positions below were written from the final layout of
run D10:

======  ====  =======================================================================
Rail    Axis  Positions
======  ====  =======================================================================
VDD     x     24.64, 77.44, 124.96, 172.48, 225.28, 272.80, 325.60, 373.12, 425.92,
              473.44
VDD     y     24.64, 75.28, 122.80, 175.60, 223.12
VSS     x     27.28, 74.80, 127.60, 175.12, 222.64, 275.44, 322.96, 375.76, 423.28,
              476.08
VSS     y     25.12, 74.80, 125.44, 172.96, 225.76
======  ====  =======================================================================

The drop analysis feeds each bump over a 16 um pad on the three M9 straps
of its rail under it.
The VDD and VSS bumps of one cell are only about 3 um apart, which is a
model of the feed and not a bump pitch.
A bump plan with other positions needs the drop analysed again with its
own points.

Power keep-out and TSV field
----------------------------

The keep-out is the square from (102.472, 116.640) to (142.472, 156.640),
40 x 40 um, centred on the channel between partitions 0 and 1 with its
south edge on the partition row.
It covers 14.168 um of the north edge of each of these two partitions.
It holds no cells and no routing on M1 to M7, and the M8 and M9 mesh
passes over it.
The TSV field from the base die lands on the M9 straps inside it, which the
analysis feeds every 4 um from y = 118.64 to y = 154.64: eight VDD straps
(x = 103.84 to 140.80) and seven VSS straps (x = 106.48 to 138.16).

Static drop
-----------

The static drop limit of 3% a rail is shared as 2% for the top, counted
from the bumps and the TSV field to the partitions' supply pins, and 1%
inside a partition.

===========================================  ========================  ===================
Figure                                       Value                     Run
===========================================  ========================  ===================
drop in the top, bumps and TSV field         1.65% VDD (11.5 mV),      D10, sign-off
                                             1.24% VSS (8.7 mV)
drop inside the partition                    0.79%                     F9, sign-off
drop in the top, TSV field alone             65.0% VDD, 58.7% VSS      D10,
                                                                       ``make ir-tsv-only``
===========================================  ========================  ===================

The worst point of both rails is a partition's supply pin, where the
analysis draws the whole partition's current.
The last row is for information only and shows that the TSV field cannot
feed the block without the bumps.
``make supply-sources`` writes the feed points from the final layout into
the top's sign-off configuration, and must be run again whenever the M9
straps move.

Power figure
------------

Sign-off gives 367.8 mW for one bridge (run D10) at the typical corner and
1.0 GHz in the functional mode.
The activity is that of the testbench's workload run, full rate in both
directions with the fabric sending each flit 4 cycles after its credit and
holding two flits of receive credit, taken over the 4,000 ns from 651 ns
to 4,651 ns.
The simulation had no cell delays, so glitch power is left out.

=========================================  ==========  =====================================
Part                                       Power (mW)  Basis
=========================================  ==========  =====================================
four partitions                            261.6       65.41 mW each, sign-off of run F9
eight replay SRAMs                         70.7        2.83 mW each from the Liberty view,
                                                       plus the 6 mW each that the sign-off
                                                       configuration states
top cells                                  35.5        the top's own cells, clock tree
                                                       included
total                                      367.8       D10, sign-off
=========================================  ==========  =====================================

The chiplet's two bridges therefore draw about 736 mW in this workload.
The drop figures above rest on this power.

Clocks
======

``core_clk`` is the only clock that the chip routes to the block.
One tree inside reaches the top's registers, the replay SRAMs and the
``core_clk`` pins of the four partitions, and each partition pin is reached
earlier by the partition's own insertion, so that its registers line up
with the top's.
The chip's clock tree must take the ``core_clk`` pin as a sink whose
insertion delay is the mean arrival at the top's registers, 334.1 ps at the
slow corner and 194.4 ps at the fast corner, because the port budgets count
from that arrival.

``make clock-report`` on runs F9 and D10 gives these arrivals from the pin,
in ps:

.. list-table::
   :header-rows: 1
   :widths: 26 12 22 10 22 8

   * - Clock and sinks
     - Sinks
     - Slow: least / mean / largest
     - Skew
     - Fast: least / mean / largest
     - Skew
   * - ``core_clk``, top level
     - 14,301
     - 322.3 / 334.1 / 350.7
     -
     - 182.6 / 194.4 / 210.4
     -
   * - ``core_clk``, partition registers
     - 4 x 8,230
     - 331.8 / 338.0 to 353.7 / 370.7
     -
     - 193.4 / 198.2 to 212.9 / 225.5
     -
   * - ``core_clk``, all sinks
     -
     - 322.3 / \- / 370.7
     - 48.4
     - 182.6 / \- / 225.5
     - 42.9
   * - ``axi_clk``
     - 105
     - 341.2 / 353.5 / 357.8
     - 16.6
     - 197.2 / 204.6 / 207.8
     - 10.6
   * - ``phy<m>_rx_clk``, each placement
     - 288
     - 130.3 / 142.6 / 162.2
     - 31.9
     - 75.5 / 82.8 / 97.5
     - 22.0
   * - ``core_clk`` pins of the partitions
     - 4
     - 184.9 to 200.4
     - 15.5
     - 109.5 to 124.1
     - 14.6

The partition row gives the range of the four placements' means.
The largest ``core_clk`` arrival is at a register file read clock in
partition 0, and the largest receive clock arrival at a register file write
clock.

Each ``phy<m>_rx_clk`` comes from PHY module *m* and runs straight up to
its partition, 2.16 um from the pin.
It must have exactly the core clock's frequency, since the bridge has no
elastic buffer, but its phase is free, and every path between it and the
core clock is a synchronized crossing.
Its receive data is timed against the clock at the pin, not against the
internal arrival.

AXI clock and its phase
-----------------------

``axi_clk`` is made inside by a clock gate on the core clock tree that
passes every other high phase of ``core_clk``, so it runs at 500 MHz and is
high for 500 ps of every 2,000 ps.
The chip does not receive it.
``axi_clk_phase`` is a registered output, high in the core cycle that ends
with a rising edge of ``axi_clk``.
The AXI master must divide its own clock from the same ``core_clk`` and put
its rising edge on the core edge that ends a cycle in which
``axi_clk_phase`` is high.
The divider is not reset by ``core_rst_n``, so a core reset leaves the
phase alone.
An AXI reset may shift the phase once when it is asserted and once when it
is released, and ``axi_clk_phase`` alternates again from the 8th core cycle
after ``axi_rst_n`` rises.
The master must therefore align again after every AXI reset.
In the shift mode ``test_mode`` holds the gate open, and ``axi_clk`` is
then ``core_clk``.

Resets
======

Every reset is asserted asynchronously and released through a synchronizer
of its own domain inside the block, so the chip need not synchronize the
release.
The resets may be asserted in any order.
The path from each reset pin to its synchronizer is bounded to 1,000 ps and
has no hold check.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Reset
     - Domain
     - Minimum low
     - Effect of this reset alone
   * - ``core_rst_n``
     - core
     - 16 core cycles
     - The link drops to training, sequence numbers and the replay buffer
       are cleared, ``fab_link_up`` falls, no fabric beat is taken and no
       credit is returned. The AXI slave holds its ready outputs low and
       ends an access that it had accepted with SLVERR. ``axi_clk`` keeps
       running.
   * - ``axi_rst_n``
     - AXI
     - 16 core cycles
     - The AXI channels go idle and accepted accesses are dropped. The
       registers keep their values, so the link runs on unchanged.
   * - ``phy<m>_rx_rst_n``
     - receive *m*
     - 16 cycles of ``phy<m>_rx_clk``
     - The FIFO write side of partition *m* is cleared. The core side sees
       the module unlocked, and the link retrains and keeps its replay
       state.

Within 8 core cycles of ``core_rst_n`` falling, ``fab_tx_credit``,
``fab_rx_valid``, ``fab_link_up`` and the AXI ready outputs are low.
After ``core_rst_n`` rises the block leaves reset on the 8th rising edge of
``core_clk``, and from that edge it counts ``fab_rx_credit`` pulses and
returns transmit credits, so the fabric must give no receive credit
earlier.
The AXI ready outputs stay low for about 14 core cycles after ``axi_rst_n``
rises, and the receive side of module *m* writes again from the 5th edge
of its receive clock after ``phy<m>_rx_rst_n`` rises.
The reasons and the release of each port are given in the plan, section
Resets, and in the interface document, section Reset release.

Scan
====

The block has 20 scan chains between ``scan_in`` and ``scan_out``.
Chains 4m to 4m + 3 pass through partition *m* and chains 16 to 19 are the
top's own.
During shift ``test_mode`` and ``scan_en`` are both 1, and ``core_clk``
runs at 100 MHz.
``test_mode`` then gives every receive domain the core clock through a test
clock mux in its partition, holds the AXI clock gate open, and holds every
reset synchronizer's output released, so all chains shift on one clock and
shifting never resets a domain.
The receive clock pins are not used in shift and are taken as low in the
shift constraints.
In operation ``test_mode`` and ``scan_en`` are 0, and ``test_mode`` must be
static.

Each partition chain starts in the receive domain along the south edge and
passes to the core domain once, through one lockup latch.
The top's chains need no lockup latch, since the AXI clock is the core
clock in shift.
The kit's scan flop has an inverted output, so a chain of odd length
inverts the data.
The scan shift of the final netlists of runs F9 and D10 gives:

==============================  ===========  ==============
Chains                          Scan cells   Data
==============================  ===========  ==============
4m and 4m + 2 (partition *m*)   2,125        inverted
4m + 1 and 4m + 3               2,126        not inverted
16 and 18 (top)                 3,597        inverted
17 and 19                       3,598        not inverted
==============================  ===========  ==============

A load therefore takes 3,598 shift cycles.
In release 1.3 (layout K16) chain 18 holds 3,610 scan cells and does not
invert, and a load takes 3,610 shift cycles (see the section Release
1.3).
The shift mode is timed at the slow and fast corners, with ``scan_en``
free, so the change of ``scan_en`` into shift and into capture is checked
for setup and hold at every scan flop and every clock gate's test pin;
there is no capture at speed.

No SRAM is in a scan chain and the block carries no memory test (no BIST
and no test port to the SRAMs).
Each SRAM clock pin has its own clock gate, opened by the SRAM's enable,
with its test pin tied low, so in shift and capture an SRAM is clocked
only when the scan data in the registers that drive its enable happens to
open the gate, and it may then be written with that data.
The SRAMs' read data therefore holds no known value in capture, and
pattern generation must take every register that an SRAM output reaches
in one cycle as unknown in the captured state.
A chip test of the replay SRAMs and of the partitions' register files has
to go through the functional ports (the replay path and the receive
deskew), as the testbench does.

Port budgets
============

Each figure below is the share of the period that the chip's side of a path
may take, as the input or output delay that the block's constraints set.
It counts from the mean clock arrival at the block's registers of that
clock (given under Clocks), except that receive data counts from the
receive clock at its pin.
Every minimum delay is 0 ps, which means that the chip's data must not
change before the clock edge at that reference.
The block was timed with a ``BUFx4_ASAP7_75t_R`` driving each input and
5 fF on each output, with 30 ps of setup and 10 ps of hold uncertainty and
derates of 5%.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 14 22

   * - Ports
     - Clock
     - Functional (ps)
     - Shift (ps)
     - Counts from
   * - ``phy<m>_rx_data``
     - ``phy<m>_rx_clk``
     - 400
     - 4,000 (``core_clk``)
     - the ``phy<m>_rx_clk`` pin
   * - ``phy<m>_tx_data``
     - ``core_clk``
     - 400
     - 4,000
     - mean arrival
   * - ``fab_*``, inputs and outputs
     - ``core_clk``
     - 500
     - 4,000
     - mean arrival
   * - ``s_axi_*``, inputs and outputs
     - ``axi_clk`` (2,000)
     - 900
     - 4,000 (``core_clk``)
     - mean arrival at the AXI registers
   * - ``axi_clk_phase``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 400
     - 4,000
     - mean arrival
   * - ``scan_en``
     - ``core_clk``
     - 400
     - 4,000
     - mean arrival
   * - ``core_rst_n``, ``axi_rst_n``, ``phy<m>_rx_rst_n``
     - none
     - at most 1,000 to the synchronizers
     - the same
     - the pin
   * - ``test_mode``
     - none
     - held at 0
     - held at 1
     -

``test_mode`` is held by case analysis in each mode, so its budget bounds
no path.
``scan_en`` is held at 0 in the functional mode, where its budget bounds
no path, and is timed in the shift mode.
The worst setup path of the block starts at ``fab_tx_valid`` and ends at a
beat clock gate, with 72.2 ps of slack at the slow corner in the sign-off
of run D10.
The partition's own budgets concern the block's inside only and are given
in the port budgets document.

Conditions of the figures
=========================

Full rate needs a fabric that sends the first beat of a flit at most 4
cycles after a transmit credit, and that holds at least two flits of
receive credit and returns each within 4 cycles of a flit's last beat.
The NAK-to-replay bound of 8 cycles holds at every channel latency,
because the read start of the receive FIFOs is placed at the phase it
needs.
All 64 lanes may skew by up to 16 words, and the four lanes that share an
SRAM by up to 3 words.
``REPLAY.timer`` must exceed the round trip, as for the replay, since the
search after a core reset waits that long (the plan, section Link states).

Estimates
---------

The replay SRAMs at the top and the register files in the partitions have
abstract timing views for the typical corner only.
Both levels time them with their cell delays derated by 10% (late and
early) at every corner.
The figures below rest on them and are therefore estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Figure
     - Value
     - Run
     - Rests on the SRAM views through
   * - Setup and hold slack, top
     - +72.2 ps (slow), +5.2 ps (fast)
     - D10, sign-off
     - paths into and out of the SRAMs
   * - Setup and hold slack, partition
     - +123.6 ps (slow), +4.9 ps (fast)
     - F9, sign-off
     - paths into and out of the register files
   * - Flat timing across both levels
     - setup +62.6 ps (slow), hold +5.9 ps (fast)
     - F9 and D10, ``make flat-timing``
     - the same paths
   * - Largest clock arrivals
     - ``core_clk`` 370.7 ps, receive clocks 162.2 ps (slow)
     - F9 and D10, ``make clock-report``
     - the clock pin loads
   * - Power
     - 367.8 mW
     - D10, sign-off
     - the SRAM power
   * - Static drop
     - 1.65% VDD, 1.24% VSS
     - D10, sign-off
     - the SRAM power

Hand-off views
==============

``make handoff`` writes the bridge's own views from the final layout of
release 1.4 (run D25), one session a corner, collects every view under
``build/handoff/`` and lists each file with the run and commit that made it
in ``MANIFEST.rst`` there.
At commit 0cd22f7, ``make handoff`` does the same from the final layout of
release 1.1 (the ECO's) and ``make handoff-1.0`` from that of release 1.0,
under ``build/handoff_1.0/``.
``make handoff-check`` compares each corner's model of the bridge with the
bridge's own timing of its ports (within 2.0 ps) and reads the views back.
The models characterize each input with the others at the top of their
slew axis, so where inputs meet in logic they ask for more setup than the
bridge needs: 2.73 ps at ``s_axi_awaddr[5]`` to ``[8]`` on run D20,
1.18 ps on D24, and on D25 up to 6.22 ps at ``s_axi_araddr`` and
``s_axi_arvalid``.
On D25 they also ask for up to 6.60 ps more hold at ``s_axi_wvalid`` and
``s_axi_awvalid`` than the bridge, since the model writer times gate
inputs that switch together otherwise than the router's own timing does.
Both fail the check, and the miss stands open; the models are the
stricter in every case, so a chip timed with them keeps that margin.
The read-back takes the abstracts into a chip floorplan with two bridges,
the GDS into KLayout, and each timing model, netlist and set of parasitics
into OpenSTA.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Content
   * - ``lulua_d2d.gds``
     - the assembled bridge, partitions included; the SRAMs and register
       files are empty cells, since the kit has no layout for them
   * - ``lulua_d2d.lef``
     - abstract of the bridge: outline, signal pins on M5, M1 to M7
       obstructed over the whole block (the keep-out too), and the VDD
       and VSS pins on the M8 and M9 straps with one ``CLASS BUMP`` port
       for each bump
   * - ``lulua_d2d.<corner>.lib``
     - timing model of the bridge at the slow, typical and fast corners
   * - ``lulua_d2d.func.<corner>.sdc``
     - the bridge's functional constraints with every figure resolved, as
       its models were written from them
   * - ``lulua_d2d.v``
     - final netlist of the top, with the partitions as instances of
       ``lulua_fec``
   * - ``lulua_d2d.spef``, ``lulua_fec.spef``
     - parasitics of each level's own nets; the kit's extraction rules
       have one model, so one file serves every corner
   * - ``lulua_fec.v``
     - final netlist of the partition
   * - ``lulua_fec.lef``
     - abstract of the partition
   * - ``lulua_fec.<corner>.lib``
     - timing model of the partition at each corner
   * - ``<level>.<mode>.sdc``
     - the repository's constraints of each level in the functional and
       shift modes, which source a helper of the sign-off command for the
       mean clock arrival
   * - ``lulua_fec.budgets.rst``
     - the partition's port budgets

The chip places and times the block from the bridge's own abstract and
timing models.
The models hold the clock tree insertion, so they must be timed with
propagated clocks, and their arcs stand before the 5% cell derates, which
the chip's constraints apply as the bridge's do.
The AXI4-Lite arcs are given against ``core_clk`` and must be timed against
every other rising edge of it, as the bridge times them with ``axi_clk``.
The make step checks every setup, hold and clock-to-output figure of each
model against the bridge's own timing of its ports, within 2 ps.
The netlists, the partition's views and the parasitics serve flat timing
and LVS of the assembled chip.
