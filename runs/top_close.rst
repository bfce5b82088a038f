.. ==========================================================================
.. top_close.rst : closing the top's routing and timing
.. ==========================================================================

==================================
Run record: top routing and timing
==================================

The first routed top (``top_route.rst``) kept 2,816 router markers and
missed setup by 244 ps. This record covers the runs that took the top to a
clean route and met timing, from the committed flow in each case, with 8
threads. The figures are those of the flow's own extraction and timer. The
sign-off runs on the result are recorded in ``top_signoff.rst``.

Congestion
==========

The layout tool's repairs also buffer nets that run over hardened blocks
against crosstalk, which no limit of the specification asks for. At the
first routed top that inserted about 11,600 buffers into the spine. With
that cure turned off for the top (``tools/layout_hooks.tcl``) the global
route has no overflow, and detailed routing ends with no marker in one call.

Timing on the routes
====================

The ECO round repairs on global-route estimates. Its new wires detoured
round the spine (one net ran 256 um between cells 57 um apart), and setup
stayed 58 ps short. A close stage after the ECO now runs repair rounds on
extracted routes, each routed and kept only if it gains. It took setup to
-17 ps. The two misses that were left had causes of their own:

* ``scan_out`` in ``func`` is held to the 0.444 ns port budget. The scan
  pins all stood over the central channel, and the wire from the east
  column cost 146 ps. The chain through tile t now enters and leaves above
  that tile.
* The adapter's ``mu_active`` registers were clocked 126 ps after the
  accumulators they feed, because a mid-level clock net of the sum gate had
  detoured 3.7 times its span. Clock nets are now bounded to 1.3 times
  their span plus 10 um.

Clock levels
============

The ECO balances the tiles' trunk against the top's register tree on the
extracted routes, with padding buffers at one root or the other. A root
pad was left where the buffer insertion put it, in the spine 85 um from the
tree's root buffer, so its two wires added 80 ps instead of 20 and the
balance overshot by 100 ps. Pads now stand beside the cell that they drive.

Results
=======

The figures of the runs are given in the following table. Setup is at SS
and hold at FF. The spread is that of the clk arrivals at the top's
flip-flops, the tiles' flip-flops (through their timing views) and the SRAM
clock pins, at SS.

=====================================  ==========  ========  =======  =======  ========
Run                                    Overflow    Markers   Setup    Hold     Spread
=====================================  ==========  ========  =======  =======  ========
First routed top (``top_route.rst``)   1,820       2,816     -327     -117     216
No crosstalk cure, ECO round           0           0         -58.1    +5.7     88.3
With the close stage                   0           0         -16.9    +10.9    88.3
Scan pins over the tiles, clock nets   0           0         +7.5     +10.4    65.1
bounded, pads beside their loads
=====================================  ==========  ========  =======  =======  ========

The last row is the layout of commit 559fbaf. Its stages gave the
following figures on the way:

=========  ====================  =======  =======  ========
Stage      Source of parasitics  Setup    Hold     Spread
=========  ====================  =======  =======  ========
grt        global routes         --       --       266.7
route      extraction            -206.7   -52.6    131.4
eco        extraction            -49.6    +7.5     63.7
close      extraction            +7.5     +10.4    65.1
=========  ====================  =======  =======  ========

What was tried and dropped
==========================

* Clock nets with the wide rule on the root only. The mid-level nets then
  detoured without a bound and the spread rose to 133 ps.
* The tool's own evening of a routed clock tree. Each of its rounds was
  undone, since it cost hold or setup, and on global routes it changed no
  cell.
* A denser supply grid against the static drop of ``top_signoff.rst``: M8
  and M9 at a 10.8 um pitch, M5 straps at 1.08 um over each SRAM with their
  own stacks, and rail vias on every second spine strap. With the tiles
  given no power, as in the second sign-off run, the drop read 0.78% at
  placement and 0.94% routed, against 3.95%. With each tile drawing its
  16.0 mW through the top's grid, as in the third run, it read 2.55%
  routed, against 4.75%, so the tiles' feeds need more than this grid
  gives. The extra stacks also cost
  the routes: with the setup repair in the ECO round, its reroute of 13,776
  nets ended with 8,041 markers; with that repair left to the close stage
  the route was clean, but the close rounds ended at -29 ps of setup with
  14 slew violations and 133 ps of clock spread. The grid change is not
  committed, and it is the next step for the top.

Open
====

The sign-off runs on this layout and the items that stay open are in
``top_signoff.rst`` and ``signoff/pending``.
