.. ==========================================================================
.. top_route.rst : first routing attempts of the top
.. ==========================================================================

=====================================
Run record: top routing, first pass
=====================================

The top was taken from its placement through scan stitching and the clock
tree to global and detailed routing. It does not route clean, and its
timing is far from closure. The figures of the attempts are given in the
following table.

===================================  ===============  =========  =========  ==============
Attempt                              Overflow         Setup SS   Hold FF    Router markers
===================================  ===============  =========  =========  ==============
Trial global route of the placement  7,370 edges      --         --         --
Global route after the tree, run 1   4,928 tracks     -283 ps    -60 ps     --
Global route after repair            1,820 tracks     -313 ps    -82 ps     --
Detailed route, first call           from 1,820       -370 ps    -58 ps     110,833
Detailed route, second call          from 1,820       -327 ps    -117 ps    2,816 (17 rounds)
===================================  ===============  =========  =========  ==============

Cause
=====

The congestion lies along the spine and at the tiles' spine edges. Every
tile signal (about 800 pins a tile) enters the spine, which is 10.8 um
high, and the 400-bit broadcast, the eight 200-bit gradients and the
configuration buses all run west to east along it. The gcells at the
tiles' edges lie half inside the tiles' obstructions, so only M6 and M7
are left there for vertical access, and M7 has lost a third of its tracks
to the chip's reservation. The router's own diagnosis was that the count
of violations falls too slowly and that the layout needs more room.

The clock tree was balanced after its own stage (36 ps of spread at SS),
but after routing the top's own registers spread over 216 ps at SS, because
the clock nets lost their non-default rules and detoured around the
congestion. The setup misses at SS are on the adapter's accumulator and
broadcast paths, whose nets detour the same way.

Extraction refuses the routed layout because of its shorts (1,330 faults),
so the attempt has no extracted timing. The sign-off run on it is recorded
in ``top_signoff.rst``.

Next
====

The cause is the spine's capacity, not a setting of the router. The fixes
that the plan allows, and that the next run should take together, are:

* the spine at its full 12 um, and the gcells aligned to the tile edges;
* the tile's pins spread over its whole spine edge on M5 only, so that
  the top reaches them from M6 over the tile;
* the accumulators and the broadcast register moved to the west region,
  as the plan allows within the broadcast budget, to take the adapter's
  cells out of the spine centre;
* copies of the broadcast register per tile column, at the same step,
  which cut each broadcast net from eight loads across the die to two.
