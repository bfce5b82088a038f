.. ==========================================================================
.. top_signoff.rst : the top's first whole sign-off run
.. ==========================================================================

============================
Run record: top sign-off
============================

The sign-off command was run whole on the top five times. The first run
was on the first routed top and is kept below as history. The second and
third ran on the closed layout of ``top_close.rst``, the fourth and fifth
on the layouts with the supply grid of ``top_ir.rst`` (see the end of this
record).

Closed layout
=============

The layout of commit 559fbaf was signed off whole twice: once from that
commit (run 2), and once from commit e9c52b6 (run 3), whose RTL adds only
the reorder buffer's fill assertions and whose bench adds the tests of the
mutant survivors below. ``make`` rebuilt the layout between them to the
same DEF (sha256 f607fa70). Run 2 gave::

    SIGNOFF FAIL cdeq_top (not signed off): 22 passed; failed: routing, drc,
    lvs, slack, electrical, levels, record; open: ir

Five of those failures were only the pending rows of the first run, which
no longer failed, and one was the tile's verdict, which belonged to a GDS
streamed with another date. The GDS is now streamed without time stamps,
the rows are gone, and the tile was signed off again on the same GDS.
Run 3 then gave, in 46 minutes on 8 cores::

    SIGNOFF OPEN cdeq_top (not signed off): 28 passed; open: ir; not
    applicable: frozen, antenna, rebuilt, faults, record

Run 3 gave each tile the 16.0 mW of its own sign-off run in the top's IR
analysis, where run 2 had given the tiles none, so its drop reads 4.75% on
VDD and 4.78% on VSS, worst at the tiles' supply straps (33.3 mV at
``u_tile_1``). The figures of both runs are given in the following table;
where one value is given, both runs read it.

==================  ===========================================================
Figure              Value
==================  ===========================================================
Setup at SS         +1.66 ps in ``func`` (+599 ps in ``shift``)
Hold                +9.38 ps at FF, +24.1 ps at SS
Clock               493 ps mean arrival at SS, 57.7 ps skew, 22.7 ps slew
Static IR drop      run 2, tiles without power: 3.95% on VDD (27.7 mV) and
                    3.91% on VSS, at the west corner-turn SRAMs; run 3,
                    tiles at 16.0 mW: 4.75% on VDD and 4.78% on VSS;
                    against 1.5% (open)
DRC                 no violation in the judged rules; 77,582 markers in 14
                    rules that stock blocks break too, on 141 of 703 windows
Router markers      0
Power               78.0 mW at TT without the tiles' own power (run 2),
                    205.9 mW with it (run 3)
Coverage            99.5% of lines, 98.9% of branches
Mutants             90% and 90% (control) in run 2; 93.3% and 95% in run 3,
                    with the tests below
Cells               20,563 synthesized, 38,846 placed with fill and taps
==================  ===========================================================

The static drop is the one real miss. The top's M8 mesh at a 21.6 um pitch
feeds each M5 strap, the tiles' included, once in 21.6 um, the spine's
straps join only every fourth rail, and each SRAM takes its 2 mW through
the one or two top straps that cross it. A mesh at 10.8 um, own straps at
1.08 um over each SRAM and rail vias on every second spine strap read
2.55% routed with the instance powers of run 3 (0.94% with those of run
2). That layout does not close timing yet (``top_close.rst``), so the
signed-off layout keeps the sparser grid, and the tiles' feeds need more
than that grid gives.

Own checks
==========

The project's own checks ran on the same layouts, the flat ones with the
parasitics that the sign-off runs extracted. Their figures are given in
the following table.

=======================  ====================================================
Check                    Result
=======================  ====================================================
Scan flush               pass: tile 4 chains of 686 flip-flops; top 12
                         chains (8 of 2,744 through the tiles, 1,754, 1,754,
                         1,752 and 194 on ``cfg_clk``)
Four-state reset         pass: RTL and both synthesized netlists, no unknown
                         control output after reset (256 beats)
Flat timing, SS          pass: ``run`` +230.8 ps setup, +186.7 ps hold (136
                         ends); ``tap_data`` +21.1 ps setup, +107.7 ps hold
                         (3,200 ends)
Flat timing, FF          pass: ``run`` +474.9 ps, +93.7 ps; ``tap_data``
                         +427.2 ps, +35.9 ps
Skew, both levels        pass: 62.5 ps at SS and 46.0 ps at FF over 27,236
                         clk sinks, SRAM clock pins included
SLVT share               pass: 23.9% tile, 19.1% top (final DEF)
Floorplan and pins       pass, with the known utilization shortfall (41.2%
                         at the floorplan against 53%): spine 11.88 um,
                         channels 8.69 um, 387 of 387 pins on their edge,
                         33.3% of the M7 tracks in 17 even bands
IR total                 fail: 0.23% in the tile and 4.79% in the top (VSS,
                         run 3) add to 5.02% against 2.5% (open)
Gap runs                 identical: seeds 1 and 2 put 57 and 58 gaps into
                         the stream and compare all 1,920 beats with the
                         vectors of the gap-free workload, with no mismatch
=======================  ====================================================

The flat run also reports its worst paths of any kind. At SS the port path
from ``in_valid`` to the ``run`` copy of column 3 reads -4.7 ps there, and
the copy of column 2 -0.4 ps. The flat design counts the port budget from
the mean clock arrival over its port registers (552.5 ps), 59 ps later
than the block's own timing does (493.3 ps), whose slack check passes.
This is a difference between the two ways of timing the port, and it is
written down here as a weakness of the flat view.

Mutant survivors
================

The benches were extended for the survivors that a stimulus can show. The
remaining ones cannot be seen at the ports, for the reasons in the
following table.

========  =====  ============================================================
Survivor  Level  Reason
========  =====  ============================================================
1         top    changes only samples that the corner turn reads in period
                 0, which never yields a valid output
9         top    flips bit 0 of an operand compared against 32, which no
                 value of the other bits lets decide
104       top    needs ``run`` low while the first step of a period is
                 pending, which the stream cannot reach, since that step is
                 an overlap step and the reorder has room by then
16, 17    tile   force bit 4 of an operand compared against 511, which no
                 value of the other bits lets decide
========  =====  ============================================================

Survivors 21 (a lost ``INIT_TAP`` write inside a short packet) and 94 (a
reorder room flag that stalls early) are now killed by the ``restart`` and
``backpressure`` runs. The tile's own bench kills four control mutants of
the tile that the top-level bench cannot reach, because the top resets
the coefficient pins with the tile and drops invalid outputs.

First routed top
================

The sign-off command was run whole on the first routed top (the second
detailed-routing call of ``top_route.rst``, streamed to GDS with the tile's
layout and without fill), to have every check on record however dirty. It
ran on 7 cores in 60 min 45 s while the layout work went on beside it.
Its verdict is SIGNOFF FAIL, with 21 checks passed::

    SIGNOFF FAIL cdeq_top (not signed off): 21 passed; failed: structure,
    crossings, routing, ir, drc, lvs, slack, electrical, record

The results by check are given in the following table.

============  ======  ===========================================================================
Check         Result  Figure or cause
============  ======  ===========================================================================
lock          pass
design        pass
bench         pass    15 of 15 items, segment time 144 cycles
coverage      pass
mutants       pass
gatesim       pass    22 of 22 items
size          pass
equiv         pass
rtl           pass
structure     fail    11 configuration payload bits unread; listed with their reason since, and
                      the check passes on the same layout
crossings     fail    180 crossings not listed; listed since, and the check passes on the same
                      layout (6 of 6 items)
placement     pass
macros        pass
grid          pass
routing       fail    router markers and shorts left by detailed routing (4 of 43 items pass)
lvs           fail    385 shorts; 7,127 n-wells reach no tap because no fill was inserted
ir            fail    about 200% on both rails: the layout without fill and with shorts does not
                      carry its supply to the cells
corners       pass
parasitics    pass
slack         fail    setup -243.6 ps at SS (672 of 16,374 endpoints, tile 1 ``grad_data`` to
                      the column-0 pair sum); hold -62.9 ps at FF (540 endpoints, scan-in of the
                      corner-turn flags)
clocks        pass
electrical    fail    slew of ``scan_en`` at 94 scan-enable pins up to 629 ps (limit 320 ps);
                      no buffer on ``cfg_rst_n``, ``cfg_valid``, ``in_valid``, ``rst_n``
sdc           pass
constrained   pass
exceptions    pass
drc           fail    8 rule classes beyond a stock block's, among them 294 M4 spacing markers in
                      the spine and V6 spacing in the grid's via arrays (3 of 11 items pass)
levels        pass    the tile's own run said PASS on the same GDS and RTL
goals         pass    segment_cycles_excess = 144 - 13 - 131 = 0
record        error   runs/signoff.csv has no row for the top yet
============  ======  ===========================================================================

The run shows that the function, logic and constraint checks of the top
hold, and that what fails is the layout: the spine's congestion leaves
shorts and markers, the missing fill leaves taps and supply open, and the
detours of routed nets and clock nets cost the setup misses. The buffers
on the four inputs and the scan-enable tree are missing because the
placement stage buffered the data ports only and the tree was not
repaired against its slew limit at the top, as it had been in the tile.

Run 4: the new supply grid
==========================

Run 4 was made on commit 1a5ca39: the outline of the first pass, with the
supply grid of ``top_ir.rst`` and the close stage that clocks the adapter's
``mu_active`` registers one level earlier. Setup at SS read +12.6 ps and
hold at FF +10.7 ps, and every check passed but the static drop and the
DRC deck::

    FAIL  drc          3 of 4 items passed
            fail rule/V6.S.1-2-3: 70 of 'Min. spacing between V6 : 45nm' at (102.17, 43.64) ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.526 % (at most 2), 38.7 mV at rebuffer8112 (16.767, 64.8)
            fail drop/VSS: 5.4836 % (at most 2), 38.4 mV at clkbuf_4_9__f_u_adapter__02280_ (15.552, 115.29)
    OPEN  goals        3 of 4 items passed
    SIGNOFF FAIL cdeq_top (not signed off): 26 passed; failed: ir, drc; open: goals

The DRC misses lay in the via arrays from the centre-line M6 straps to M7,
whose bar cuts stood 34 nm apart; they now stand at an 80 nm pitch.

The tiles now read 9.5 mV at most and the SRAMs 11.9 mV, as estimated; the
standard cells were the miss, which the floorplan estimates had left
without power. Worst by region (mV, VDD): west end 38.7, east end 33.8,
spine and channels 26.7. Repeating the analysis with the run's own
instance powers on the same placement located the causes:

* In the west end's logic channel the only top strap of each net that
  reaches the rows beside an SRAM lies under a reserved M7 band, so it
  had no stack at all: its rows were fed from the ends of the column.
  Such straps now get a via array onto a short M6 strap that runs out of
  the band, and a via from M6 to M8 there (``flow/top/pdn.tcl``).
  Estimate: the west end fell from 38.7 to 4.7 mV.
* The spine's stacks keep only their middle cuts over 0.3 um, and its M5
  straps join every fourth rail. With 0.9 um and every second rail, and
  M8 pairs at half the pitch (12.2 um) without stacks onto the tiles at
  the added pairs, the spine's worst fell from 26.7 to 12.7 mV in the
  estimate.

The estimate for that grid on the same placement read 12.7 mV on VDD and
11.9 mV on VSS (1.81%), but its layout did not route (``top_ir.rst``), and
the layout of record keeps only the stacks out of the bands.

Run 5: the layout of record
===========================

Run 5 was made on commit 360f991: the grid of run 4 with the V6 arrays at
an 80 nm cut pitch and the stacks of the straps under the bands moved out
on M6. The close stage met setup without moving the ``mu_active``
registers. The run gave::

    PASS  drc          3 of 3 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.4444 % (at most 2), 24.1 mV at clkbuf_leaf_23_clk (323.352, 97.2)
            fail drop/VSS: 3.4347 % (at most 2), 24 mV at clkbuf_2_0_0_u_adapter__02285_ (171.774, 96.93)
    OPEN  goals        3 of 4 items passed
            fail die_area_um2: 68213 (at most 65000)
    SIGNOFF OPEN cdeq_top (not signed off): 27 passed; open: ir, goals

==================  ====================================================
Figure              Value
==================  ====================================================
Setup at SS         +8.3 ps in ``func``
Hold                +10.9 ps at FF, +28.8 ps at SS
Static IR drop      3.44% on VDD (24.1 mV at the spine's top row of
                    cells), 3.43% on VSS; tiles 9.5 mV, SRAMs 11.9 mV
Power               204.9 mW at TT with the tiles' own 16.0 mW each
Router markers      0
==================  ====================================================

The project's own checks on the same layout:

=======================  ====================================================
Check                    Result
=======================  ====================================================
Scan flush               pass: 12 chains of the top, 4 of the tile
Four-state reset         pass: RTL and both netlists
Flat timing, SS          pass: ``run`` +109.6 ps setup, +251.3 ps hold;
                         ``tap_data`` +21.4 ps, +134.3 ps; ``in_valid`` to
                         all 5 ``run`` copies +34.2 ps, +90.9 ps; worst of
                         all paths +8.0 ps
Flat timing, FF          pass: ``run`` +450.4 ps, +124.9 ps; ``tap_data``
                         +408.2 ps, +57.3 ps; ``in_valid`` +195.3 ps,
                         +41.4 ps
Skew, both levels        pass: 50.1 ps at SS and 43.5 ps at FF
SLVT share               pass: 23.9% tile, 17.8% top
Floorplan and pins       fail on utilization only (41.2% against 53%)
IR total                 fail: 0.23% in the tile and 3.44% in the top add to
                         3.68% against 2.5% (open)
=======================  ====================================================

The flat view now counts the port budgets from the register that the
block view counts from, which the top's final stage names in
``port_reference.txt``: the port path from ``in_valid`` that read -4.7 ps
in run 3 reads +34.2 ps, and a false path planted on one ``run`` copy
fails the check.

Release 1.0
===========

The sixth whole run was that of release 1.0 (commit 44723b1), within
``make signoff`` from a clean checkout, on the grid with the rail vias and
wide straps of ``top_ir.rst``. It gave SIGNOFF OPEN with 28 checks passed,
open the static drop (2.01% on VDD, 14.1 mV) and the die-area goal. Its
figures are in ``release.rst``.

Release 1.1
===========

The seventh and eighth whole runs were those of release 1.1, on the grid
that stops 0.27 um from each SRAM (``top_ir.rst``). The run within
``make signoff`` on commit f1bdefc failed the record check on the cell
area alone, which had moved from 5,353 to 4,933 um2 with the layout while
``signoff.csv`` still held the earlier figure. With the figures recorded,
the run on commit bc2fb81 gave SIGNOFF OPEN with 29 checks passed, open the
die-area goal alone: setup +14.6 ps (SS), hold +12.1 ps (FF), static drop
1.60% on VDD and 1.49% on VSS. Its figures are in ``release.rst``.
