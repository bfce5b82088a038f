.. ==========================================================================
.. supply_1_5.rst : the top's static drop in the spine and the grid of 1.5
.. ==========================================================================

====================================
Run record: release 1.5 supply grid
====================================

Release 1.4 grew the reserved M7 bands to 118 tracks, and the top's static
drop at SS rose to 2.74% on VDD and 2.09% on VSS, over the top's share of
2.0% (release 1.3: 2.59% and 2.06%). This record covers the cause that the
layout of release 1.4 showed, the grid changes made for it and the trial
layouts. Every layout here was built by the committed flow at 8 threads,
and the drop was read by the sign-off command's ``ir`` check
(``--only slack,electrical,power,ir``) with the tile's sign-off report in
place.

1 Where the drop stood
======================

The release 1.4 layout, rebuilt from commit 78bc3de, read the same figures
as its release run: 17.2 mV on VDD at (100.4, 84.2), in the spine over tile
column 0, and 13.2 mV on VSS at (180.5, 94.8), in the central channel
beside the corner of tile 2.

The floorplan database gives, for each band, the nearest M5 strap of each
net on either side that has a stack to the spine's M8 pair:

===================================  =================  =================
Bands (west edge)                    VDD stacks apart   VSS stacks apart
===================================  =================  =================
5 bands from 33.9 to 120.4 um        16.2 um            8.0 to 8.2 um
10 bands from 142.1 to 336.8 um      8.1 to 10.8 um     8.2 to 8.5 um
===================================  =================  =================

Two causes follow from the shapes:

* Each band covers one strap pair, and the band pitch (338 tracks, 21.632
  um) is 32 nm, half a track, longer than four strap pitches, so the west
  edges drift east by 32 nm a band. In the five western bands over the spine the west
  edge stood on the VDD strap of the pair west of the one covered, whose
  stack it then barred: the spine's VDD straps took stacks at two strap
  pitches in four there. The worst VDD spot lay under band 4.
* A spine strap under a band took no stack and was removed with its rail
  vias. The VSS straps reach the spine's edge rails, outside the box in
  which that rule acts, so the rule that moves a stack out of a band on M6
  gave them one; the VDD straps end inside the box and had none.

2 Changes
=========

* **Bands moved.** ``reserve_shift`` moves every band 7 tracks (0.448 um)
  east. The settings give the bounds: at least 0.36 um, for every west edge
  to clear the pair west of its own by 0.2 um, and at most 0.52 um, for the
  last band to clear the east end's strap at 345.08 um, which alone feeds
  its rows. The bands hold 1,888 of 5,569 tracks (33.9%) as before, and
  the hand-off read-back places them the same way.
* **Spine straps under a band.** They count as stacked for the rail vias
  and keep them, and the rule that moves a stack out of a band now takes
  spine straps too: 48 stacks, on both nets, stand just outside the bands
  on M6 jogs.
* **Every spine rail joined.** ``spine_rail_period`` is 1, so each spine
  strap joins every rail it crosses.
* **Marker nets routed again in the route stage.** The route stage's two
  calls of the detailed router left markers on two of the trial layouts,
  at the spine's edges over tile column 2, and its extraction then stopped
  on the shorts. The nets named by the markers now lose their wires and
  are routed again from new guides, twice at most, as the eco stage did
  (one procedure for both stages).

3 Trial layouts
===============

=====  ========================================  ==========  ==============  ===================
Run    Grid                                      Markers     Close ps        Drop VDD / VSS
=====  ========================================  ==========  ==============  ===================
R14    release 1.4, rebuilt                      0           +3.6 / +4.7     2.74% / 2.09%
B      bands moved                               96          --              not routed
C      bands moved, spine straps under a band    0           +11.0 / +10.4   2.19% / 1.72%
D      C and every spine rail joined             58, then 0  +8.2 / +11.4    2.0011% / 1.62%
E      D without the rows within the tiles'      488, 18,    --              not routed
       halo of the spine                         then 63
=====  ========================================  ==========  ==============  ===================

The close column gives setup at SS and hold at FF in the layout's own
timer. Run B stopped at the route stage's extraction; it ran before the
route stage routed marker nets again. Run D's route stage left 58 markers
after its second call and none after one round of routing their 98 nets
again. Run E removed the four row pieces of the central channel that stand
within the tiles' halo of the spine, with their eight tap cells, where
run D's worst spot lies; its route stage left 488 markers after the second
call, 18 after the first round and 63 after the second, and stopped.
Run D is release 1.5.

Run C's full sign-off run passed every check but the drop (28 passed,
``drc`` and ``lvs`` among them; the ``record`` check failed on its wire
length, 575,610 um against the 591,116 um recorded for release 1.4, as a
new layout does). Its worst VDD spot was 13.8 mV at (186.4, 89.1), in the
spine at the foot of the central channel. The same analysis as the sign-off
command's, run again on that database with the resistance of one group of
layers set near zero, split it as follows:

=====================================================  ==========
VDD at (186.4, 89.1), run C                            Worst, mV
=====================================================  ==========
As built                                               13.8
M1 near zero                                           10.0
M1 to M4 and the vias V1 to V4 near zero               9.6
M5 near zero                                           9.7
V5 to V7, M6 and M7 near zero                          10.5
M8, M9 and V8 near zero                                13.6
=====================================================  ==========

Along that rail the spine's VDD straps had rail vias at 179.8 and 190.6 um
only, one rail in two at each strap, and the rail sagged by 4.3 mV between
them. Run D joins every rail: its spine reads at most 11.5 mV on VDD, and
its worst spot, 12.61 mV at (180.5, 83.2), lies in the central channel's
rows beside the corner of tile 3, within the tiles' halo of the spine,
where the spine's straps do not reach and the cells draw their current
along M1 from the channel's strap 4.7 um away. The release 1.4 layout's
worst VSS spot lay in the same rows beside the corner of tile 2.

4 Release 1.5
=============

Run D's files are commit 7fc1687, release 1.5. Its clean clone rebuilt the
layout of run D byte for byte, and the sign-off command read the
following on the top (run record "releases", section "Release 1.5"):

==============================  ====================  ====================
Figure                          Release 1.4           Release 1.5
==============================  ====================  ====================
Static drop at SS, VDD          2.74% (17.2 mV)       2.0011% (12.6 mV)
Static drop at SS, VSS          2.09% (13.2 mV)       1.62% (10.2 mV)
IR total, both levels           2.97%                 2.23%
Setup slack, SS                 +2.2 ps               +3.1 ps
Hold slack, FF                  +3.8 ps               +8.7 ps
Power at SS                     182.8 mW              182.2 mW
Wire length                     591,116 um            575,206 um
Hold buffers                    3,455                 3,120
==============================  ====================  ====================

The sign-off command gave SIGNOFF OPEN with the drop on VDD as its only
open item; the drop on VSS and the IR total of both levels now pass.

5 Not done
==========

The drop on VDD stays open by 0.007 mV at the rows beside the corner of
tile 3 within the tiles' halo of the spine. Removing those rows (run E)
gave a layout that did not route in two rounds; feeding them from a strap
of their own at the channel's west edge was not tried. Run C's sign-off
read setup at +16.5 ps and hold at +10.7 ps, against +3.1 and +8.7 ps for
run D: the layout of run D, kept for its drop, has the thinner margins.
