===========
Layout runs
===========

Each row is one run of the layout flow after placement.
Slack is in ps at the slow corner (setup) and the worst scene (hold), from
the flow's own timing unless the row names sign-off.
Overflow counts gcell edges over the adjusted capacity after the repairs on
global routes, and markers are those of the router's checker.
Area is the standard cell area without taps and fill.
E1 is the ECO of release 1.1 on the routed top of D10.
F26 and D25 are release 1.4, laid out again at both levels.
K1 to K16 are the metal-only ECO of release 1.3 on the routed and filled
top of D24 (see the release 1.3 ECO record); only K16, the recorded one,
has a row.
F10 on and D11 on are release 1.2: the RTL of release 1.1 with the
clock-gated delay line (and from F17 on the clock-gated deskew history),
laid out again at both levels.
Up to F8 and D4 the flow scripts of a run were not yet committed, and the
commit is the one that the netlist and constraints came from.
From F9 and D5 on, the netlist and constraints are those of the RTL freeze,
and the commit is the one whose flow made the layout; D7 to D9 tried grid
settings that no commit holds.

====  =========  ===========  ==========  ===  ===============  ========  =======  ============  =======
Run   Level      Reached      WNS         TNS  Worst hold       Overflow  Markers  Area (um2)    Commit
====  =========  ===========  ==========  ===  ===============  ========  =======  ============  =======
F1    lulua_fec  cts          37.1        0    15.0 (FF)        \-        \-       6,046.5       0d21547
F2    lulua_fec  global       39.5        0    10.9 (FF)        18        \-       6,126.0       0d21547
                 route
F3    lulua_fec  final, GDS   92.7        0    0.9 (shift FF)   0         0        6,205.1       0d21547
                 (sign-off)
F4    lulua_fec  final, GDS   77.9        0    -4.1 (shift FF)  0         0        6,146.2       ca19074
                 (sign-off)
F5    lulua_fec  final, GDS   14.0        0    12.0 (FF)        0         0        6,294.4       ca19074
F6    lulua_fec  final, GDS,  104.1       0    3.7 (FF)         0         0        6,112.6       cc78064
                 views
                 (sign-off)
F7    lulua_fec  final, GDS,  109.4       0    2.7 (FF)         0         0        6,155.6       562f8b5
                 views
F8    lulua_fec  final, GDS,  109.4       0    2.7 (FF)         0         0        6,155.6       562f8b5
                 views
                 (sign-off)
D1    lulua_d2d  cts          -96.8       \-   -39.8 (FF)       \-        \-       8,240.9       562f8b5
D2    lulua_d2d  cts          1.7         0    -41.0 (FF)       \-        \-       7,775.7       562f8b5
D3    lulua_d2d  final, GDS   32.4        0    8.1 (FF)         0         0        8,021.8       562f8b5
D4    lulua_d2d  final, GDS   66.7        0    4.0 (FF)         0         0        8,101.7       562f8b5
                 (sign-off)
F9    lulua_fec  final, GDS,  107.4       0    2.1 (shift FF)   0         0        6,151.3       d4d0837
                 views
                 (sign-off)
D5    lulua_d2d  final, GDS   49.0        0    0.6 (FF)         0         0        8,533.0       14cd659
D6    lulua_d2d  final, GDS   59.7        0    7.9 (FF)         0         0        8,278.7       d4d0837
                 (sign-off)
D7    lulua_d2d  final, GDS   55.2        0    0.1 (shift FF)   0         0        8,242.5       \-
D8    lulua_d2d  final, GDS   45.0        0    7.0 (FF)         0         0        8,325.1       \-
D9    lulua_d2d  final, GDS   48.7        0    5.4 (FF)         0         0        8,247.8       \-
D10   lulua_d2d  final, GDS   56.3        0    7.4 (FF)         0         0        8,255.7       e29feaf
                 (sign-off)
E1    lulua_d2d  ECO, final,  11.2        0    3.3 (FF)         0         0        8,298.1       c437032
                 GDS
                 (sign-off)
F10   lulua_fec  global       \-          \-   \-               1         \-       6,350.7       e0aa77f
                 route
F11   lulua_fec  final, GDS   65.2        0    1.5 (FF)         0         0        6,453.4       \-
F12   lulua_fec  final, GDS,  92.9        0    7.5 (FF)         0         0        6,329.1       \-
                 views
F13   lulua_fec  final, GDS,  57.7        0    8.9 (shift FF)   0         0        6,343.2       \-
                 views
F14   lulua_fec  final, GDS,  56.5        0    2.3 (FF)         0         0        6,347.0       8ca5fb6
                 views
D11   lulua_d2d  final, GDS   11.7        0    4.6 (FF)         0         0        8,619.8       \-
D12   lulua_d2d  final, GDS   19.8        0    5.3 (FF)         0         0        8,545.7       \-
D13   lulua_d2d  final, GDS   42.7        0    4.6 (shift FF)   0         0        8,388.4       \-
F15   lulua_fec  final, GDS,  86.2        0    5.2 (shift FF)   0         0        6,446.4       d99dc3d
                 views
D14   lulua_d2d  final, GDS   40.8        0    4.2 (FF)         0         0        8,366.8       d99dc3d
F16   lulua_fec  final, GDS   59.3        0    4.9 (shift FF)   0         0        6,299.5       4c6305c
F17   lulua_fec  final, GDS,  105.0       0    4.4 (shift FF)   0         0        6,232.5       4752179
                 views
D15   lulua_d2d  final, GDS   42.4        0    7.7 (FF)         0         0        8,219.1       4752179
F18   lulua_fec  final, GDS,  66.5        0    7.2 (shift FF)   0         0        6,128.9       \-
                 views
D16   lulua_d2d  final, GDS   6.3         0    7.3 (FF)         0         0        8,296.0       \-
D17   lulua_d2d  final, GDS   7.3         0    9.8 (FF)         0         0        8,272.2       \-
D18   lulua_d2d  final, GDS   47.6        0    5.7 (FF)         0         0        8,211.9       e74fd05
F19   lulua_fec  final, GDS,  85.5        0    8.4 (FF)         0         0        6,279.6       cc1050f
                 views
                 (sign-off)
D19   lulua_d2d  final, GDS   32.9        0    5.8 (shift FF)   0         0        8,202.5       cc1050f
F20   lulua_fec  final, GDS,  60.5        0    6.6 (FF)         0         0        6,257.1       9cc995a
                 views
D20   lulua_d2d  final, GDS   16.8        0    9.2 (FF)         0         0        8,200.8       9cc995a
F21   lulua_fec  final, GDS,  92.0        0    6.5 (shift FF)   0         0        6,279.5       034e1ef
                 views
F22   lulua_fec  final, GDS,  68.8        0    4.9 (FF)         0         0        6,252.9       a744c9b
                 views
F23   lulua_fec  final, GDS,  76.8        0    4.5 (FF)         0         0        6,230.5       6c511aa
                 views
D21   lulua_d2d  final, GDS   16.4        0    5.7 (FF)         0         0        8,380.8       6c511aa
D22   lulua_d2d  final, GDS   4.2         0    5.1 (FF)         0         0        8,464.1       351c107
F24   lulua_fec  final, GDS,  84.1        0    9.7 (FF)         0         0        6,242.1       3835021
                 views
D23   lulua_d2d  final, GDS   -2.2        \-   6.6 (FF)         0         0        8,335.3       3835021
F25   lulua_fec  final, GDS,  52.4        0    9.9 (FF)         0         0        6,273.6       01a2b51
                 views
D24   lulua_d2d  final, GDS   19.5        0    8.3 (FF)         0         0        8,210.2       01a2b51
K16   lulua_d2d  ECO, final,  19.5        0    8.4 (FF)         0         0        8,210.2       319c5cb
                 GDS
F26   lulua_fec  final, GDS,  44.7        0    7.3 (FF)         0         0        6,323.2       62ce088
                 views
D25   lulua_d2d  final, GDS   29.6        0    9.2 (FF)         0         0        8,332.1       62ce088
====  =========  ===========  ==========  ===  ===============  ========  =======  ============  =======

Notes on the runs:

* F1: register file clock pins on leaf nets; the leaf slew reached 210 ps
  (see the register file clock record).
* F2: stock 25 % routing reserve; overflow in the transmit checksum logic
  under the M5 straps (see the global route record).
* F3: first layout to GDS; sign-off failed for 264 ports without a buffer
  (see the port buffer record).
* F4: port buffers and a smaller routing reserve; sign-off failed on hold in
  the shift mode and on ``rx_rst_n``, whose buffer setup repair had removed (see
  the shift mode record).
* F5: shift mode present while the tree was built; rejected for setup and
  for hold buffers at 8.1 % of the area.
* F6: shift mode added after the tree, port buffers kept; the partition's
  views were written from this layout (see the sign-off record).
* F7: M5 straps of their own over the register files (see the partition grid
  record); the drop could not be computed, because a cell and a net of the
  scan step had the same name.
* F8: F7 with the net renamed; sign-off's drop, grid, routing, DRC, LVS and
  slack checks passed on it, with a drop of 0.61 % at most (see the partition
  grid record); the top's views and GDS are from this layout.
* D1: first clock tree of the top; the PHY ports had buffers in the strip,
  110 um from their pins, and the receive clocks a tree each (see the top
  clock tree record); setup TNS -4,823 ps.
* D2: PHY ports bare and receive clocks off the tree; hold repair ran out of
  buffers on the fabric inputs.
* D3: one delay chain for each fabric input and scan chains kept together
  behind each beat clock gate (see the scan order record); the first top
  layout to GDS, on the F7 partition.
* D4: D3 on the F8 partition, with each chain's first and last register
  next to its pins; hold buffers 7.6 % of the cell area and SLVT 1.8 % of
  the cells; sign-off passed slack and failed structure, crossings, gatesim
  and electrical before it was stopped (see the top sign-off record).
* F9: the partition sized for 54 % halfway between placement and the final
  layout (see the partition utilization record); its whole sign-off
  passed.
* D5: rows under the partitions for the PHY port buffers, on the F8
  partition; electrical and structure passed (see the PHY port buffer
  record).
* D6: D5 on the F9 partition; the whole sign-off failed only the drop, at
  12.6 % and 29.9 % (see the top sign-off and top grid records).
* D7 to D9: the top grid and the feed points (see the top grid record);
  the drop was judged by the project's own script between runs.
* D10: M7 in the strip every 12.5 um; the second whole sign-off of the top.
* C1: the first clean build, ``make signoff RELEASE=1`` in a fresh clone of
  commit f496479; both layouts came out equal to F9 and D10, the partition
  passed its whole sign-off, and the top's failed its levels and record
  checks because it ran before the partition's own run had ended (see the
  clean build record).
* C2: the clean build of release 1.0, commit 9b11463; all 17 steps passed,
  with ``SIGNOFF PASS`` at both levels under the release bars (see the
  clean build record).
* C3: the clean build of release 1.1, commit 0cd22f7; all 32 steps passed,
  with ``SIGNOFF PASS`` for the partition, the top of release 1.0 and the
  ECO configuration (see the clean build record).
* C4: the clean build of commit 151dfb0, release 1.2 before attempt 6 of
  the power record; layouts equal to F20 and D20, the top failed under the
  release bars on the power goal (333.27 mW) (see the clean build record).
* C5: the clean build of release 1.2, commit c0eea6e; all 26 steps passed,
  with layouts equal to F25 and D24 and ``SIGNOFF PASS`` at both levels
  under the release bars (see the clean build record).
* E1: release 1.1, the corrected-byte counter added by ECO to the routed
  top of D10 before fill, with 381 cells and no released cell moved,
  resized or removed (see the release 1.1 ECO record).
* F10: the clock-gated delay line at a placement density of 0.60; one
  gcell edge stayed one track over after the repairs, so the flow did not
  route it.
* F11: density 0.58; routed, but with 2,295 more hold buffers, all on the
  scan inputs of the delay lines, where the chains crossed between the
  lines' gated trees (see the power record).
* F12: density 0.60 again, with the chains stitched behind each clock gate
  together; 59.45 mW (sign-off power only, see the power record).
* F13: power recovery on global routes, and the spare cells; 59.11 mW.
* F14: the line select without ``$onehot``, which sign-off's RTL reader
  refuses, and spare flops kept out of the scan checks; its die had grown
  to 115.776 x 116.640 um with the synthesized area, which the footprint
  check refused.
* F15: the core held at release 1.1's 112.320 um square; the candidate
  partition of release 1.2, equal to release 1.1's footprint.
* D11: the top of release 1.2 (release 1.1's RTL) laid out again with
  spare cells, on F13's views.
* D12: D11 with power recovery on global routes: 1,395 cells and 74 um2
  fewer, setup +19.8 ps against +11.7.
* D13: the top on F14's views; its die followed F14's partition and was
  refused by the footprint check.
* D14: the top on F15's views, equal to release 1.1's footprint; the
  candidate top of release 1.2 until D15.
* F16: hold repair with the kit's hold buffers (attempt A3 of the power
  record); 58.65 mW (sign-off power only).
* F17: F16 with the deskew history words clock-gated by lane (A4);
  57.31 mW; the partition of release 1.2.
* D15: the top with the kit's hold buffers, on F17's slow view and
  abstract; 104.88 mW for its own cells.
  Its fast view was still F15's, since the top's stages took only the
  slow view as an input (mended in the Makefile, see D18).
* F18: F17 with timing-driven global placement keeping none of its own
  buffering (A5): 1,781 cells and 104 um2 fewer, but 57.22 mW, and its
  slower port paths left the top 7 ps of setup slack (D17).
* D16: D15's flow with A5 at the top too, on F18's views: setup +6.3 ps
  and 105.32 mW, worse on both counts.
* D17: D15's flow on F18's views: setup +7.3 ps.
  A5 was taken back at both levels.
* D18: D15's flow on all three of F17's views, after the top's stages took
  every partition view as an input.
  Sign-off of F17 failed its slew check (11 pins of the scan-enable tree
  at 0.477 ns against 0.32 ns at SS: the setup repair behind the clock tree
  had cut the tree's first inverter to INVx1, unseen, since scan_en is a
  constant in both modes' constraints), and the top's timing model missed
  its own port timing by 2.01 ps at the fast corner (tolerance 2.0 ps).
* F19: the scan-enable tree kept from the clock tree stage on; sign-off
  then found 43 pins of a leaf at 0.355 ns, and its RTL check refused the
  unpacked history array, which its reader made a memory.
* D19: the top on F19's views; its timing model missed its own port timing
  by up to 5.93 ps at ``s_axi_awaddr[5]`` to ``[8]`` (setup).
* F20: the history packed, and the scan-enable tree repaired for slew on
  global routes with scan_en's case analysis lifted; the partition of
  release 1.2.
* D20: the top on F20's views; the top of release 1.2.
  Its timing model misses its own port timing by up to 2.73 ps at
  ``s_axi_awaddr[5]`` to ``[8]`` (setup, model the later), against the
  hand-off's tolerance of 2.0 ps (see the README, Open).
* F21 to F25 and D21 to D24 are attempt 6 of the power record: clock gates
  from synthesis for register enables of 4 bits or more (90 in the
  partition, 34 at the top), their test enables on scan_en, and a gate on
  each SRAM clock pin.
* F21: the SRAM gates ICGx2, each behind a buffer at leaf level; the read
  clocks reached the register files up to 106 ps after the registers' mean,
  with 181 ps of slew (the pin and its wire are some 25 fF); 56.59 mW
  (sign-off power only).
* F22: the SRAM gates ICGx5; still up to 71 ps after the mean.
* F23: each SRAM gate on the net above the nearest leaf itself, without
  the buffer; 53 ps after the registers' mean, and the view's largest
  clock latency rose from 189 to 225 ps; 56.38 mW.
* D21: the top on F23's views: its tree, balanced to that latency, clocked
  its registers 22 ps later than D20's, which cost 1,130 hold buffers
  before the receive slices, and the replay SRAMs came 20 to 65 ps after
  the registers' mean;
  104.53 mW for its own cells (sign-off power only), so the bridge
  330.06 mW.
* D22: D21 without the top's register gates (``TOP_GATE_BITS=0``), to see
  whether they had moved the tree: it came out as late (mean 395 ps), so
  they had not.
* F24 and D23: each SRAM gate one level above the leaf's feed; the
  partition's read clocks came within 24 ps of its registers, but one
  replay SRAM at the top landed near the root, 176 ps early, and the top
  missed setup by 2.2 ps.
* F25 and D24: each SRAM gate moves up the tree to the net whose arrival
  plus the gate's delay comes nearest its clock's register mean (5 to
  30 ps from it); the layouts of the development run of attempt 6.
* K1 to K15 tried the patch of release 1.3 on D24 (see the release 1.3 ECO
  record, section Trials); their worst setup slack ran from -673.4 to
  +19.4 ps, and K16 is the recorded layout: first run at commit fc68cca,
  and recorded in the development run of commit 319c5cb, on a build made
  from empty, with the same figures and spare map.
* F26 and D25 are release 1.4: the repaired RTL, and the shift mode with
  ``scan_en`` timed, laid out again at both levels with release 1.2's flow
  (the partition's route stage now repairs hold with the scan-enable tree
  free); the layouts of the development run of release 1.4.
