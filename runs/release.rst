.. ==========================================================================
.. release.rst : the release runs of releases 1.5 to 1.0
.. ==========================================================================

==============================
Run record: releases
==============================

Release 1.5
===========

Release 1.5 is commit 7fc1687. It changes the top's supply grid in the
spine, the place of the reserved M7 bands and the route stage, and no RTL
(run record "release 1.5 supply grid"). The tile's RTL and layout are
those of release 1.4.

The runs
--------

Commit 7fc1687 was cloned afresh to ``/work/rel15`` with ``build`` a link
to an empty cache folder. ``make tile top THREADS=8 CPUS=7-14`` rebuilt
both levels from synthesis to GDS and their views; the top's final DEF and
netlist are byte for byte those of the work tree's trial run D, and the
tile's those of release 1.4. The sign-off command then ran with
``--record`` on the tile and on the top, which wrote their figures to
``runs/signoff.csv``, and ``make own-checks``, ``make handoff``, ``make
own-faults``, ``make bus-power`` and ``make hold-count`` ran after them in
the same clone.

Sign-off verdicts
-----------------

The sign-off command ended as follows on the two levels::

    SIGNOFF PASS cdeq_tile: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

    SIGNOFF OPEN cdeq_top (not signed off): 28 passed; open: ir;
    not applicable: frozen, antenna, rebuilt, faults, record

The record check does not apply to a run that writes the record. The main
figures are listed in the following table, from the runs' ``report.json``.

==============================  ==================  ========================
Figure                          Tile                Top
==============================  ==================  ========================
Setup slack, SS, ``func``       +40.9 ps            +3.1 ps
Hold slack, FF                  +10.3 ps            +8.7 ps
Static drop at SS, VDD          0.23% (1.45 mV)     2.0011% (12.6 mV), open
Static drop at SS, VSS          0.23% (1.46 mV)     1.62% (10.2 mV)
Power, workload at SS           13.9 mW             182.2 mW (tiles 111.6 mW)
Router markers                  0                   0
DRC deck, judged rules          no violation        no violation
LVS                             pass                pass
Cells, synthesis                24,649              19,929
Cell area                       3,950 um2           4,301 um2
Die area                        6,273 um2           63,510 um2, 2:1
Wire length                     139,483 um          575,206 um
==============================  ==================  ========================

The top's worst VDD spot is at (180.5, 83.2), in the central channel's
rows beside the corner of tile 3, and its worst VSS spot at an SRAM of the
west end.

Own checks
----------

``make own-checks`` passed all 9 of its checks. The IR total is 2.232%
(tile 0.231%, top 2.001%) against 2.5%. The scan flush shifted every
chain (tile 4 x 636; top 8 x 2,544, 1,689, 1,689, 1,687 and 194), the
four-state reset check passed on both netlists, the gap run was
bit-identical on the RTL and the final netlists, and skew across both
levels stood at 55.9 ps at SS and 41.3 ps at FF. The SLVT share of the
final top is 9.0%. Flat timing met every class, as the following table
gives in ps; over all paths its worst setup is +2.5 ps at SS and its worst
hold +8.6 ps at FF.

==========  =========  =========  =========  =========
Paths       SS setup   SS hold    FF setup   FF hold
==========  =========  =========  =========  =========
``run``     +91.6      +180.7     +462.0     +81.3
tap_data    +37.9      +187.4     +464.5     +74.0
in_valid    +208.4     +62.0      +354.8     +29.8
==========  =========  =========  =========  =========

Hand-off and fault cases
------------------------

``make handoff`` read the 22 views of both levels back with no fault
(HANDOFF_READBACK PASS), the abstract with all 1,888 reserved M7 tracks
open. ``make own-faults`` ended with 13 passed, 0 failed. The ``tap_data``
bus draws 1.86 mW at SS in its wires and trees and 0.42 mW in its source
registers (``make bus-power``). The top holds 3,120 hold buffers and 4,575
cells of timing repair, 3,907 buffers and inverters and 668 of rebuilt
logic (``make hold-count``).

CI passed from a fresh clone of commit 7fc1687 with an empty HOME in 658 s.

What was not run
----------------

``signoff run --release`` was not run, because the top's static drop on
VDD is open. The gap run compares the final netlists without the cells'
timing.

Release 1.4
===========

Release 1.4 is commit 9fa9e42. It repairs row Y's default initial taps,
the end of a restart's block on packets and the share of the reserved M7
tracks, and lays the top out anew (run record "release 1.4 repairs"). The
tile's RTL and layout are those of release 1.3.

The runs
--------

Commit f436856, whose design and layout files commit 9fa9e42 keeps, was
cloned afresh to ``/work/rel14`` with ``build`` a link to an empty cache
folder. ``make tile top THREADS=8 CPUS=0-7`` rebuilt both levels from
synthesis to GDS and their views; their final DEF and netlist are byte for
byte those of the work tree's runs. The sign-off command then ran with
``--record`` on the tile and on the top, which wrote their figures to
``runs/signoff.csv``, and ``make own-checks`` ran after them. ``make
handoff``, with the read-back script of commit 9fa9e42, and ``make
own-faults`` ran in the same clone after the top's run.

Sign-off verdicts
-----------------

The sign-off command ended as follows on the two levels::

    SIGNOFF PASS cdeq_tile: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

    SIGNOFF OPEN cdeq_top (not signed off): 28 passed; open: ir;
    not applicable: frozen, antenna, rebuilt, faults, record

The record check does not apply to a run that writes the record. The main
figures are listed in the following table, from the runs' ``report.json``.

==============================  ==================  ========================
Figure                          Tile                Top
==============================  ==================  ========================
Setup slack, SS, ``func``       +40.9 ps            +2.2 ps
Hold slack, FF                  +10.3 ps            +3.8 ps
Static drop at SS, VDD          0.23% (1.45 mV)     2.74% (17.2 mV), open
Static drop at SS, VSS          0.23% (1.46 mV)     2.09% (13.2 mV), open
Power, workload at SS           13.9 mW             182.8 mW (tiles 111.6 mW)
Router markers                  0                   0
DRC deck, judged rules          no violation        no violation
LVS                             pass                pass
Cells, synthesis                24,649              19,929
Cell area                       3,950 um2           4,346 um2
Die area                        6,273 um2           63,510 um2, 2:1
Wire length                     139,483 um          591,116 um
==============================  ==================  ========================

The tile's figures equal those of release 1.3 but its power, which comes
from the regenerated workload case (13.72 mW before). The top's worst
VDD drop stands in the spine at x 100 um, and its worst VSS drop at the
foot of the central channel.

Own checks
----------

``make own-checks`` passed 8 of its 9 checks. The IR total failed with the
top's drop (0.231% and 2.737%, 2.968% against 2.5%). The scan flush
shifted every chain (tile 4 x 636; top 8 x 2,544, 1,689, 1,689, 1,687 and
194), the four-state reset check passed on both netlists, the gap run was
bit-identical on the RTL, the synthesis netlist and the final netlist, and
skew across both levels stood at 45.6 ps at SS and 33.6 ps at FF. Flat
timing met every class, as the following table gives in ps.

==========  =========  =========  =========  =========
Paths       SS setup   SS hold    FF setup   FF hold
==========  =========  =========  =========  =========
``run``     +106.1     +168.9     +422.9     +83.1
tap_data    +2.1       +170.9     +443.6     +93.2
in_valid    +162.6     +94.8      +327.9     +44.3
==========  =========  =========  =========  =========

Hand-off and fault cases
------------------------

``make handoff`` read the 22 views of both levels back with no fault
(HANDOFF_READBACK PASS), the abstract with all 1,888 reserved M7 tracks
open. A first ``make own-faults``, started while the top's sign-off run
was still going, failed the three cases that read that run's parasitics
before it had written them; after the run it ended with 13 passed, 0
failed. The ``tap_data``
bus draws 1.91 mW at SS in its wires and trees and 0.41 mW in its source
registers (``make bus-power``). The top holds 3,455 hold buffers and 4,167
cells of timing repair (``make hold-count``).

CI passed from a fresh clone of commit f436856 with an empty HOME in 663 s.

What was not run
----------------

``signoff run --release`` was not run, because the top's static drop is
open. The gap run compares the final netlists without the cells' timing.

Release 1.3
===========

Release 1.3 is commit f497fda. It sends one tap row per step on
``tap_data`` (specification, section 3.6) and lays the top out on the
outline of the specification's goals: the tile of 298 rows by 1,366 sites,
a top of 356.40 x 178.20 um with a spine of 44 rows, channels of 0.54,
11.77 and 0.54 um, and placement regions for the adapter, the tile
configuration and the reorder. The layouts are recorded in the run record
"the top on the goal's outline".

The runs
--------

The tile of commit 41725f7 was signed off in the work tree with
``--record`` (SIGNOFF PASS, 26 passed), which wrote its figures to
``runs/signoff.csv``; the top's figures were written the same way on the
layout of commit 5f1166c (SIGNOFF OPEN, the static drop open). The release
commit was then cloned afresh to ``/work/rel13``, with ``build`` a link to
an empty cache folder, and ``make signoff THREADS=8 CPUS=0-7`` rebuilt
both levels from synthesis to GDS and their views, ran the sign-off
command on the tile and on the top, and ran the own checks. The clone's
final DEF and netlist of both levels are byte for byte those of the work
tree. ``make handoff`` and ``make own-faults`` ran in the same clone,
beside the top's sign-off run, on cores 8 to 14.

Sign-off verdicts
-----------------

The sign-off command ended as follows on the two levels in the clone::

    SIGNOFF PASS cdeq_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults

    SIGNOFF OPEN cdeq_top (not signed off): 29 passed; open: ir;
    not applicable: frozen, antenna, rebuilt, faults

In both runs the record check compared every figure with
``runs/signoff.csv`` and passed (16 and 19 figures).

The main figures are listed in the following table, from ``report.json``
of the work tree's ``--record`` runs, which the clone's runs repeated.

==============================  ==================  ========================
Figure                          Tile                Top
==============================  ==================  ========================
Setup slack, SS, ``func``       +40.9 ps            +11.0 ps
Hold slack, FF                  +10.3 ps            +11.2 ps
Static drop at SS, VDD          0.23% (1.4 mV)      2.59% (16.3 mV), open
Static drop at SS, VSS          0.21% (1.3 mV)      2.06% (13.0 mV), open
Power, workload at SS           13.7 mW             180.3 mW (tiles 109.7 mW)
Router markers                  0                   0
DRC deck, judged rules          no violation        no violation
LVS                             pass                pass
Cells, synthesis                24,649              20,093
Cell area                       3,950 um2           4,260 um2
Die area                        6,273 um2           63,510 um2, 2:1
Wire length                     139,483 um          596,984 um
==============================  ==================  ========================

The top's open item is its static drop, with the IR total of both levels,
in ``signoff/pending``; the run record "the top on the goal's outline",
section 4, gives their cause and the grids that were tried.

Own checks
----------

``make own-checks`` ran every check of the project, in the work tree and
again in the clone with the same results, as listed in the following
table.

=====================  =======  ==================================================
Check                  Verdict  Figures
=====================  =======  ==================================================
check-floorplan-tile   PASS     58.0% at the start, pins, layers, scan, SLVT 16.9%
                                at placement
check-floorplan-top    PASS     51.3% at the start, 2.0000 aspect, channels 11.77
                                um at most, spine 11.88 um, M7 bands 32.5%, SLVT
                                9.0% at placement
scan-flush-tile        PASS     4 chains of 636
scan-flush-top         PASS     12 chains: 8 of 2,544, 1,689, 1,689, 1,687, 194
reset-x                PASS     RTL, synthesized and final netlists, 256 beats,
                                no unknown output, ``scan_out`` included
flat-timing            PASS     SS and FF, see below
skew                   PASS     59.1 ps at SS, 40.0 ps at FF, against 100 ps
ir-total               FAIL     0.227% + 2.586% = 2.813% against 2.5% (open)
gap-run                PASS     seeds 1 and 2, RTL and final netlists
=====================  =======  ==================================================

The SLVT share of the final DEFs is 21.4% in the tile and 10.1% in the
top, against at most 28%. The flat timing, in ps:

==========  =========  =========  =========  =========
Paths       SS setup   SS hold    FF setup   FF hold
==========  =========  =========  =========  =========
``run``     +143.3     +247.8     +460.9     +109.6
tap_data    +30.8      +188.9     +464.6     +85.4
in_valid    +124.0     +138.2     +298.0     +78.8
==========  =========  =========  =========  =========

Hand-off and fault cases
------------------------

``make handoff`` in the clone read the 22 views of both levels back: 22
views read, 0 faults, HANDOFF_READBACK PASS. ``make own-faults`` ended with
13 passed, 0 failed: each own check failed on its planted fault, among them
the new case of the ``tap_data`` bus power, whose sum fails on a tree cell
without a power line.

What was not run
----------------

``signoff run --release`` was not run, because the top's static drop is
open. The gap run compares the final netlists without the cells' timing.
The grids that took the drop under 2% were judged by the sign-off
command's power and drop checks alone, on databases that did not route
without markers.

Release 1.2
===========

Release 1.2 is commit cb7d8cf. Its layout is that of commit bf44b1f:
every scan chain ends on a register that reset sets, the top's placement
holds the spine to 35% of its cells, and the close stage repairs the
``scan_en`` tree with its case analysis lifted. Power and the static drop
are computed at SS on both levels. The outline is that of release 1.1.

The layout
----------

With the new chains the top's layout at the spine density of release 1.1
(40%) did not close: at global route the clock arrivals spread over 317
ps and setup stood at -431 ps, and detailed routing left 674 markers,
most in the spine over the third tile column (M7, M4 and M6). Two layouts
were then started side by side with the spine held to 30% and 35% of its
cells. The first routed with no marker but stood at -25.2 ps after the
eco round and was stopped; the second routed with no marker and closed at
+8.7 ps setup and +10.4 ps hold in the layout's own timer. Its first record run then failed the
electrical check on two pins of the ``scan_en`` tree (426 ps of slew
against 320 ps), where the close stage had read 249 ps: case analysis
holds ``scan_en`` in both modes, so the layout's timer gave the tree's
buffers no input slew. The close stage now repairs that tree once more
with the case analysis lifted, which left setup at +8.7 ps and hold at
+14.2 ps, and the electrical check passed.

The runs
--------

Commit bf44b1f was cloned afresh to ``/work/rel3``, with ``build`` a link
to an empty cache folder, and ``make tile top THREADS=8 CPUS=0-7`` rebuilt
both levels from synthesis to GDS and their views. The layouts equal those
of the runs in the work tree at 8 threads (the same final DEF, netlist and
GDS of both levels). The figures of both levels were written to
``runs/signoff.csv`` by ``--only`` runs with ``--record``, and the clone
was brought to cb7d8cf, which rebuilt nothing. ``make signoff THREADS=8
CPUS=0-7`` then ran the sign-off command on the tile and on the top and
the own checks; ``make handoff`` and ``make own-faults`` ran in the same
clone.

Sign-off verdicts
-----------------

The sign-off command ended as follows on the two levels::

    SIGNOFF PASS cdeq_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults

    SIGNOFF OPEN cdeq_top (not signed off): 29 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, faults

The main figures are listed in the following table, from ``report.json``
of each run.

==============================  ==================  ========================
Figure                          Tile                Top
==============================  ==================  ========================
Setup slack, SS, ``func``       +31.5 ps            +2.4 ps
Hold slack, FF                  +8.67 ps            +10.2 ps
Static drop at SS, VDD          0.21% (1.3 mV)      1.73% (10.9 mV)
Static drop at SS, VSS          0.21% (1.3 mV)      1.57% (9.9 mV)
Power, workload at SS           13.8 mW             183.3 mW (tiles 110.7 mW)
Router markers                  0                   0
DRC deck, judged rules          no violation        no violation
LVS                             pass                pass
Cells, synthesis                25,330              20,563
Cells, placed                   --                  38,444
Cell area                       4,147 um2           5,074 um2
Die area                        6,449 um2           68,213 um2, open
Wire length                     151,477 um          826,502 um
Run time                        about 25 min        about 52 min
==============================  ==================  ========================

The top's only open item is its die-area goal, with its utilization, in
``signoff/pending``; their cause is the count of the run record "bus plan
of the spine".

Own checks
----------

``make own-checks`` ran every check of the project, as listed in the
following table.

=====================  =======  ==================================================
Check                  Verdict  Figures
=====================  =======  ==================================================
check-floorplan-tile   PASS     58.0% at the start, pins, layers, scan, SLVT 18.9%
check-floorplan-top    FAIL     41.2% at the start against 53% (open); every other
                                item passes; SLVT not reached
scan-flush-tile        PASS     4 chains of 686
scan-flush-top         PASS     12 chains: 8 of 2,744, 1,754, 1,754, 1,752, 194
reset-x                PASS     RTL, synthesized and final netlists, 256 beats,
                                no unknown output, ``scan_out`` included
flat-timing            PASS     SS and FF, see below
skew                   PASS     59.1 ps at SS, 55.7 ps at FF, against 100 ps
ir-total               PASS     0.213% + 1.733% = 1.947% against 2.5%
gap-run                PASS     seeds 1 and 2, RTL and final netlists, with the
                                check of ``scan_out`` after reset
=====================  =======  ==================================================

The floorplan check of the top failed on the open utilization alone, which
stopped that target before its SLVT count of the top. The same script run
by hand in the same build gives 15.4% of the top's cells at placement and
16.3% in the final DEF, and 24.2% in the tile's final DEF, against at most
28%.

The flat timing, in ps:

==========  =========  =========  =========  =========
Paths       SS setup   SS hold    FF setup   FF hold
==========  =========  =========  =========  =========
``run``     +145.6     +254.7     +464.4     +112.5
tap_data    +29.9      +148.2     +426.4     +53.7
in_valid    +17.4      +84.3      +216.5     +39.0
==========  =========  =========  =========  =========

Hand-off and fault cases
------------------------

``make handoff`` read the 22 views of both levels back: 22 views read, 0
faults, HANDOFF_READBACK PASS. ``make own-faults`` ended with 12 passed, 0
failed: each own check failed on its planted fault, among them the new
cases of a chain whose ``scan_out[10]`` reads a register without reset
(``scan_out is unknown after reset: 1x1111111111``), the bus plan's net
that fits no group and the cell kinds' unknown instance.

What was not run
----------------

``signoff run --release`` was not run, because the die-area goal stays
open on the top. The gap run compares the final netlists without the
cells' timing.

Release 1.1
===========

Release 1.1 is commit bc2fb81. Its layout is that of commit f1bdefc, which
differs from release 1.0 only in the top's supply grid: the grid stops
0.27 um above and below each SRAM, so that the top's straps reach the last
rail of each row beside an SRAM (``top_ir.rst``). Commits b4d0a69 and
bc2fb81 change only ``runs/signoff.csv`` and the records. The tile is
unchanged.

The runs
--------

Commit f1bdefc was cloned afresh, with ``build`` a link to an empty cache
folder, and ``make signoff THREADS=8 CPUS=0-7`` was run in it. It rebuilt
both levels from synthesis to GDS and their views, and ran the sign-off
command on the tile and then on the top. The layouts came out as those
of the layout checked in ``top_ir.rst``: the tile's final DEF has the
sha256 112376fc as since commit 0412c84, and the top's routed and final
DEFs (40e7e65d, 6f325993) equal those of the check.

The tile gave SIGNOFF PASS. The top gave SIGNOFF FAIL on one item of the
record check, with every other check passed or open as listed below::

    fail cell_area_um2: 4932.7, recorded as 5352.7 (within 107)

The cell area had moved with the new layout (fewer hold buffers: 36,997
placed cells against 41,769), and ``runs/signoff.csv`` still gave the
figures of release 1.0, since the check of ``top_ir.rst`` had been run
without ``--record``. The run stopped there, before the own checks. The
top's figures were then written by an ``--only`` run with ``--record``
on the same layout (commit b4d0a69), the clone was brought to bc2fb81,
which rebuilt nothing, and the following ran in it:

* the top's whole sign-off, ``signoff run signoff/cdeq_top.toml -j 8``;
* ``make own-checks THREADS=8 CPUS=0-7``;
* the tile's whole sign-off again, ``--out build/so_tile_11``, so that
  both levels have a verdict on one commit.

``make handoff`` and ``make own-faults`` ran in the same clone at
f1bdefc, between the two top runs, on the same layouts.

Sign-off verdicts
-----------------

The sign-off command ended as follows on the two levels at bc2fb81::

    SIGNOFF PASS cdeq_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults

    SIGNOFF OPEN cdeq_top (not signed off): 29 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, faults

The main figures are listed in the following table, from ``report.json``
of each run.

==============================  ==================  ========================
Figure                          Tile                Top
==============================  ==================  ========================
Setup slack, SS, ``func``       +31.5 ps            +14.6 ps
Hold slack, FF                  +8.75 ps            +12.1 ps
Static drop, VDD                0.22% (1.5 mV)      1.60% (11.2 mV)
Static drop, VSS                0.23% (1.6 mV)      1.49% (10.4 mV)
Power, workload at TT           16.0 mW             203.9 mW (tiles 128 mW)
Clock skew at the port regs.    14.8 ps             64.5 ps
Router markers                  0                   0
DRC deck, judged rules          no violation        no violation
LVS                             pass                pass
Coverage, lines and branches    100% and 100%       99.5% and 98.9%
Mutants, all and control        93.3% and 100%      93.3% and 95%
Cells, synthesis                25,330              20,563
Cells, placed                   --                  36,997
Cell area                       4,153 um2           4,933 um2
Die area                        6,449 um2           68,213 um2, open
Wire length                     152,622 um          757,534 um
Run time                        about 37 min        about 51 min
==============================  ==================  ========================

The tile's run time is that of the run within ``make signoff``, which
shared the machine with a DRC run of the same layout; its second run, at
bc2fb81 beside the own checks, took 33 min and gave the same figures. The top's only open item is its die-area goal
(``top_outline.rst``), which stands in ``signoff/pending`` with the
top's utilization. The static drop meets the top's share of 2.0% on both
nets and has left ``signoff/pending``.

Own checks
----------

``make own-checks`` ran every check of the project at bc2fb81, as listed
in the following table.

=====================  =======  ==================================================
Check                  Verdict  Figures
=====================  =======  ==================================================
check-floorplan-tile   PASS     58.0% at the start, pins, layers, scan, SLVT 18.9%
check-floorplan-top    FAIL     41.2% at the start against 53% (open); every other
                                item passes; SLVT not reached
scan-flush-tile        PASS     4 chains of 686
scan-flush-top         PASS     12 chains: 8 of 2,744, 1,754, 1,754, 1,752, 194
reset-x                PASS     RTL and netlists, 256 beats, no unknown output
flat-timing            PASS     SS and FF, see below
skew                   PASS     64.2 ps at SS, 42.7 ps at FF, against 100 ps
ir-total               PASS     0.233% + 1.597% = 1.829% against 2.5%
gap-run                PASS     seeds 1 and 2, RTL and final netlists
=====================  =======  ==================================================

The floorplan check of the top failed on the open utilization alone. The
failure stopped that target before its SLVT count of the top, which was
run by hand in the same build: 13.3% of the top's cells at placement and
16.0% in the final DEF, against at most 28%. The tile's final DEF has
23.9%. The same check run by hand on the top's final DEF passes the 12
stitched chains (one clock a chain, none ending on a synchronizer's first
stage) and fails the utilization alone.

The flat timing, in ps:

==========  =========  =========  =========  =========
Paths       SS setup   SS hold    FF setup   FF hold
==========  =========  =========  =========  =========
``run``     +164.7     +233.0     +482.9     +108.2
tap_data    +17.4      +147.3     +404.1     +56.3
in_valid    +32.0      +95.8      +232.9     +48.4
==========  =========  =========  =========  =========

Hand-off and fault cases
------------------------

``make handoff`` read the 22 views of both levels back: 22 views read, 0
faults, HANDOFF_READBACK PASS (``handoff.rst``). ``make own-faults``
ended with 9 passed, 0 failed: each own check failed on its planted
fault.

What was not run
----------------

``signoff run --release`` was not run, because the die-area goal stays
open on the top. The gap run compares the final netlists without the
cells' timing. The shift mode was timed at SS only in the hand-off
read-back.

Check on commit 3961373
-----------------------

Commit 3961373 adds the outline runs H to Q to ``top_outline.rst`` and
changes only records, among them the cause text of both rows in
``signoff/pending``. The clone of release 1.1 was brought to it, which
rebuilt nothing, and the whole sign-off ran again on both levels, one
after the other (``signoff run signoff/cdeq_tile.toml -j 8``, then the
top's, each pinned to cores 0 to 7), followed by ``make own-checks
THREADS=8 CPUS=0-7``. The verdicts were those of bc2fb81::

    SIGNOFF PASS cdeq_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults

    SIGNOFF OPEN cdeq_top (not signed off): 29 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, faults

The tile took about 39 min and the top about 55 min. The own checks gave
8 of 9 again, with check-floorplan-top failing on the open utilization
(41.2% against 53%) alone, and the same figures: skew 64.2 ps at SS and
42.7 ps at FF, IR total 1.829%, flat timing as in the table above, all
12 top chains and 4 tile chains flushed, and the reset and gap runs
passed. ``make handoff`` and ``make own-faults`` were not run again: the
layouts and views are those of bc2fb81.

Release 1.0
===========

Release 1.0 is commit 44723b1. Its layout differs from the layout of
record before it (commit 360f991) only in the top's supply grid of
``top_ir.rst``: the spine's straps join every second rail, and every rail
beside a band's strap, and the top's straps outside the tiles and SRAMs
are 0.312 um wide. The tile is unchanged.

The run
-------

The commit was cloned afresh, with ``build`` a link to an empty cache
folder, and ``make signoff THREADS=8 CPUS=0-7`` was run in it. It rebuilt
both levels from synthesis to GDS and their views, ran the sign-off
command on the tile and then on the top, and ran ``make own-checks``. The
layouts came out as those of the runs before it at 8 threads: the tile's
final DEF has the sha256 112376fc as since commit 0412c84, and the top's
routed DEF (dc851f0b) equals that of the layout checked in ``top_ir.rst``.
``make handoff`` and ``make own-faults`` followed in the same clone.

Sign-off verdicts
-----------------

The sign-off command ended as follows on the two levels::

    SIGNOFF PASS cdeq_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults

    SIGNOFF OPEN cdeq_top (not signed off): 28 passed; open: ir, goals;
    not applicable: frozen, antenna, rebuilt, faults

The main figures are listed in the following table, from ``report.json``
of each run.

==============================  ==================  ========================
Figure                          Tile                Top
==============================  ==================  ========================
Setup slack, SS, ``func``       +31.5 ps            +9.4 ps
Hold slack, FF                  +8.75 ps            +7.3 ps
Static drop, VDD                0.23% (1.6 mV)      2.01% (14.1 mV), open
Power, workload at TT           16.0 mW             204.9 mW (tiles 128 mW)
Clock skew at the port regs.    14.8 ps             83.7 ps
Router markers                  0                   0
DRC deck, judged rules          no violation        no violation
LVS                             pass                pass
Coverage, lines and branches    100% and 100%       99.5% and 98.9%
Mutants, all and control        93.3% and 100%      93.3% and 95%
Cells, synthesis                25,330              20,563
Cell area                       4,153 um2           5,353 um2
Die area                        6,449 um2           68,213 um2, open
Wire length                     152,622 um          759,749 um
Run time                        about 20 min        about 55 min
==============================  ==================  ========================

The tile's control mutants stand at 100% with its own bench and at 80% by
the top bench alone, which is what a release counts. The top's open items
are its static drop on VDD, which misses the share
of 2.0% by 0.1 mV at the west end's cells below an SRAM (``top_ir.rst``),
and its die-area goal (``top_outline.rst``). Both stand in
``signoff/pending``. The record check passed on both levels against the
figures in ``signoff.csv``, which the ``--only`` run of ``top_ir.rst`` had
renewed for the top's new layout.

Own checks
----------

``make own-checks`` ran every check of the project, as listed in the
following table.

=====================  =======  ==================================================
Check                  Verdict  Figures
=====================  =======  ==================================================
check-floorplan-tile   PASS     58.0% at the start, pins, layers, scan, SLVT 18.9%
check-floorplan-top    FAIL     41.2% at the start against 53% (open); scan chains
                                misread, see below; SLVT not reached
scan-flush-tile        PASS     4 chains of 686
scan-flush-top         PASS     12 chains: 8 of 2,744, 1,754, 1,754, 1,752, 194
reset-x                PASS     RTL and netlists, 256 beats, no unknown output
flat-timing            PASS     SS and FF, ``flat_timing.rst``
skew                   PASS     83.6 ps at SS, 53.8 ps at FF, against 100 ps
ir-total               PASS     0.233% + 2.011% = 2.244% against 2.5%
gap-run                PASS     seeds 1 and 2, RTL and final netlists
=====================  =======  ==================================================

The floorplan check of the top failed on two items. The utilization is the
open outline item. The scan chains failed because the check reads the
top's placement, where each scan input of the top is looped back to its
own flip-flop until the chains are stitched, and the check took those
loops for stitched chains of no flip-flop. Commit 13801db counts such loops
as chains not yet stitched. Run on the release's build, the corrected
check gives a note for the chains at placement, and on the final DEF it
passes the chains (12 chains, 1,754, 1,754, 1,752 and 194 flip-flops of
the top's own, one clock a chain, none ending on a synchronizer) and fails
only the utilization. The failure also stopped the target before its SLVT
count of the top, which was run by hand on the release's build: 14.8% of
the top's cells at placement and 16.1% in the final DEF, against at most
28%. The tile's final DEF has 23.9%.

Hand-off and fault cases
------------------------

``make handoff`` copied the 22 views of both levels and read each back
once: 22 views read, 0 faults, HANDOFF_READBACK PASS (``handoff.rst``).
``make own-faults`` then planted one fault for each own check and ended
with 9 passed, 0 failed: each check failed on its fault, from a scan chain
bypassed by one flip-flop to a tile SPEF cut off after half its nets.

What was not run
----------------

``signoff run --release`` was not run, because items stay open on the top.
The gap run compares the final netlists without the cells' timing. The
shift mode was timed at SS only in the hand-off read-back.
