=============================
Trial synthesis and the size
=============================

The first synthesis of each level, at full size, sets ``SEARCH_WIDTH``.
Both runs use the slow corner (RVT and LVT), registers kept as written, and
the functional constraints of the level.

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
The width stays at 32, the value nearest the estimate of 27,000 cells.

The partition is 19% over the estimate.
The units that account for it are the codeword delay line in
``fec_correct`` (10,557 cells, of which 5,168 are registers, against 8,000),
the search with its CRC weight table (4,198 against 2,500) and the deskew
(5,540 against 4,500).
The kit's flop has an inverted output only, and keeping every register at
its written polarity, which the equivalence proof needs, adds an inverter to
most of the 8,502 registers; that count was not separated.
No logic was removed or added to reach a count.

The top is 81% over its estimate of 16,000.
The second flit of the transmit buffer (3,840 registers and its beat
multiplexers) brings ``d2d_fab_tx`` to 12,498 cells, and the 960-bit stage
that new flits pass beside the replay SRAMs brings ``d2d_replay`` to 7,404.
With four partitions the design is about 158,000 cells at synthesis against
the estimate of 124,000.

The locked cell counts of the two levels are 54,000 and 32,000, twice the
requirements' estimates; the size check holds the netlists to 1.5 times
those figures.
