Top static drop: where it was lost and the grid that replaced it
================================================================

This record covers the third sign-off run of the top (commit e9c52b6),
which read 4.75% on VDD and 4.78% on VSS against a share of 1.5% (2.0%
since the shares were revised), and the supply grid that replaced the
one of that run.

Where the 33.3 mV went
----------------------

The sign-off run's voltage file gives one node for each tile and SRAM.
Per tile column, in mV:

===========  ======  ======  ======  ======
Net, row     col 0   col 1   col 2   col 3
===========  ======  ======  ======  ======
VDD, north   24.8    24.6    24.8    24.6
VDD, south   33.3    33.0    33.2    33.1
VSS, north   33.3    33.3    33.4    33.5
VSS, south   23.9    24.0    24.1    24.2
===========  ======  ======  ======  ======

The four columns read alike, so the drop was not in the M8 and M9 mesh
along the die. The worst SRAM node read 27.8 mV (corner-turn bank 5).

The analysis was repeated on the run's own database with the resistance of
one group of layers set near zero at a time (VDD, all power as in the run):

==============================================  ==========  ==========
Resistance set near zero                        Worst (mV)  Difference
==============================================  ==========  ==========
none (as in the sign-off run)                   33.3
M1 to M4 and their vias                         33.2        0.1
M8, M9 and V8 (the mesh)                        31.6        1.7
V5 to V7, M6 and M7 (the stacks)                29.7        3.6
M5 (the tiles' straps as their pins)            18.5        14.8
all layers                                      0.0
standard cells' power left out                  33.2        0.1
==============================================  ==========  ==========

The current file shows why M5 dominates. The analysis draws each tile's
current from the middle of each of its M5 supply pins: all 14 VDD straps of
a tile carried 1.1 mA from their midpoint at y = 43.2 um to the nearest
stack at y = 49.8 um, 6.6 um along a 0.12 um strap (about 25 ohm). The mesh
pitch of 21.6 um put no M8 strap near the tiles' middle, and the drop
differed between the rows because the two rows sit differently against the
mesh. The SRAMs showed the same pattern: their current entered the M4 bars
at the SRAM's middle, and one 0.12 um M5 strap per net with one stack
carried it.

The grid that replaced it
-------------------------

The plan's supply section asks for a dense grid over the tiles, a bus band
along the spine edge, M6 straps across the reserved M7 bands and the
sparse grid in the spine and over the SRAM columns. Built (flow/top/pdn.tcl):

* M8 pairs at a pitch of 23.76 um, a quarter of the distance between the
  two tile rows' centre lines, with one pair at the middle of the spine.
  A pair then lies on every tile's centre line, one in each tile's bus
  band 17.8 um from the spine edge, and one near each tile's outer edge.
* M9 at 10.8 um, half the pitch of the reserved M7 bands.
* A centre-line M6 pair in each tile row, 0.544 um wide, VDD just below
  the tiles' centre line and VSS just above it, with a via array onto every
  tile strap of its net, those under the reserved bands included. The pair
  is joined across the channels, where it also feeds the top's own straps:
  a band covers the strap of the west channel for its whole length.
* Short M7 straps, 6 um long, halfway between the tiles' strap pairs and
  outside the bands, join the M6 pair to the M8 pair on the centre line.
* No stack in a reserved band. The earlier grid copied stacks onto straps
  under the bands, 2,579 supply shapes on M7 in the bands; now none.
* Each SRAM stands with its middle on a row of M8 pairs (slots one and
  three mesh pitches from the middle of the spine), with M5 straps at
  1.08 um over it and a stack on each at the pair.

Estimates at the floorplan
--------------------------

The open layout tool's power-grid analyser was run on each floorplan
database, with each tile at 16.0 mW and each SRAM at 4.43 mW (their
figures in the sign-off run), no power in the top's standard cells and the
sources on the M9 supply pins, as the sign-off analysis takes them. The
worst nodes, in mV:

=============================================  ====  ====  =====  =====
Floorplan                                      VDD   VSS   tiles  SRAMs
=============================================  ====  ====  =====  =====
Revised outline, the earlier grid              34.2  30.5  30.2   34.2
M9 at 10.8 um, centre-line M6 and M7 (tiles)   25.5  25.5  10.6   25.5
Centre-line pair placed on the centre line     25.5  25.5  8.7    25.5
SRAMs on M8 rows, M5 straps at 1.08 um         9.1   9.2   8.7    9.2
M7 cut back, no stack in the bands, M6 joined  10.0  9.2   10.0   9.2
=============================================  ====  ====  =====  =====

The last row, 10.0 mV or 1.43% of 0.7 V, is the grid that was carried to
the routed layouts. The sign-off runs on them give the figures that count;
they are recorded in the top's sign-off record, and the next section
covers the standard cells, which these estimates left without power.

A split of the third estimate by the same method (VDD) put about 5.6 mV
of a tile's 7.1 to 8.7 mV in the tiles' M5 between the centre line and the
via arrays, left 0.1 to 0.4 mV with the via arrays and stacks near zero, and
0.5 to 0.8 mV in the mesh. A wider tile strap would take the first part, at
the cost of the tile's M5 tracks; it was not needed for the share.

The standard cells
------------------

The estimates above gave the top's standard cells no power. The sign-off
run on the routed layout with this grid (``top_signoff.rst``, run 4) read
38.7 mV, with the tiles at 9.5 mV and the SRAMs at 11.9 mV: the cells of
the west end, the east end and the spine were now the worst. The same
analyser, run on that placement with the run's own instance powers,
reproduced 38.7 mV and split it:

======================================================  =====  =====
Grid on the run-4 placement (mV, VDD)                   West   Spine
======================================================  =====  =====
Run 4                                                   38.7   26.7
M8 pairs at half pitch, stacks of straps under a band   4.7    26.7
moved out of it on M6
and spine stacks of 0.9 um, a rail via on every second  4.7    12.7
spine rail
the same without the M8 pairs at half pitch             11.8   17.0
stacks moved out of the bands alone (layout of record)  11.8   26.7
======================================================  =====  =====

The grid of the third row estimated 12.7 mV on VDD and 11.9 mV on VSS
(1.81%), but its layout did not route: detailed routing kept about 1,100
markers, 680 of them M7 shorts over the tiles' bus bands next to the
spine, where the spine's taller stacks and doubled rail vias crowded the
lower layers. The fourth row misses the share. The layout of record, the
last row, keeps the stacks out of the bands and the spine of run 4, which
estimates 26.7 mV on VDD and 19.1 mV on VSS (3.8%): the spine's cells draw their current over
0.12 um straps and stacks cut to 0.3 um, and those are what the spine's
buses leave. The drop of the spine's cells stays open.

The rail vias and the straps outside the tiles
----------------------------------------------

Sign-off run 5 (``top_signoff.rst``) read 24.1 mV on VDD at the spine's
top row of cells. The same analyser, given the layout of record (commit
360f991) with the instance powers of that run, reproduced 24.1 mV, and the
split by layer group found a different cause from the one assumed above:

=====================================================  =====  =====  ========
Layout of record, VDD (mV)                             Spine  West   Channels
=====================================================  =====  =====  ========
As built                                               24.1   17.1   16.6
M1 near zero                                           13.9
M2 to M4 and the vias V1 to V4 near zero               12.2
M5 near zero                                           22.3   7.0    3.8
=====================================================  =====  =====  ========

In the spine the current of a rail reaches M5 through a stack of single
cuts, and with one rail in four joined at each strap, a rail had such a
stack only every 21.6 um. The straps and stacks above M5 mattered little.
In the west end and the channels the cells draw their current along one
0.12 um M5 strap, which carried 10 to 13 mV, because its stacks stand up to
a mesh pitch away or were moved out of a reserved band on M6.

Two changes followed, each judged with the analyser on the same placement
before any layout:

============================================================  =====  =====  =====  ========  =====  =====
Grid on the placement of record (mV)                          Spine  West   East   Channels  Tiles  SRAMs
============================================================  =====  =====  =====  ========  =====  =====
As built, VDD                                                 24.1   17.1   12.3   16.6      9.4    12.2
Every second spine rail joined, VDD                           11.2   17.1   11.4   15.5      9.4    12.2
Every rail joined, VDD                                        9.1    17.1   11.4   14.7      9.4    12.2
Every second rail, straps outside the tiles 0.312 um, VDD     10.6   11.8   9.6    9.6       9.4    9.8
The same, VSS                                                 10.6   11.9   9.7    8.2       6.5    9.5
============================================================  =====  =====  =====  ========  =====  =====

Joining every rail gains little over every second rail once the west end
binds, and it would take an M4 track at every rail of the spine, so the
spine keeps every second rail. The straps of the top that stand outside
the tiles and the SRAMs widen from 0.12 to 0.312 um, a width of the kit's
M5 width table, each away from its partner of the other net. The grid
estimated 11.8 mV on VDD and 11.9 mV on VSS (1.70%) against 14.0 mV.

The first layout with this grid widened every VDD strap to the west, on
the assumption that VDD stands west of VSS in each pair. It stands east,
and detailed routing left 74 markers, each a short between the two nets
on M5. The straps now widen away from the partner that the script finds.
The second layout routed to no marker, with setup at +12.4 ps (SS) and hold
at +11.7 ps (FF) after the close stage, against +6.5 and +10.4 ps for the
layout of record. The route stage's first call left 1,069 markers against
460 for the layout of record, mostly M7 shorts over the bus bands next to
the spine, and the second call cleared them.

The sign-off command's static drop on that layout (commit 396f169 with
this grid, ``--only power,ir,slack,electrical,drc``) read 1.57% on VSS but
2.34% on VDD, 16.3 mV at ``clkbuf_leaf_4_clk`` (182.1, 86.94), in the
bottom row of the spine near the middle of the die. Its placement put the
adapter's cells there, and the estimate above had used the placement of
record. The split on the new layout:

=====================================================  ============
VDD at (182.1, 86.94), mV                              Drop
=====================================================  ============
As built                                               16.3
M1 near zero                                           6.2
M2 to M4 and the vias V1 to V4 near zero               4.9
M5 near zero                                           10.0
M6 to M9 and the vias above M5 near zero               12.3
=====================================================  ============

The spot lies under a reserved M7 band, whose strap has no stack and
loses its rail vias. With every second rail joined at each stacked strap,
a rail there reached a via only 16.2 um further on. A stacked strap
beside one without a stack now joins every rail, so that the rails across
a band meet a via at both of its sides. On the new layout's placement this
estimated 11.8 mV on VDD (the west end) and 10.7 mV on VSS, with the spine
at 11.2 mV; joining every rail everywhere estimated the same 11.8 mV on
VDD with 1,248 more rail-via shapes in the spine.

That check had run without the tiles' power, since the tile's sign-off
report was missing from its build folder, and the estimates had used its
instance powers. The layout with the band rule, checked with the tile's
report in place (``--only placement,routing,power,ir,slack,electrical``),
gave the following.

======================================  ============  ============
Sign-off command, typical corner        VDD           VSS
======================================  ============  ============
Sign-off run 5, layout of record        3.44%         3.43%
Rail vias, wide straps, band rule       2.01%         1.69%
======================================  ============  ============

The worst VDD spot is now 14.1 mV at ``clkbuf_leaf_47_clk`` (25.8,
147.96), in the west end's row just below the halo of corner-turn bank 4,
among the adapter's cells. The spine reads 10.3 mV, the channels 11.2 mV,
the tiles 9.4 mV and the SRAMs 9.8 mV. Setting M1 near zero takes the spot
to 4.7 mV: the top's straps there end short of the halo, so the rail at
147.96 meets no via until the west channel's strap 14 um away. The share
of 2.0% is missed by 0.1 mV and stays open. The two levels add to 2.24%
(tile 0.23%), within the budget of 2.5%.

The rows beside the SRAMs
-------------------------

The release 1.0 run (``release.rst``) read the same 14.1 mV on VDD at the
same spot. pdngen cuts the top's grid at an SRAM's halo, which was the
rows' halo of 0.54 um, and trims each strap back to its last via: below
corner-turn bank 4 (its lower edge at 148.56 um) the VDD straps ended at
147.443 um, on the rail at 147.42, and the rail at 147.96, the top of the
last row, had no via. Its cells drew their current along M1 to the next
strap with a via on that rail, the west channel's at 12.3 um. The same
held at the rail next to every SRAM edge that faces rows (y = 36.18,
50.22 and 147.96 on VDD; 1.35, 85.05 and 99.09 on VSS, where the VSS worst
spot of 11.8 mV lay, at the west end's input buffers).

The grid of the SRAMs now takes a halo of 0.27 um in y (one row) while the
rows keep theirs, so the straps reach the last rail. At the floorplan this
added 15 rail via stacks on each net, at those rails on the five straps
of each net that end at an SRAM, and shifted the short M8 pieces at the die's north and south edges over
the SRAM columns by 0.08 to 0.24 um. The analyser, on the release 1.0
placement with the new grid spliced in and the run's instance powers,
estimated:

======================================  =======  =======
Analyser, release 1.0 placement (mV)    VDD      VSS
======================================  =======  =======
Grid of release 1.0                     14.1     11.8
SRAM grid halo of 0.27 um in y          11.2     10.7
======================================  =======  =======

The layout made with it by the committed flow (commit f1bdefc, 8 threads)
routed to no marker, with setup at +8.6 ps (SS) and hold at +12.3 ps (FF)
after the close stage. The sign-off command on it
(``--only placement,routing,power,ir,slack,electrical``, with the tile's
report in place) gave:

======================================  ============  ============
Sign-off command, typical corner        VDD           VSS
======================================  ============  ============
Release 1.0                             2.01%         1.69%
SRAM grid halo of 0.27 um in y          1.60%         1.49%
======================================  ============  ============

The worst VDD spot is now 11.2 mV at the west end's cells at (16.6,
60.48), beside corner-turn bank 6, and the worst VSS spot 10.4 mV at
(16.6, 55.35) nearby; the tiles read 9.3 mV and the SRAMs 9.8 mV. The share
of 2.0% is met on both nets, and the item leaves ``signoff/pending``. In the same run
the slack check read +14.6 ps setup and +12.1 ps hold, and power 203.9 mW.
