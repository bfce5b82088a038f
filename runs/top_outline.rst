.. ==========================================================================
.. top_outline.rst : the top laid out on the revised outline
.. ==========================================================================

=============================================
Run record: the top on the revised outline
=============================================

The specification's outline section now takes the outline from the
starting utilizations: the tile at 300 rows of 1,386 sites, channels of
46 sites, a die of 358.56 x 179.28 um (64,283 um2) and the top at 53.1%.
This record covers the layouts of the top on that outline (runs A to G)
and on outlines of the goal's size around the signed-off tile (runs H to
Q), each made by the committed flow at 8 threads, and judged at placement
and global route. The supply grid of runs A to G is the one of
``top_ir.rst``; runs H to Q use the grid of release 1.1.

Reference: the earlier outline
==============================

The layout of commit e9c52b6 (8.64 um channels, top at 42.8%) was rebuilt
from the committed flow for comparison. Its cells stood mostly in the
channels, which then held 2,100 um2 of the top's 4,400 um2:

==========  ==========  ==========  ==========  ============
Region      Spine       West end    East end    Channels
==========  ==========  ==========  ==========  ============
Density     16.9%       58.6%       46.5%       54 to 60%
==========  ==========  ==========  ==========  ============

Its first global route overflowed by 173,353 tracks before the router's
rounds, and ended with none. At global route setup read -221 ps and the
clock arrivals spread over 267 ps at SS, and the route, ECO and close
stages took them to -207, -50 and +7.5 ps. The global-route figures of
these layouts are therefore read as a comparison, not as the result.

Runs
====

Densities are cell area over row area at placement: the spine between the
tile rows, the west end up to the first tile column, the east end beyond
the last, and the three channels.

===  ===========================================  =======  ======  ======  ========  ==========  ========  ======
Run  Change                                       Place    Spine   West    Channels  First       Overflow  Setup
                                                  setup                              overflow    at grt    at grt
===  ===========================================  =======  ======  ======  ========  ==========  ========  ======
A    revised outline, spine held to 40%           +25.7    28.8%   90.1%   74-76%    202,284     2         -301
B    spine to 60%, west end held to 60%, gcells   +23.1    44.5%   60.0%   74-75%    208,972     60        -584
     moved by half a row
C    adapter fenced into spine and channels       -638.9   50.0%   71.3%   67-72%    --          --        --
D    C with the configuration registers fenced    -1,045   --      --      --        --          --        --
     too, scan ties removed
E    A with scan ties removed, bus-band stacks    +25.7    26.4%   89.5%   68-81%    --          46        -310
     trimmed, gcells moved by half a row
F    E with the rows back in step with A          +2.4     28.0%   90.6%   71-76%    237,505     3         -340
G    F with half the spine's M2 and 40% of its    +2.4     28.0%   90.6%   71-76%    --          18,982    --
     M3 and M4 left to its cells
===  ===========================================  =======  ======  ======  ========  ==========  ========  ======

Setup is at SS in ps; the first overflow is the router's count before its
rounds, in tracks. Runs C and D were stopped at placement.

What each run showed:

* A: The spine cap of the earlier flow held the spine to 28.8%, and the
  adapter's accumulators and broadcast register, with the configuration
  registers that load them, went to the west end. Global routing ended with
  two tracks of overflow, at pin entries on a spine edge. Setup and the
  clock spread at global route (-301 ps, 284 ps) were near those of the
  reference.
* B: With the west end held to 60% the configuration registers spread
  along the spine, and their gated clock net spanned it: the clock spread
  rose to 292 ps and setup to -584 ps. The core margins had moved the rows,
  and with them the M2 tracks and the router's gcells, by half a row, so
  that both spine edges fell deep into gcells that the tiles block: all 60
  tracks of overflow lay there.
* C: The fence kept the adapter in the spine, and the configuration
  registers went to the west end; the coefficients then ran from there to
  every tile, 639 ps short at placement.
* D: With both fenced the spine filled to 50% and the adapter's fields
  spread across it: the path from the gradient total to its accumulator
  missed by 1,045 ps. The scan inputs, left unconnected after their tie
  cells went, were unconstrained ends; they now read their own flip-flop's
  output until the chains take them.
* E: Removing the 5,454 tie cells of the scan inputs before placement took
  the top from 33,686 to 29,756 cells and 4,233 um2, and the bus-band stacks
  kept only their middle cuts (5,840 shapes out). All 46 tracks of overflow
  lay at the spine edges, again from the gcells moved by half a row.
* F: Global routing ended with three tracks of overflow and setup and the
  clock spread at -340 ps and 264 ps, near the reference's. Detailed routing
  did not converge: the router's markers went from 62,186 after its first
  pass to 93,328, 68,883, 46,534, 36,582 and 28,665, where the reference
  went from 11,103 to 3,909 and 480 in its first four passes and ended with
  none. Of the 14,665 markers listed after the fifth pass, 9,300 lay in the
  spine over the first three tile columns and 3,600 in the bus bands there,
  on M4, M2, M7 and M6 (shorts, end-of-line keep-outs and spacing). The run
  was stopped.
* G: Counting only part of the spine's lower layers, to send the buses to
  M6 over the tile rows, left 18,982 tracks of overflow: the bus bands
  cannot take what the spine's lower layers carry.

The openroad global router, run on the clock-tree databases of the
reference and of run B without rounds, counted 38,277 against 41,200
overflowing tracks across horizontal gcell edges, and 3,868 against 25,144
across vertical ones. The vertical excess of the new outline lies over the
tile rows within 20 um of the spine and over the east SRAM column of the
west end, beside the first tile column: with channels of 2.48 um the routes
from the spine to the cells at the west end and across the tile rows have
only M7 over the tiles.

Runs on the signed-off tile
===========================

The revised outline needs a new tile. A second way to the goal keeps the
signed-off tile (75.11 x 85.86 um) and takes the height out of the spine:
with the tile fixed, a die of at most 65,000 um2 at twice its height needs
a spine of at most 27 rows (7.29 um), and the width that is then left
gives channels of about 5.5 um, twice those of the revised outline. The
ends stay as built. Runs H to Q were made by the committed flow at 8
threads with only the settings named here changed, and judged at global
route against the layout of record (release 1.1), rebuilt by the same flow:

===  ===============================================  ======  ========  ========  ======  ======
Run  Change                                           Place   First     Overflow  Setup   Spread
                                                      setup   overflow  at grt    at grt  at grt
===  ===============================================  ======  ========  ========  ======  ======
Ref  release 1.1: spine 44 rows, channels 160 sites   --      8         0         -152    112
H    spine 26 rows, channels 100 sites (5.40 um);     +24.9   78        95        -347    238
     die 359.64 x 179.82 um, 64,671 um2, 53.0%
I    spine 25 rows, channels 96 sites (5.18 um);      +31.7   245       436       -363    253
     die 359.10 x 179.55 um, 64,477 um2, 53.8%
J    I with the spine held to 55% of cells            +27.7   --        1,097     -433    289
K    spine 27 rows, channels 103 sites (5.56 um);     -1.4    188       380       -342    278
     die 360.18 x 180.09 um, 64,864 um2, 52.2%
L    K with the spine held to 25%                     +4.7    69        64        -175    102
M    L with core margins of 0.54 um south and north   +32.8   58        66        -265    217
N    M with the spine held to 15%                     +41.7   28        37        -279    197
O    L with the spine held to 15%                     --      122       144       -336    200
P    L with channels of 77, 155 and 77 sites          +10.1   60        88        -285    156
Q    L with channels of 60, 189 and 60 sites          -1.0    71        45        -331    165
===  ===============================================  ======  ========  ========  ======  ======

Setup (worst slack) and the spread of the clock arrivals across both
levels are at SS in ps; the percentages of runs H, I and K are the top's
utilization by the specification's rule, which all three meet. The spine
cap is the share of cells that global placement allows in the spine (40%
in the flow). Runs P and Q placed the tile columns from a list of three
channel widths, a change of the floorplan script that was not kept. The
first overflow of run J was not read.

What the runs showed:

* H: The spine held 21.6% of its rows in cells and the channels 69.8%,
  where the layout of record had 16.9% and 54 to 60%: the adapter's pair
  and half sums, which stood in the wide channels, spread along the
  narrow ones and into both ends, and the global route's wire grew from
  877,845 to 1,070,566 um (the placement's HPWL from 565,108 to 661,965
  um); the pair-sum registers stood from x = 15 to 351 um, against 41 to
  310 um. The clock arrivals, 37 ps apart after the tree, spread over 238
  ps at global route. The worst path ran from a pair-sum register of
  column 0 to its half sum through four inverters with 25 fF loads and
  400 ps slews, with the launching clock 180 ps later than the capturing
  one.
* I and J: A thinner spine and narrower channels gave more overflow, and
  more cells in the spine (J) gave more still.
* K: With 27 rows both spine edges stand 60 nm above and below a boundary
  of the global router's cells, as the south edge of the layout of record
  does; the overflow did not follow that alignment.
* L: Holding the spine to 25% of cells brought the first overflow from 188
  to 69 tracks, and setup and the clock spread at global route to those of
  the layout of record (-175 ps and 102 ps against -152 ps and 112 ps).
  Of the 64 tracks left, 43 were single routes into router cells that a
  tile covers, beside the spine's edges over tile column 1 (in run N, such
  a route ran from a tile pin to an adapter cell in the central channel,
  30 um below the spine). With the route stage's limit of overflow raised from 20 to 70
  tracks for this run, detailed routing went from 28,210 markers after its
  first pass to 26,036, 11,538, 8,395, 7,609, 3,890 and 2,923 after its
  fifth; the layout of record went from 14,847 to 983 in the same rounds
  and then to none. The router's second call held between 1,436 and 3,700
  markers and was stopped. Of the 3,493 markers listed last, 2,578 lay in
  the spine over tile column 1 and the central channel (x from 100 to 200
  um), on the broadcast nets of ``tap_data``, which run along the spine to
  all eight tiles, and on gradient nets into the central channel. Over the
  whole die the most were shorts on M7 (1,087), spacing to fixed shapes on
  M4 (626, of which 606 at the pins of the east SRAM column) and shorts on
  M6 (359).
* M, N and O: The spine caps and core margins moved the overflow between
  28 and 144 tracks and setup between -265 and -336 ps, with no trend that
  the changes explain: the placement, not these settings, decides.
* P and Q: A wide central channel, where the hot spot of L lies, with
  narrower outer ones, left the hot spot over tile column 1 in place and
  gave setup of -285 and -331 ps.

Conclusion
==========

On the revised outline the top does not route. The spine, the bus bands
and the channels of 2.48 um do not carry the buses that cross the tile
columns once the adapter and the configuration registers, which stood in
the 8.64 um channels, take the spine's lower layers and the west end's rows
(90%). Seven runs, A to G, tried the densities of the spine and the west
end, fences for the adapter and the configuration registers, fewer cells
(the scan ties), freer bus bands and the router's capacities; none reached
a layout that detailed routing closes.

On the signed-off tile, with a spine of 27 rows and channels of about 5.5
um, the top does not route either. Ten runs, H to Q, tried the spine's
height and the channels' widths, the share of cells in the spine, the
spine edges' place among the router's cells and a wide central channel.
The best of them, L, met the layout of record's setup and clock spread at
global route, but its detailed route stalled near 3,000 markers in the
spine over tile column 1, where the ``tap_data`` broadcast and the
gradient buses into the central channel cross. In both families the
spine carries the same buses in less height than the layout of record's
11.88 um, and the logic that stood in its 8.64 um channels finds no room
near the spine.

Three different ways to the outline goals were thus laid out: the revised
outline with a new tile (A, F), placement and routing controls on it (B
to E, G), and the signed-off tile with a thinner spine and narrower or
uneven channels (H to Q). None reached a layout that detailed routing
closes, and the outline goals (die area at most 65,000 um2, utilization
53%) stay open in ``signoff/pending``, with this record as their cause.
The best die area is that of the layout of record, 68,214 um2. The top and
the tile are laid out on the outline of the first pass (tile 75.11 x 85.86
um, channels 8.64 um), with the supply grid of ``top_ir.rst`` adapted to
it: the M8 pitch is a quarter of the tile height and the spine (24.435
um), so that the pairs still lie on the tiles' centre lines and the SRAMs'
middles.

A fourth way, the floorplan by the data flow with the adapter and the
configuration logic at the centre, was judged by a count of the bus bits
against the tracks at every cut of the spine. It is recorded, with the
counts of the layout of record and of run L, in the run record "bus plan
of the spine", and it stopped before detailed routing.
