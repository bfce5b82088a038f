.. ==========================================================================
.. first_synthesis.rst : first synthesis and the tap-count decision
.. ==========================================================================

==========================================
Run record: first synthesis and tap count
==========================================

The tile and the top were synthesized at SS with the project's script, the
tile flat and the top with the tile as a black box. The tile was built at
each allowed tap count so that T could be set, as the plan asks, to bring
the tile nearest its planned 28,000 cells.

The tile's cell count at each tap count is given in the following table.

====  ======  ==========
T     Cells   Registers
====  ======  ==========
7     20,967  2,279
9     22,350  2,434
11    23,278  2,589
13    24,214  2,744
====  ======  ==========

T was set to 13. With the project's final settings (registers kept, a
30 ps margin on register paths) the tile has 25,330 cells at T = 13. The
count per unit is given in the following table.

==============  ======  ==========  ========  ======
Unit            Cells   Registers   um2       SLVT
==============  ======  ==========  ========  ======
CD FIR          9,181   1,065       1,295.2   15.0%
Butterfly       9,320   1,134       1,326.0   23.1%
Gradient        5,545   410         767.4     26.3%
Slicer          865     106         124.9     9.8%
Tile glue       419     29          27.8
Tile            25,330  2,744       3,541.3   20.3%
==============  ======  ==========  ========  ======

The top has 21,321 cells without the tiles, against a planned 14,000, as
the following table shows. The adapter alone is 12,644 cells, close to the
design review's estimate of 12,000 (DR-11).

==============  ======  ==========  ========
Unit            Cells   Registers   um2
==============  ======  ==========  ========
Adapter         12,644  2,676       1,850.6
Reorder         3,070   878         1,594.7
Corner turn     2,476   708         2,592.5
Config regs     1,863   963         379.9
Config rx       255     193         63.0
Stream control  85      24          12.5
Top glue        928     9           43.1
Top             21,321  5,451       6,536.4
==============  ======  ==========  ========

The unit areas of the corner turn and the reorder include their SRAMs.
The tile came out below the 35,000 to 40,000 cells that the design review
estimated (DR-10), because the multipliers map to fewer cells than
expected. The top is 52% over its plan, which leaves it within the size
check's 1.5 times the specification's 28,000-cell ceiling.
