=============================
Trial synthesis and the size
=============================

The requirements estimate about 27,000 cells for the partition, 16,000 for
the top's own logic and 124,000 for the bridge as placed.
Synthesis gives 32,159 and 29,141 standard cells, and the final layouts of
runs F9 and D10 hold 40,066 and 51,166.
This record accounts for every one of those cells.
The figures come from ``make size-report`` (the size report added with this
record) on the netlists of the RTL freeze and the layouts of F9 and D10,
unless a table names a trial synthesis.

Choice of SEARCH_WIDTH
======================

The first synthesis of each level, at full size, set ``SEARCH_WIDTH``.
Both runs used the slow corner (RVT and LVT), registers kept as written, and
the functional constraints of the level.
Cells here include the macros.

================  ==============  ===========  =========  =================
Level             SEARCH_WIDTH    Cells        Registers  Estimate at 1 GHz
================  ==============  ===========  =========  =================
``lulua_fec``     32              32,163       8,502      met, 4 ps spare
``lulua_fec``     64              32,372       8,012      met, 0 ps spare
``lulua_d2d``     (box)           28,968       14,323     see below
================  ==============  ===========  =========  =================

A width of 64 shortens the codeword delay line by two stages (490 fewer
registers) but doubles the Chien evaluators and the CRC weight table, so the
partition grows by 209 cells.
The width stays at 32, the value nearest the estimate.

Synthesized cells
=================

Every register of the kit has an inverted output only (QN), and synthesis
keeps each register at the polarity of the RTL, so it stores the RTL value
and gives out its complement.
Where the logic behind it needs the true value and cannot take the
inversion into a gate, an inverter follows the register.
These polarity inverters are counted apart, as are buffers and tie cells.
The comparable count is what the requirements' estimates describe, the
registers, clock gates and logic of the synthesized function.
It leaves out the polarity inverters, buffers, ties, the macros and all
that scan and the layout add.

=============================  ========  ===========  ==========  ========  =============
Level                          Estimate  Synthesized  Comparable  Over      Final layout
=============================  ========  ===========  ==========  ========  =============
``lulua_fec``                  27,000    32,159       29,487      9 %       40,066 (F9)
``lulua_d2d``                  16,000    29,141       24,806      55 %      51,166 (D10)
bridge (4 partitions and top)  124,000   157,777      142,754     15 %      211,430
=============================  ========  ===========  ==========  ========  =============

The partition holds 8,502 registers and 20,985 cells of logic.
2,666 polarity inverters follow 2,665 of its registers, 530 of them between
two registers alone (stages of a delay line), and 6 cells are buffers and
ties.
The top holds 14,390 registers, 9 clock gates and 10,407 cells of logic, with
4,328 polarity inverters behind 4,328 registers (937 between two registers
alone) and 7 buffers and ties.
The first account of this record put an inverter behind most of the
partition's registers, but only about 30 % of the registers at either level
have one.

Units
-----

The netlists of both levels are flat, and only registers and macros keep
the path of their unit.
The report places the rest of the logic by the registers that it feeds, which
is exact for a unit that registers its outputs and wrong for one that does
not: the beat multiplexers of ``d2d_fab_tx`` feed the registers of
``d2d_replay``, so the flat top shows 7,676 comparable cells for the first
and 10,359 for the second.
For the unit figures below, each level was synthesized again in a trial with
its units kept as modules and written with the unit path in every cell name,
otherwise with the settings of the freeze.
The kept borders add polarity inverters (153 in the partition and 966 in the
top) and buffers, and the builds come out 39 and 914 cells larger, while
their comparable totals are 114 and 92 cells below those of the frozen
netlists.
Planned cells are those of the architecture's unit table (Lulua-D2D
architecture, section Levels and units).

==========================  =======  =========  ==========  ==========  ======
Partition unit              Planned  Registers  Comparable  Polarity    Cells
                                                            inverters
==========================  =======  =========  ==========  ==========  ======
``fec_tx_crc``              3,000    48         1,700       48          1,748
``fec_rs_enc``              3,000    32         3,264       9           3,273
``fec_tx_lanes``            3,500    496        1,324       412         1,736
``fec_rx_capture``          600      280        316         276         592
``fec_deskew``              4,500    1,617      4,463       1,145       5,608
``fec_syndrome``            3,000    166        1,863       35          1,898
``fec_locator``             1,500    128        2,028       49          2,077
``fec_search``              2,500    295        3,989       200         4,189
``fec_correct``             8,000    5,168      10,152      373         10,525
``lulua_fec`` itself        \-       272        274         272         552
total                       29,600   8,502      29,373      2,819       32,198
==========================  =======  =========  ==========  ==========  ======

==========================  =======  =========  ==========  ==========  ======
Top unit                    Planned  Registers  Comparable  Polarity    Cells
                                                            inverters
==========================  =======  =========  ==========  ==========  ======
``d2d_fab_tx``              4,200    7,626      12,459      3           12,490
``d2d_link_tx``             2,500    1,071      2,159       1,027       3,186
``d2d_replay``              2,500    3,048      5,507       2,007       7,526
``d2d_link_rx``             3,500    1,984      2,205       1,933       4,138
``d2d_train``               400      204        616         84          700
``d2d_csr``                 2,500    439        1,737       229         1,967
``d2d_clkrst``              400      18         31          11          43
``lulua_d2d`` itself        \-       0          0           0           5
total                       16,000   14,390     24,714      5,294       30,055
==========================  =======  =========  ==========  ==========  ======

The partition's function is within 1 % of its planned 29,600 and 9 % over the
requirement's 27,000, which the plan's units already exceeded.
The codeword delay line makes ``fec_correct`` 2,152 cells larger than
planned, and the search with its CRC weight table makes ``fec_search`` 1,489
larger, while the transmit checksum, the lane interleave and the syndromes
came out 4,613 cells below plan.
The top's function is 55 % over.
The two flits of the fabric transmit buffer (7,626 registers and their beat
multiplexers) make ``d2d_fab_tx`` 8,259 cells larger than planned, and the
960-bit stage that new flits pass beside the replay SRAMs makes
``d2d_replay`` 3,007 larger.
The other units of the top are 2,552 cells below plan together.
No logic was removed or added to reach a count.

Layout cells
============

Cells of the layout are sorted by the instance names that the flow gives
them: taps, end caps and gap-row taps from the floorplan, scan muxes, lockup
latches and scan output buffers from the scan steps, ``port_buffer_*`` at
the clock tree step, ``clkbuf_*`` from the tree builder and the macro clock
pins, ``hold*`` (with ``hold_fabric*``) from hold repair, and the names of
the repair steps for the other buffers and gates.
A synthesized cell keeps its name, so a change of its master is a resize
(a swap to the scan twin of a flop aside).
At placement the setup repair buffers are those of timing-driven global
placement.
Tie cells are copied once a load by the electrical repair at placement.

=========================  ========  ========  ========  ========  =========
Origin                     F9 place  F9 final  D10       D10       bridge
                                               place     final     final
=========================  ========  ========  ========  ========  =========
synthesized function       29,376    29,096    24,710    24,697    141,081
polarity inverters         2,581     2,576     4,328     4,328     14,632
tie cells                  259       259       76        76        1,112
scan cells                 12        12        16        16        64
port buffers               0         806       0         2,975     6,199
repair buffers and gates   3,498     3,625     5,556     11,300    25,800
hold buffers               0         3,281     20        6,570     19,694
clock tree buffers         0         411       0         1,204     2,848
standard cells             35,726    40,066    34,706    51,166    211,430
=========================  ========  ========  ========  ========  =========

The bridge column is four final partitions and the final top.
Repairs removed 485 synthesized cells of the partition by its final layout
(391 of logic, 90 polarity inverters and its 4 buffers) and 114 of the top
(110 of logic and its 4 buffers), which is why the synthesized function falls
below its comparable count.
They resized 927 registers, 3,415 gates of logic and 1,492 polarity inverters
of the partition, and 1,284 registers, 9 clock gates, 2,194 gates and 3,125
polarity inverters of the top.
The repair figure of the partition's final layout splits into 172 electrical
repair buffers, 3,232 setup repair buffers and 221 remapped gates, and that
of the top into 6,638, 4,461 and 201.

Not counted as cells are the partition's 2,152 taps and end caps and 169,725
fill cells, and the top's 9,180 taps and end caps, 144 gap-row taps and
1,359,238 fill cells.
The six gap rows under the partitions hold, in D10, 1,972 port buffers,
253 electrical repair buffers, 82 setup repair buffers, 1 hold buffer, the
144 taps and 17,630 fill cells.

So the bridge's 211,430 cells are 141,081 of function (against the estimate
of 124,000), 14,632 polarity inverters, 1,112 tie cells, 64 scan cells and
54,541 buffers and gates that the layout added for ports, timing, hold and
the clock trees.

Polarity inverters and the synthesis settings
=============================================

The question was whether a setting of synthesis or of the equivalence step
could drop the polarity inverters and still pass the equivalence proof and
sign-off's RTL comparison.
Each trial synthesized the partition from the frozen RTL in a scratch folder,
with the settings of the freeze but for the change named.
The committed settings and the frozen netlists were left as they were.
The tools' own option names are in the Tools document, section Synthesis.

=========================================  ======  =========  ==========  ============
Trial                                      Cells   Registers  Polarity    Equivalence
                                                              inverters
=========================================  ======  =========  ==========  ============
settings of the freeze (F9's netlist)      32,159  8,502      2,666       proved, as
                                                                          placed (CI)
without the rule that registers keep the   32,159  8,502      2,666       the same
RTL's polarity                                                            netlist
registers free to take either polarity     32,188  8,503      2,707       proved
and to be joined, all kept
the same, without keeping all registers    32,188  8,503      2,707       the same
                                                                          netlist
the same, kept, built for least area       32,245  8,503      2,672       proved
=========================================  ======  =========  ==========  ============

Without the polarity rule the netlist was identical byte for byte, because
registers that are kept as written keep their polarity anyway.
With registers free, synthesis still stored the RTL value in every register,
as the record of register fates of each trial shows, and the inverters
stayed (41 more in one build, 6 more in the other).
Both free builds were proved equal to the RTL by the equivalence step of
``tools/equiv.sh``, run in the trial folder with four threads, in about 20 s
each.
The free builds also hold one register more than the freeze
(``u_search.batch_active[3]``), which sign-off's RTL comparison would have to
match as well.
No setting that was tried dropped a polarity inverter, so none is proposed.
The clearest candidates are the 530 inverters between two registers alone,
which a delay line that stored its stages in alternating polarity would not
need.
Sign-off's RTL comparison matches register values by name, and its
description lists renamed, merged and cloned registers among what it
follows but not complemented ones, so such a netlist would need that check
to accept them first.

Not checked
===========

* Sign-off's RTL comparison was not run on any trial, since no trial
  produced a complemented register.
* The unit figures rest on the trial builds with units kept as modules,
  which were run by hand in a scratch folder and which no make target
  repeats. The report reads such a netlist when it is given one, but the
  frozen netlists themselves can only be split by unit approximately.
* No layout was made from a trial netlist.
* The report reads the place and final DEF of each level, not the databases,
  and takes cell kinds from the slow Liberty files of the kit.
