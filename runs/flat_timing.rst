.. ==========================================================================
.. flat_timing.rst : the run and tap paths timed flat through both levels
.. ==========================================================================

=================================
Run record: flat timing, release
=================================

The top's views time a tile as a Liberty model, so the paths that cross
the tile boundary are also timed flat: the top's final netlist with the
eight tiles' final netlists beneath it, and the parasitics that the
sign-off command extracted for each level, read per instance
(``read_spef -path``). ``scripts/flat_timing.tcl`` times, with no timing
exception, three classes of path at SS and at FF, each corner in a session
of its own:

* ``run``, from the four ``run_column`` registers of the stream control
  through each tile's ``run`` pin to every flip-flop and clock-gate enable
  that it reaches in every tile;
* ``tap_data``, from the 400 broadcast registers through each tile's
  ``tap_data`` pins to its tap input registers;
* ``in_valid``, from the port to the five copies of the ``run`` register.

The check fails on an unconstrained or excepted endpoint, on a tile that
a class does not reach, on unequal endpoint counts between tiles and on any
miss. A planted false path from ``in_valid`` fails it
(``tests/run_own_faults.sh``).

Results
=======

The check ran within ``make own-checks`` of release 1.1 (commit bc2fb81),
on the final netlists and parasitics of both levels. The worst path of
each class is given in the following table, with the cells on its data
path (the launching register included) and the endpoints checked.

=========  ======  =====  =========  =========  ======  =========================================================
Class      Corner  Check  Endpoints  Slack, ps  Stages  Worst path
=========  ======  =====  =========  =========  ======  =========================================================
run        SS      setup  136        +164.7     6       ``run_column_1`` to ``u_tile_3`` CD FIR clock-gate enable
run        SS      hold   136        +233.0     4       ``run_column_3`` to ``u_tile_6`` butterfly clock-gate enable
run        FF      setup  136        +482.9     6       ``run_column_1`` to ``u_tile_3`` CD FIR clock-gate enable
run        FF      hold   136        +108.2     3       ``run_column_0`` to ``u_tile_0`` butterfly clock-gate enable
tap_data   SS      setup  3,200      +17.4      9       broadcast ``[1].g_field[7].value[4]`` to ``u_tile_0`` ``tap_q[274]``
tap_data   SS      hold   3,200      +147.3     6       broadcast ``[0].g_field[8].value[4]`` to ``u_tile_0`` ``tap_q[84]``
tap_data   FF      setup  3,200      +404.1     9       broadcast ``[1].g_field[5].value[7]`` to ``u_tile_6`` ``tap_q[257]``
tap_data   FF      hold   3,200      +56.3      6       broadcast ``[0].g_field[8].value[4]`` to ``u_tile_0`` ``tap_q[84]``
in_valid   SS      setup  5          +32.0      10      port to ``run_column_2``
in_valid   SS      hold   5          +95.8      7       port to ``run_column_1``
in_valid   FF      setup  5          +232.9     10      port to ``run_column_2``
in_valid   FF      hold   5          +48.4      6       port to ``run_west``
=========  ======  =====  =========  =========  ======  =========================================================

Every class met at both corners: FLAT_TIMING PASS at SS and at FF. Over
all paths of the flat design the worst setup slack is +14.3 ps at SS and
the worst hold slack +8.8 ps at FF.

In release 1.0 (commit 44723b1) the same classes met with +13.6 ps at SS
on the ``in_valid`` setup and +26.3 ps on ``tap_data``, and the worst of
all paths was +9.2 ps setup at SS and +7.3 ps hold at FF. Its stage counts
came from a second run of the check with the stage count of commit
13801db, since the release run's own count had included the launch clock
tree.

The worst ``tap_data`` path at SS of release 1.0 ran from the broadcast
register through four repeaters of the top (``rebuffer7005``, ``7003``,
``7004`` and ``11297``) into the tile's input buffer and three hold
buffers::

    524.8   u_adapter.g_broadcast[1].g_field[1].value[1]$_DFF_P_/CLK
    661.9   .../QN (SDFHx2_ASAP7_75t_R)
   1182.6   u_tile_6/input4305/Y (BUFx2_ASAP7_75t_R)
   1291.5   u_tile_6/u_butterfly.tap_q[211]$_DFF_P_/D
   1317.8   data required time
     26.3   slack (MET)

Notes
=====

The flat design of release 1.1 holds 1,059,821 instances, and 269 drivers
have no parasitics (release 1.0: 1,050,091 and 290). The read-back of
each level's parasitics (``handoff.rst``)
found every unannotated driver there to drive no load. Those of the
flat design were not listed one by one. The SRAM has a typical view alone, so paths through it are
estimates at SS and FF; none of the three classes passes through an SRAM.
