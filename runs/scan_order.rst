=====================================
Scan chain order around the scan pins
=====================================

Both levels stitch their chains by location after the first global
placement.
The partition's four chains pass through the top unchanged (``scan_in`` and
``scan_out`` 0 to 15), and the top's own four chains are 16 to 19.
In the functional mode ``scan_out`` is timed from the last register of each
chain, and ``scan_in`` to the first, so both should sit near their pins.

Cause
=====

The first stitch cut each clock domain into column bands, one a chain, and
ran each band from the south upwards.
The chains then ended on the north edge of their band, wherever that lay, and
began at its south end.
The pins of a level are all in one place, so three of four chains started or
ended far from them.
Distances from the pin to the first and to the last register, in um
(Manhattan, from the placed DEF):

================  ==========  ==========  ==========  ==========
Chain             First, old  Last, old   First, new  Last, new
================  ==========  ==========  ==========  ==========
partition 0       122         22          119         3
partition 3       138         27          135         3
top 16            435         281         34          31
top 17            327         224         29          34
top 18            258         136         27          30
top 19            156         19          12          15
================  ==========  ==========  ==========  ==========

Fix
===

Each domain is now cut into sectors of equal size by bearing from the centre
of the level's scan pins, one a chain.
A chain runs outwards through its share of the smaller domains and back
inwards through the largest, in rings one row high, each ring swept the other
way from the one before.
A chain that has only one domain, as at the top, goes out on one half of its
sector and comes back on the other.
The partition's chains still start in the receive domain, which lies along
the south edge, since each keeps its one change of clock (its lockup latch).

At the top the registers behind each of the eight fabric beat clock gates
also stay together (``scan_stitch`` with ``by_gate``).
Without that, the rings passed from one gated tree to another every few
registers, and a scan path between two trees missed hold by up to 30 ps in
the shift mode: hold repair ran out of buffers with 6,154 ends open.
With it, 252 ends missed hold after the tree and repair closed all of them.
