.. ==========================================================================
.. placement.rst : first placed tile and top
.. ==========================================================================

=====================================
Run record: first placement, 0.888 ns
=====================================

Both levels were placed with the mission clock, scan flip-flops swapped in,
clock gates, 5% OCV and 25 ps setup uncertainty at SS, with ideal clocks.

Tile
====

The tile's core was sized from its synthesized area at 58%, which gives a
core of 72.95 x 83.70 um. The first placements missed setup on the
butterfly-to-gradient paths. The figures before and after each change are
given in the following table.

=========================================  ========  ========
Change                                     WNS ps    TNS ps
=========================================  ========  ========
First RTL, T = 9                           -18.4
Later RTL, T = 9                           -31.3     -162.4
T = 13 with a buffer at every port         -37.8
30 ps synthesis margin on register paths   -14.6     -73.6
=========================================  ========  ========

The worst path ran from ``u_butterfly.line_q`` to the gradient products,
the extended CD-output line that feeds twenty multipliers. The scan swap
costs each register path about 18 ps, which the synthesis margin
anticipates for 0.8% more area. The ``run`` paths to the gate enables had
343 ps of slack and the ``tap_data`` paths 467 ps.

Top
===

The outline follows the specification's derivation (369.36 x 184.68 um,
spine 10.80 um, channels 8.64 um). Placement without timing repair gave
WNS -475 ps: the ``room`` register path crossed the die to the stream
control, which the placer had put in the south-west corner. With
``repair_timing`` in the placement stage the top placed at WNS -7.3 ps,
one endpoint failing, hold +24.1 ps. The worst path is a 12-bit ripple
adder from a column pair sum to a four-tile sum in the adapter, about
650 ps of logic where the plan gave 200 ps.

The ``run`` copies reach the tile pins with 327 to 447 ps of slack, at a
latest arrival of 257 ps. The broadcast reaches the east tiles at 637 ps,
which is over the first tile budget of 300 ps, so the tile's
``tap_data`` budget was raised to 600 ps and ``run`` to 350 ps
(specification, section 7).

A trial global route of the placed top showed about 7,370 overflowing
gcell edges, vertical at the tiles' spine edges and horizontal in the
spine centre. This decides the next run: the top is not routed until the
cause is found.
