.. ==========================================================================
.. handoff.rst : hand-off views of both levels and their read-back
.. ==========================================================================

==============================
Run record: hand-off read-back
==============================

The hard macro ``cdeq_top`` holds eight hardened ``cdeq_tile`` instances and
twelve ``fakeregfile_128x64`` SRAMs and runs at 1.125 GHz. ``make handoff``
copies the views of both levels into ``build/handoff`` under the names the
chip reads, then reads every view back once in the open tool that consumes
it. OpenSTA reads the netlists, parasitics, constraints and timing models,
OpenROAD reads the abstracts and KLayout the GDS. The summary is
``build/handoff/readback.txt`` and the logs are in ``build/handoff/readback``.

The record is of release 1.1. ``make handoff`` ran in the clean clone of
commit f1bdefc right after its ``make signoff`` run (``release.rst``), on
the layouts that run had built, with ``THREADS=4 CPUS=8-11``, and rebuilt
no layout stage. It ended with::

    22 views read, 0 faults
    HANDOFF_READBACK PASS

The read-back of release 1.5 ran in the clean clone of commit 7fc1687,
whose read-back script places the bands 7 tracks further east, as that
release's floorplan does. It read 22 views with no fault, and gave these
figures for the abstract::

    figure top_pins_by_layer M4 184, M5 38, M6 140, M7 25
    figure top_pins_by_edge north 25, south 38, east 130, west 194
    figure top_m7_tracks 5569
    figure top_m7_free_of_obstruction 1941 (34.9%)
    figure top_m7_free_of_obstruction_and_pins 1941 (34.9%)
    figure top_m7_reserved_open 1888 of 1888 in 16 bands

The read-back of release 1.4 ran in the clean clone of commit f436856
with the read-back script of commit 9fa9e42, which places the bands as
that release's floorplan does (118 tracks a band). It also read 22 views
with no fault, and gave these figures for the abstract::

    figure top_m7_tracks 5569
    figure top_m7_free_of_obstruction 1940 (34.8%)
    figure top_m7_free_of_obstruction_and_pins 1940 (34.8%)
    figure top_m7_reserved_open 1888 of 1888 in 16 bands

The runs of release 1.0 (commit 44723b1) and of the layout of record
before it (commit 71c3838) also passed. Their figures differed only where
the grid and placement changed the top, and the breakdown of drivers
without loads below is from the second of them.

Views and figures
=================

Each level has 11 views. Timing figures are worst slacks over all paths,
with the clocks propagated through the layout's tree.

==========================  ========  =====================================================
View                        Read by   Figures
==========================  ========  =====================================================
cdeq_top.gds                KLayout   top cell ``cdeq_top``, box 369.360 x 184.680 um as in
                                      the LEF, 274 cells, 48 layers, ``cdeq_tile`` placed 8
                                      times, ``fakeregfile_128x64`` placed 12 times and
                                      empty
cdeq_top.lef                OpenROAD  369.360 x 184.680 um, 387 signal pins (west 194 on
                                      M4, east 130 on M6, south 38 on M5, north 25 on M7),
                                      VDD and VSS on M9 alone
cdeq_top.v                  OpenSTA   252,341 instances, 215,324 of them tap and fill
                                      cells, 41,379 nets, 387 ports
cdeq_top_{ss,tt,ff}.spef    OpenSTA   41,196 nets each, no driver with loads unannotated,
                                      256 drivers without loads
cdeq_top.func.sdc           OpenSTA   setup +9.4 / +156.1 / +202.9 ps and hold +30.7 /
                                      +18.5 / +12.3 ps at SS / TT / FF, 16,362 checks, no
                                      unconstrained endpoint
cdeq_top.shift.sdc          OpenSTA   setup +611.7 ps and hold +30.7 ps at SS, 16,362
                                      checks, no unconstrained endpoint
cdeq_top_{ss,tt,ff}.lib     OpenSTA   cell ``cdeq_top``, 389 pins (2 supply), 1,504 arcs in
                                      752 sets at each corner
cdeq_tile.gds               KLayout   top cell ``cdeq_tile``, box 75.114 x 85.860 um as in
                                      the LEF, 185 cells, 32 layers, no empty cell
cdeq_tile.lef               OpenROAD  75.114 x 85.860 um, 793 signal pins on the south
                                      edge (751 on M3, 42 on M5), VDD and VSS on M5
cdeq_tile.v                 OpenSTA   100,935 instances, 71,210 of them tap and fill
                                      cells, 35,070 nets, 793 ports
cdeq_tile_{ss,tt,ff}.spef   OpenSTA   35,069 nets each, no driver with loads unannotated,
                                      2 drivers without loads
cdeq_tile.func.sdc          OpenSTA   setup +29.6 / +113.4 / +153.5 ps and hold +26.4 /
                                      +16.9 / +9.1 ps at SS / TT / FF, 5,505 checks, no
                                      unconstrained endpoint
cdeq_tile.shift.sdc         OpenSTA   setup +6,545.2 ps and hold +26.4 ps at SS, 5,505
                                      checks, no unconstrained endpoint
cdeq_tile_{ss,tt,ff}.lib    OpenSTA   cell ``cdeq_tile``, 795 pins (2 supply), 3,172 arcs
                                      in 1,586 sets at each corner
==========================  ========  =====================================================

The summary also checks the reads against each other. Each GDS box equals
its LEF size, the signal pins of each Liberty model match its LEF and its
netlist's ports, and the ``cdeq_tile`` cell inside the top GDS holds the
same 290,678 shapes and 409,044 instances as the tile's own GDS.

The reserved M7 tracks
======================

The abstract keeps the top's own M7 wires as obstructions and leaves out
the bands that blocked them. The read lays the M7 tracks of the kit's track
file over the macro at the origin and takes a track wherever a minimum
wire on it would come within minimum spacing of an obstruction or pin. It
places the bands as the floorplan did, from the settings' pitch and share::

    figure top_m7_tracks 5771
    figure top_m7_free_of_obstruction 1974 (34.2%)
    figure top_m7_free_of_obstruction_and_pins 1974 (34.2%)
    figure top_m7_reserved_open 1921 of 1921 in 17 bands

All 1,921 reserved tracks (17 bands of 113) are open, and 53 more outside
the bands are free as well.

Parasitics and open drivers
===========================

The kit has one set of extraction rules, so the SS, TT and FF files of a
level are one extraction under three names. Their checksums are equal, and
only the cell libraries differ between the corner sessions. OpenSTA lists
drivers whose nets have no parasitics. None of them drives a load, so the
extractor wrote no net for them, and the read counts them apart. The
top of release 1.1 has 256 of them, which were not listed one by one. The
248 of the run on commit 71c3838 are given in the following table.

=================================================  ====  ===
Unannotated driver without a load                  Tile  Top
=================================================  ====  ===
full-adder ``CON`` and ``SN`` outputs              2     104
SRAM ``rdata_out[63:48]``, all eight banks         0     128
``grad_row`` and ``grad_valid`` of tiles 1 to 7    0     14
inverters ``rebuffer10316`` and ``rebuffer17028``  0     2
=================================================  ====  ===

The two inverters carry the timing repair's names and drive nothing.

Shift mode in OpenSTA
=====================

The shift constraints hold ``scan_en`` at 1, and OpenSTA then disables the
kit clock gate's CLK to GCLK arc, so no rising ``clk`` edge reaches a
register. Read as handed off, the tile has no timed register check, its
port budgets lose their reference register and the worst hold reads
-140.1 ps at a clock gate's enable. The shift read therefore holds SE of
every clock gate at 0 before the constraints, which passes the clock as in
the functional mode and leaves ``scan_en`` at 1 everywhere else. The table
gives the checks with and without that hold.

=====  ===========  =====================  =================
Level  Clock gates  Checks with SE held 0  With scan_en alone
=====  ===========  =====================  =================
tile   17           5,505                  0
top    90           16,362                 474
=====  ===========  =====================  =================

A chip team that times shift mode in OpenSTA will need the same step.

Estimates
=========

The SRAM has a typical Liberty view alone, which the top's sessions read at
every corner, and the constraints derate it by 10% each way. Every top
figure on a path through an SRAM is therefore an estimate at SS and FF.
The top's sessions also time the tiles through their own timing models,
which were written in the functional mode, so the top's shift figures at
the tile pins are estimates as well.

Run times
=========

=====================  ========  =======
Read                   Tool      Seconds
=====================  ========  =======
timing_tile_ss_func    sta       106
timing_tile_tt_func    sta       99
timing_tile_ff_func    sta       99
timing_tile_ss_shift   sta       123
timing_top_ss_func     sta       101
timing_top_tt_func     sta       97
timing_top_ff_func     sta       94
timing_top_ss_shift    sta       109
library_tile, _top     sta       1
gds_tile               klayout   10
gds_top                klayout   15
abstract               openroad  2
=====================  ========  =======

Every OpenSTA session warns 30 times about output-pin timing groups in the
kit's Liberty (1212) and 7 times about the tap and fill cells, which have
no timing view (198). The top's functional sessions warn that ``clk`` and
``cfg_clk`` share no common period (1010), and the shift sessions show the
SE hold above as 17 and 90 warnings (1521). No read gave an error.

The read-back fails as it should on a bad input. The case
``handoff_truncated_spef`` of ``tests/run_own_faults.sh`` cuts the tile's
SS parasitics after half their nets and reads that corner alone. It gave::

    timing_tile_ss_func: 17535 drivers with loads have no parasitics in cdeq_tile_ss.spef

in the fault run of release 1.1, as in that of release 1.0, where the
read-back ended with HANDOFF_READBACK FAIL in 75 s.

Not checked
===========

* The SRAM ships no layout, so ``fakeregfile_128x64`` stays an empty cell
  in the top GDS, with no shapes and no boundary. The GDS is fit for DRC
  and LVS only once the chip's merge supplies the memory layout under that
  cell name. Until then the twelve memories are holes.
* No DRC or LVS was run on the hand-off GDS. The read checks its structure
  alone, and the layer count is not compared with the kit's layer table.
* LEF pin shapes were not compared with the pin shapes in the GDS.
* The shift constraints were read at SS alone, and the Liberty models were
  counted, not compared with the flat timing of their level.
* Only the top's abstract was checked for the reserved M7 tracks. The tile
  obstructs M1 to M5 over its whole area and has nothing above M5.
