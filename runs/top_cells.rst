.. ==========================================================================
.. top_cells.rst : top cells by kind, stage and synthesis count
.. ==========================================================================

================================
Run record: top cells by kind
================================

The top ``cdeq_top`` of release 1.1 (the layout of commit f1bdefc) holds
252,341 instances in its final DEF. Of these, 36,997 are standard cells
that the sign-off run of release 1.1 counts as placed, 20 are the eight
tiles and twelve SRAMs, and 215,324 are fill, tap and edge cells. Synthesis
gave the top 20,563 standard cells. This record counts what each layout
stage added and removed, and traces the two synthesis counts that the
records give for the top.

1 Run
=====

The counts were made on the build of the layout of record, whose final
DEF (sha256 6f325993) is the one that the sign-off runs of release 1.1
judged, and whose synthesized netlist (sha256 c6937b36) is the one of
those runs. The command, from the project's root, was::

    python3 scripts/cell_kinds.py build/cdeq_top/synth.v \
        build/cdeq_top/{floorplan,place,chains,cts,grt,route,eco,close,final}.def

It reads the flat synthesized netlist and the DEF of each stage in the
order of the flow, and took 11 s. A cell of the netlist keeps its name
through the layout, so it is counted as synthesized as long as its name
stands. Every other instance is given a kind by its name and its master,
as the flow's scripts and the layout tool's repairs name them. The script
fails on an instance that fits no kind, on a file it cannot read, and on a
stage whose counts by kind do not add up to the DEF's component count.
Its fault case is ``tests/cases/cell_kinds/run_fault.sh``.

2 Cells by kind and stage
=========================

The net change of each kind at each stage is given in the following
table, with the count in the final DEF in the last column. The last two
rows count cells that kept their name and took another master, and are not
part of the totals.

================================  =======  =========  ======  ======  ======  ====  ========  ======  =====  =====  =======
Kind                                synth  floorplan   place  chains     cts   grt     route     eco  close  final   In DEF
================================  =======  =========  ======  ======  ======  ====  ========  ======  =====  =====  =======
Synthesized flip-flops             +5,454                                                                             5,454
Synthesized other cells           +15,109               -533            -676                                         13,900
Tiles and SRAMs                       +20                                                                                20
Scan input tie cells                          +5,454  -5,454                                                              0
Tie cells split by repair                               +895      -1                                                    894
Port buffers                                            +361                                                            361
Electrical-repair buffers                               +518     +19     -70  +341               +19    +13             840
Timing-repair buffers, inverters                      +5,424            +115                            +75           5,614
Timing-repair rebuilt logic                             +358          +1,125                                          1,483
Hold buffers                                                          +4,239                  +2,552     +2           6,793
Clock-tree buffers                                                    +1,649                                          1,649
Tile clock trunk, padding                                                 +9                      -1                      8
Scan input buffers                                                +4      -3                                              1
Tap and edge cells                            +6,841                                                                  6,841
Fill cells                                                                          +215,735  -6,899   -353         208,483
Total                             +20,583    +12,295  +1,569     +22  +6,388  +341  +215,735  -4,329   -263         252,341
Resized, same name                                     5,125           5,340   320             1,938    324
Swapped to scan twins                          5,454
================================  =======  =========  ======  ======  ======  ====  ========  ======  =====  =====  =======

The kinds are named in the flow as follows.

* The scan swap gives every scan input a tie cell of its own, named after
  its flip-flop, and the placement stage removes all 5,454 before global
  placement.
* The electrical repair of the placement stage splits the tie nets of the
  SRAMs' unused inputs into 894 tie cells near the pins, each named after
  its SRAM. One more, named after the synthesized buffer of
  ``scan_out[11]``, goes in the chains stage, which moves that buffer to
  the chain's last flip-flop.
* Port buffers are the input and output buffers that the placement stage
  puts at the ports.
* Electrical-repair buffers (``load_slew``) come from every stage that
  repairs slew, load and fanout, including global routing.
* Timing repair inserts buffers and inverters (``rebuffer``), and rewrites
  cones of logic into new cells (``remap``). The synthesized cells that
  the layout removed, 1,209 in all, are the inverters and the cones that
  it replaced: 499 inverters and 710 logic cells, 315 of them AO32.
* Hold buffers come from the clock-tree stage, the eco round and the
  repair rounds of the close stage.
* The clock-tree builder adds 1,649 buffers (``clkbuf``). The flow's own
  tile trunk holds eight more, and its one padding buffer from the
  clock-tree stage is taken out again in the eco round.
* Each of the four scan inputs of the top's chains gets a buffer. The
  repairs of the clock-tree stage removed three of them.

The cells removed at each stage are given in the following table.

================================  =========  =====  ======  ===  ===  =====  ======  =====  =====  ======
Removed                           floorplan  place  chains  cts  grt  route     eco  close  final     All
================================  =========  =====  ======  ===  ===  =====  ======  =====  =====  ======
Synthesized other cells                        533          676                                     1,209
Scan input tie cells                         5,454                                                  5,454
Tie cells split by repair                                1                                              1
Electrical-repair buffers                                    76                                        76
Timing-repair buffers, inverters                            937                                       937
Timing-repair rebuilt logic                                  66                                        66
Tile clock trunk, padding                                                         1                     1
Scan input buffers                                            3                                         3
Fill cells                                                                   12,850    804         13,654
================================  =========  =====  ======  ===  ===  =====  ======  =====  =====  ======

The layout added 17,643 standard cells to the 19,354 synthesized cells
that remain. Hold buffers (6,793) and timing repair (7,097 buffers,
inverters and rewritten cells) make up four fifths of them. Where a stage
log counts cells that its stage keeps, the count agrees with the table:
6,841 tap and edge cells and
5,454 scan ties at the floorplan, 361 port buffers, 1,649 clock-tree
buffers, 4,239 hold buffers in the clock-tree stage and 2,552 in the eco
round, 341 buffers of the repair on global routes, and 215,735 fill cells
after detailed routing.

3 Synthesized cells by unit
===========================

The synthesized standard cells of each unit are given in the following
table, with those removed by the layout and those whose master changed
(a scan flip-flop of the same drive counts as unchanged). The SRAMs and
tiles are left out.

=============  ===========  ==========  =======  =======  ======
Unit           Synthesized  Flip-flops  Removed  Resized    Kept
=============  ===========  ==========  =======  =======  ======
(top level)            923           7      239      426     684
u_adapter           11,841       2,679      703    4,440  11,138
u_cfg_regs           1,905         962       69      235   1,836
u_cfg_rx               254         194        0       10     254
u_corner_turn        2,479         708       54      414   2,425
u_reorder            3,070         878      143      233   2,927
u_reset_sync             3           2        0        1       3
u_stream_ctrl           88          24        1        9      87
Total               20,563       5,454    1,209    5,768  19,354
=============  ===========  ==========  =======  =======  ======

4 Placed cells
==============

The sign-off command's placed count leaves out fill, tap and edge cells
and the macros: the last line of the script's output reads
``standard cells placed, without fill, tap and edge cells: 36,997``, the
figure of the sign-off run of release 1.1. The 38,846 cells of runs 2 and
3 in the run record of the top sign-off were counted the same way on the
closed layout of commit 559fbaf, so they too are without fill and taps,
which add 215,324 instances on the layout of record. The sign-off report
left in the build folder of the layout of record is that of release 1.0,
on its own layout (41,769 placed cells).

5 Synthesis counts of the top
=============================

The records give the top two synthesis counts. The first synthesis and
the RTL freeze give 21,321 cells, and the sign-off runs give 20,563. They differ in what they count and in the RTL they were made from.

What is counted
---------------

The 21,321 cells are the sum of the unit table in the run record of the
first synthesis, which is the synthesis script's table by unit without
the tiles. That table counts each SRAM as a cell of its unit, as its area
of 6,536.4 um2 shows: the freeze record's 3,234 um2 without SRAMs is that
area less twelve SRAMs of 275.19 um2. The sign-off command counts the
standard cells of the synthesized netlist alone, without the tiles and the
SRAMs, and leaves buffers and tie cells out of its size limit only. On the
build of record the synthesis script's table gives::

    (hardened blocks)        8          0        0.0      0.0
    total               20583       5454     6451.8     10.0

and the size check of the sign-off run of release 1.1 gives ``20557 cells (at most 42000),
buffers and ties aside`` with the figure ``synth_cells`` at 20,563. So
20,583 cells less 8 tiles and 12 SRAMs are 20,563, and on the count of
the first synthesis the frozen RTL has 20,575 cells. The specification's
outline table gives both figures in one row, where 20,563 leaves the SRAMs
out and 21,321 holds them.

Which RTL
---------

On the same count, 746 cells remain between 21,321 and 20,575, and three
registers. Commit 3ded95e, at which the RTL was frozen, rewrote
the adapter so that a restart loads the initial taps one step ahead of
the first update. That took the restart multiplexer and the add gating off
the inputs of every accumulator's adder, and the held copies of the
settings that it added, less the update flags it dropped, are three
registers more. The same commit gave the receiver's clear confirmation a
third register and dropped the reset request register of the
configuration registers. The synthesis script and the tool version have
not changed since before that commit.

The top was synthesized once more from commit af585ae, the parent of
3ded95e, with the synthesis command of that commit's ``make top-synth``,
``THREADS=2`` on two cores (35 s). Its table by unit gives::

    u_adapter           12659       2676     1851.7      7.7
    u_cfg_regs           1875        963      381.0      0.1
    u_cfg_rx              250        193       62.8      0.0
    total               21344       5451     6539.1      4.7

The three netlists are compared unit by unit in the following table, as
cells and registers, with the SRAMs in their units and the reset
synchronizer in the top glue, as the first synthesis counted them.

==============  =================  =================  =================
Unit            First synthesis    af585ae, again     Frozen RTL
==============  =================  =================  =================
Adapter         12,644 / 2,676     12,659 / 2,676     11,841 / 2,679
Reorder         3,070 / 878        3,065 / 878        3,074 / 878
Corner turn     2,476 / 708        2,477 / 708        2,487 / 708
Config regs     1,863 / 963        1,875 / 963        1,905 / 962
Config rx       255 / 193          250 / 193          254 / 194
Stream control  85 / 24            87 / 24            88 / 24
Top glue        928 / 9            923 / 9            926 / 9
Top             21,321 / 5,451     21,336 / 5,451     20,575 / 5,454
Area, um2       6,536.4            6,539.1            6,451.8
Without SRAMs   21,309, 3,234.1    21,324, 3,236.8    20,563, 3,149.6
==============  =================  =================  =================

The registers of the first synthesis match the RTL before 3ded95e unit by
unit and do not match the frozen RTL, and the cell counts agree within 15
of 21,321. The first synthesis of the top was therefore made on the RTL
before the freeze, and the freeze record took its figure over. The frozen
RTL has 20,563 standard cells. Of the 746 cells between the two counts,
the adapter lost 803, and the other units, across whose borders synthesis
optimises, gained 57.

6 Layout of release 1.2
=======================

The layout of release 1.2 (commit bc5ccb5, the chains ending on registers
that reset sets and the spine held to 35%) was counted by the same
command. Timing repair there also inserts clock inverters
(``CKINVDCx16``), which the script now counts as its inverters. The
totals are given in the following table beside those of release 1.1.

==================================  ===========  ===========
Kind                                Release 1.1  Release 1.2
==================================  ===========  ===========
Synthesized cells kept              19,354       19,345
Hold buffers                        6,793        8,236
Timing-repair buffers, inverters    5,614        5,702
Timing-repair rebuilt logic         1,483        1,418
Clock-tree buffers                  1,649        1,570
Electrical-repair buffers           840          908
Tie cells split by repair           894          894
Port buffers                        361          361
Tile clock trunk, padding           8            9
Scan input buffers                  1            1
Placed, without fill and taps       36,997       38,444
==================================  ===========  ===========

7 What was not checked
======================

The 15 cells between the first synthesis and its repetition were not
traced. The build synthesizes with 8 threads and this run used 2, and
the commit that the first synthesis ran on is not recorded. The counts by stage are
net counts by name, so a cell that a stage both added and removed does
not appear, and a name that a stage removed and gave to a new cell would
count as kept. No name other than a fill cell's comes back in a later
stage. The tile's cells were not counted.
