.. ==========================================================================
.. specification.rst : Fortepiano-CDEQ specification and floorplan
.. ==========================================================================

=====================================
Fortepiano-CDEQ block specification
=====================================

1 Design
========

Fortepiano-CDEQ is the chromatic-dispersion compensator and 2x2 adaptive
equalizer of a short-reach coherent receiver, for a 32 GBd dual-polarization
16QAM channel. It is an ASAP7 hard macro clocked at 1.125 GHz with two
levels. The tile ``cdeq_tile`` is hardened once and placed eight times
(``u_tile_0`` to ``u_tile_7``). The top ``cdeq_top`` holds the tiles, twelve
``fakeregfile_128x64`` SRAMs, the stream control, the adaptation sum and the
configuration port.

Samples enter on a 192-bit valid/ready port, eight dual-polarization samples
per beat at two samples per symbol. The top corner-turns each segment of
1,024 new samples into eight overlapping regions, one per tile. Each tile
filters one dual-polarization sample per step with a T-tap complex
dispersion FIR, a 5-tap 2x2 butterfly that decimates to symbol rate, a 16QAM
slicer and a gradient unit. The top sums the eight gradients, updates one
tap set and broadcasts it to every tile. Soft symbols leave in order on a
128-bit valid/ready port. Configuration arrives as packets on a 32-bit
stream in its own clock domain.

The output is bit-exact against the reference model (``model/cdeq_model.py``)
for every stream, every pattern of gaps on ``in_valid`` and every pattern of
back-pressure on ``out_ready``.

2 Data flow and rates
=====================

2.1 Segments and periods
------------------------

The stream is cut into segments of 1,024 new samples. Sample ``i`` of
segment ``k`` is stream sample ``1024k + i``. Tile ``t`` of segment ``k``
filters the window of stream samples ``1024k + 128t - o`` to
``1024k + 128t + 127``, where the overlap ``o = T + 3`` covers the ``T - 1``
samples of dispersion-filter history and the 4 samples of butterfly history.
Stream samples before the first sample after reset are zero.

A step is a clock cycle in which the global enable ``run`` is high. The tiles
run in lockstep and take one sample each per step. A period is ``128 + o``
steps. Its first ``o`` steps are overlap steps, in which no beat is taken,
and its last 128 steps are load steps, each of which takes one input beat.
``in_ready`` is a register, so it rises in the last overlap step and falls
with the last beat of the segment.
Period ``P`` loads segment ``P`` into the corner turn while the tiles process
segment ``P - 1``. Period 0 processes no valid segment. In step ``j`` of a
period (0 to 127 + o) every tile takes window sample ``j``.

The rates at T = 13 are given in the following table.

=================================  =======================
Quantity                           Value
=================================  =======================
Overlap o                          16 samples
Steps per period                   144
Input beats per period             128 (8 samples each)
Sustained input acceptance         128 of 144 cycles
Symbols per segment                512 (both polarizations)
Output beats per segment           128 (4 symbols each)
Sustained throughput               7.11 samples per cycle
=================================  =======================

2.2 Dispersion tap count
------------------------

The tap count T is odd and lies between 7 and 13. It is the package constant
``CD_TAPS`` and was set to 13 from the first synthesis (section 8), which
brings the tile nearest its planned 28,000 cells. Every figure in this
document that depends on it is given at T = 13.

3 Arithmetic
============

All values are two's complement integers. Two operations are used at every
requantization.

* ``rnd(a, s)`` rounds half up: ``floor((a + 2^(s-1)) / 2^s)`` for ``s > 0``,
  and ``a`` for ``s = 0``.
* ``satN(a)`` clamps ``a`` to ``[-2^(N-1), 2^(N-1) - 1]``.

Complex products are formed exactly, ``(a + jb)(c + jd) = (ac - bd) +
j(ad + bc)``, and every sum is exact before its requantization.

3.1 Formats
-----------

The formats of every unit are listed in the following table. A value with
F fractional bits stands for the integer divided by 2^F.

=====================  =======  ==========  =====================================
Quantity               Bits     Fraction    Note
=====================  =======  ==========  =====================================
Input sample x         6 + 6    0           I and Q per polarization
CD coefficient c       8 + 8    7           ``c = 128`` cannot be written
CD output v            8 + 8    2           four times the input scale
Butterfly tap h        10 + 10  8           1.0 is 256
Soft symbol y          8 + 8    2           same scale as v
Decision d             2 + 2    0           four levels, -48, -16, 16, 48
Error e                8 + 8    2           per component
Gradient term g        10 + 10              per tap and tile
Gradient sum S         13 + 13              sum of eight tiles
Accumulator a          16 + 16  14          tap with 6 more fraction bits
CMA radius R           16       unsigned    3379 by default
=====================  =======  ==========  =====================================

3.2 Dispersion FIR
------------------

For each polarization ``p`` the CD FIR computes

``v[j] = sat8(rnd(sum over k = 0 .. T-1 of c'[k] x[j-k], 5))``

separately for I and Q, with symmetric taps ``c'[k] = c[min(k, T-1-k)]``.
Coefficient ``c[m]`` for ``m < (T-1)/2`` serves pair ``m`` (taps ``m`` and
``T-1-m``) and ``c[(T-1)/2]`` is the centre tap. Pairs are folded: the
pre-adder forms ``x[j-m] + x[j-T+1+m]`` (7 bits) ahead of one complex
multiplier per pair. The same coefficients serve both polarizations.

When bit ``m`` of the mask is set, pair ``m`` contributes zero and its
pre-adder register holds its value (its clock is gated), so its multiplier
inputs stay still. Bit 0 masks the outermost pair.

3.3 Butterfly
-------------

The butterfly forms, for the window of the 5 most recent CD outputs,

``y_r[j] = sat8(rnd(sum over k = 0 .. 4 of h_rX[k] v_X[j-k] + h_rY[k] v_Y[j-k], 8))``

for row ``r``. Row X is computed on even window steps ``j`` and row Y on odd
steps, so each output step yields one polarization of one symbol, and the
butterfly decimates by 2. Symbol ``m`` of a tile (0 to 63) is
``(y_X[o + 2m], y_Y[o + 2m + 1])``. An output is valid when its window lies
wholly in the tile's new samples, that is for ``j >= o`` of a valid segment.

3.4 Slicer and error
--------------------

The decision is made per component: 48 for ``y >= 32``, 16 for
``0 <= y < 32``, -16 for ``-32 <= y < 0`` and -48 for ``y < -32``.

The error is computed per component from the output ``y`` of the current row.

* Decision-directed mode: ``e = sat8(d - y)``.
* CMA mode: ``m = yI^2 + yQ^2`` (unsigned), ``r = R - m`` (17 bits signed),
  ``e = sat8(rnd(y r, 12))`` for each of ``yI`` and ``yQ``.

Both modes give an error that the same update of section 3.5 adds to the
taps, so the decision-directed error is ``d - y`` and not ``y - d``.

3.5 Gradient and tap update
---------------------------

For each tap ``k`` and input polarization ``p`` of the current row the tile
forms ``g = e conj(w)`` with ``w = v_p[j-k]`` from the same window that gave
``y``:

* ``gI = sat10(rnd(eI wI + eQ wQ, 6))``
* ``gQ = sat10(rnd(eQ wI - eI wQ, 6))``

The top adds the eight tiles' terms (``S``, 13 bits, exact) and updates the
accumulators of the row:

``a = sat16(a + rnd(S, mu))``

The broadcast tap is ``h = sat10(rnd(a, 6))``. Only valid gradients update
the accumulators, and no update takes place while adaptation is disabled.

3.6 Loop latency
----------------

Window step ``n`` counts steps at the butterfly multiplier inputs. The taps
``H(n)`` in use at step ``n`` include the update by the gradient of every
output ``n' <= n - 14``, and of no later output. The loop from the error
register to the tap input register takes 9 steps, as the following table
shows (step 0 is 6 steps after the multiplier inputs of the same output).

====  =====  =================================================
Step  Level  Register
====  =====  =================================================
0     tile   error
1     tile   gradient products
2     tile   gradient port register (``grad_data``)
3     top    pair sums, at each tile column
4     top    four-tile sums
5     top    eight-tile sum
6     top    accumulators
7     top    broadcast register (``tap_data``)
8     tile   tap input register, at the multiplier inputs
====  =====  =================================================

Inside the tile the butterfly takes 3 steps from its multiplier inputs to the
soft-symbol register, and the slicer 3 more to the error register.

The broadcast register holds only the row that the tiles use in the step
after the tap input register takes it, so ``tap_data`` carries 200 bits.
It loads in every step, from the accumulators of that row, rounded and
saturated. The row phase is a register at the top, fed by copies of the
tiles' first-sample and row flags that take the same ``smp_first``, reset
and ``run``, so it matches the tiles' row after any reset, over withheld
steps and across period boundaries.

3.7 Adaptation control
----------------------

Adaptation starts from the initial taps in CMA mode after reset. Each valid
segment has an index counted from 0 after reset or after a restart. A
segment whose index is at least ``DD_SEGMENTS`` is processed in
decision-directed mode, and the others in CMA mode. The switch therefore
falls on the same segment whatever the gaps in the stream.

A restart (bit ``RESTART`` of ``ADAPT_CTRL``) sets the index of the segment
to which it applies to 0. In the update by that segment's first valid
gradient, the accumulators of both rows are replaced by the initial taps
(``a = 64 h0``) before the gradient is added. ``MU`` and ``ADAPT_EN`` apply
from the first valid gradient of the segment to which they apply. The
initial taps are loaded with ``ADAPT_EN`` at 0 too, and then held.

The top loads the initial taps of row X in the step before that first
gradient is added, and those of row Y one step later, in which row Y takes
no update. Until then the broadcast register still sends the old row Y,
which the tiles use in the step between (design review DR-21).

4 Stream control and memories
=============================

4.1 Global enable
-----------------

``run`` is a register at the top, computed from ``in_valid``, ``in_ready`` and
the stream state. A load step happens in the cycle after an input beat is
accepted. An overlap step happens whenever one is due. A step of either kind
is withheld while the reorder buffer has no room for the outputs it would
write. ``run`` reaches every register and clock-gate enable of every tile,
the corner turn, the reorder write side and the adapter in the next cycle.
Copies of the register stand near each tile column and are kept by
synthesis. ``run`` resets to 1 and stays high during reset, so every gated
register sees its synchronous reset.

While ``run`` is low every value is held, SRAM read data included, so a gap
in ``in_valid`` or a stall on ``out_ready`` changes nothing but time.

4.2 Corner turn
---------------

Eight SRAM banks hold two consecutive dual-polarization samples (48 bits)
per word, and two segments per bank. Pair ``m`` (0 to 63) of region ``r``
of segment ``k`` lies in bank ``(m + r) mod 8`` at address
``64 (k mod 2) + 8r + floor(m / 8)``. Each beat writes 4 pairs into 4 banks,
and in every two steps the eight tiles read one pair each from eight
different banks. Overlap steps read the tail (pairs ``64 - o/2`` to 63) of
the previous region, which for tile 0 is region 7 of the previous segment.
Until a half of the banks has been written after reset, reads from it return
zero. This gives the zero history of section 2.1.

4.3 Reorder
-----------

Four SRAM banks hold two soft symbols (64 bits) per word and two segments
per bank. Word ``g = 32t + w`` of a segment holds symbols ``2g`` and
``2g + 1`` and lies in bank ``(w + t) mod 4`` at address
``64 (k mod 2) + 8t + floor(w / 4)``. Tiles 0 to 3 write their word in the
first step after it is complete and tiles 4 to 7 in the next, so no bank
takes two writes in one step. An output beat reads words ``2q`` and
``2q + 1`` from two banks. The read side runs on the output handshake, with
a skid register so that ``out_ready`` never reaches an SRAM in one cycle.

4.4 Memory model
----------------

The kit ships no usable model of ``fakeregfile_128x64``, so the project has
its own. The design relies only on what the kit's single typical view
states: write on the rising ``wclk`` edge when ``wen_in`` is high, read data
from the rising ``rclk`` edge when ``ren_in`` is high, and read data held
only while ``rclk`` does not toggle. Unused mask inputs are tied to write
every bit. Every figure that rests on the typical view is an estimate.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks are listed in the following table.

===========  =========  ===================================================
Clock        Period     Domain
===========  =========  ===================================================
``clk``      0.888 ns   datapath, SRAMs, adapter, configuration registers
``cfg_clk``  2.0 ns     configuration receiver and FIFO write side
===========  =========  ===================================================

The clocks are asynchronous to each other. The only crossings are the
configuration FIFO, whose Gray-coded pointers pass through ``cdeq_sync``,
and the reset handshake.

5.2 Resets
----------

``rst_n`` and ``cfg_rst_n`` are asynchronous inputs, each synchronized in two
flip-flops of its own domain. A reset takes effect at the second rising edge
of its clock after the input falls and ends at the second rising edge after
it rises. Every other flip-flop resets synchronously, because the kit's scan
flip-flops have no asynchronous reset.

A core reset alone returns the datapath and the configuration registers to
their defaults, and a configuration reset alone leaves the configuration
registers as they are. The configuration FIFO is cleared on both sides by
a handshake between the domains, and neither pointer is reset by one side
alone. ``cfg_ready`` is low while the configuration side is in reset, falls
within 5 ``cfg_clk`` cycles of a core reset taking effect, and stays low
until the handshake has finished.
``rst_n`` must stay low for at least 6 ``cfg_clk`` cycles (12 ns), so that
``cfg_ready`` has fallen before the core reset ends and no word accepted
after it is cleared. The derivation, and the packets that each reset drops,
are given in *Fortepiano-CDEQ interface*, section 3.

5.3 Modes
---------

In mode ``func`` ``clk`` runs at 0.888 ns and ``cfg_clk`` at 2.0 ns with
``scan_en`` low. In mode ``shift`` both clocks run at 10 ns with ``scan_en``
high. Scan uses SDFH flip-flops, whose chains invert. Clock gates are ICG
cells with SE tied to ``scan_en``.

5.4 FIFO clear handshake
------------------------

Each side holds one level that crosses to the other through ``cdeq_sync``:
``rx_clear`` from the configuration side and ``core_clear`` from the core
side. The configuration side runs the states of the following table, and a
configuration reset forces HOLD from any state.

=========  ==========  ==========================================  ===================================================
State      rx_clear    cfg_ready                                   Next state
=========  ==========  ==========================================  ===================================================
RUN        0           its register, low in reset or when          HOLD on a configuration reset or when
                       ``core_clear`` is seen                      ``core_clear`` is seen
HOLD       1           0                                           RELEASE after 3 cycles in a row with ``core_clear``
                                                                   seen and no reset; the write pointer is cleared
                                                                   from the second of them
RELEASE    0           0                                           RUN when ``core_clear`` is seen low
=========  ==========  ==========================================  ===================================================

The core side runs the states of the following table.

=========  ============  ===============================================  ==========================================
State      core_clear    Reader                                           Next state
=========  ============  ===============================================  ==========================================
RUN        0             runs, unless ``rx_clear`` is seen or the core    CLEAR when ``rx_clear`` is seen, or when
                         is in reset                                      the core is in reset and ``core_clear``
                                                                          has been low for 3 cycles, or when the
                                                                          core reset has lasted 3 cycles
CLEAR      1             stopped, the packet in progress dropped, the     RUN once cleared, with ``rx_clear`` seen
                         read pointer cleared while ``rx_clear`` is seen  low and the core out of reset
=========  ============  ===============================================  ==========================================

The handshake relies on each level of ``rx_clear`` lasting longer than a
``clk`` period and on ``core_clear`` staying low for 3 ``clk`` cycles, longer
than a ``cfg_clk`` period. Both hold at the specified periods.

6 Floorplan
===========

The top is a 2:1 rectangle. The tiles stand in two rows of four, the north
row in R0 and the south row mirrored (MX), so that every tile's pins face a
horizontal spine channel at mid-height. Tile ``t`` stands in column
``floor(t / 2)`` from the west, in the north row when t is even. The data
flow runs west to east along the spine.

===============  =============================================================
Region           Content
===============  =============================================================
West             Two columns of four corner-turn SRAMs, pins facing a logic
                 channel between them, with the input registers and rotation.
                 The configuration port on the south edge below them. From
                 release 1.3 the configuration receiver stands at the foot of
                 the central channel, below the configuration registers.
Spine            Stream control, the pair sums over the gradient pins of each
                 tile column, the four-tile sums over columns 1 and 2, the
                 tile configuration registers beside the central channel.
                 At most 12 um high.
Tile columns     Four columns. The central channel, at most 12 um wide, holds
                 the clock trunk, the eight-tile sum, the accumulators, the
                 broadcast register and the configuration registers behind
                 the FIFO; the outer channels keep only the tiles' halos.
East             One column of four reorder SRAMs, pins facing west, with the
                 reorder and output registers between it and the tiles.
===============  =============================================================

The tile routes M2 to M5 with supply straps on M5. The top routes signals up
to M7 and reserves at least a third of the M7 tracks for chip routes, in
vertical bands at a pitch of 21.6 um, one in each whole pitch of the
width and each over one pair of the top's M5 supply straps; no shape of the top, signal or supply, lies on M7 in a band. M8 and M9 form the supply mesh.

The static IR-drop budget of 2.5% is shared as 0.5% in the tile and 2.0% at
the top. Every target holds at SS (0.63 V, 100 C), so power and the static
drop are computed at SS on both levels, with the power of the workload run
at that corner, and the drop is given as a share of that corner's supply.
Each hardened tile draws the power of its own run at SS. The kit's SRAM
has a typical view only, so each SRAM draws that view's power in the run,
where the plan counted 2.0 mW.

The outline derivation from the first synthesis is given in section 8.

6.1 Clock structure and scan chains
-----------------------------------

The tile's clock tree is built to a fixed insertion delay of 280 ps at SS
(within 20 ps), measured as the mean arrival at its flip-flops, so that the
top can balance its own registers and SRAM clock pins to it. The routed
tile of release 1.3 measures 266 ps at SS and 145 ps at FF, with 12 ps of
spread.

The top's clock enters at the south edge in the central channel, runs north
to the middle of the spine and branches along it to each tile's clock pin,
which sits at the middle of the tile's spine edge. The top's registers and
SRAM clock pins are balanced to the tile's insertion delay, so that skew
across both levels stays within 100 ps.

Each tile has four scan chains of 636 flip-flops,
stitched by location. Chain i takes the i-th horizontal band of the tile
from the south and runs west to east in columns 4 um wide. The top's own
chains never mix clocks, and none ends on the first stage of a
synchronizer. They take the top's flip-flops in bands 20 um wide from west
to east, ordered by clock gate within a band, so that the two ends of a
shift path share most of their clock path (run record "hold buffers and
timing repair of the top"). Every chain of both levels ends on a register
that reset sets, so that no scan output is unknown after a reset: where a
chain's band ends on another register, the nearest register with a reset in
the chain moves to its end.

6.2 Supply grid
---------------

The static-drop analysis draws a macro's current from the middle of each of
its supply pin shapes: a tile's from the middle of each of its M5 straps,
an SRAM's from the middle of its M4 bars. The top's grid therefore feeds
those points directly.

======================  ====================================================
Part                    Grid
======================  ====================================================
M8 mesh                 Pairs of 1.6 um straps at a quarter of the distance
                        between the two tile rows' centre lines (24.435 um),
                        one pair at the middle of the spine, so that a pair
                        lies on every tile's centre line, one in each tile's
                        bus band 18.5 um from the spine edge, and one 18.5 um
                        from its outer edge. Via stacks onto every tile strap
                        that no reserved band covers; in the bus bands they
                        keep only their middle cuts, 0.3 um.
M9 mesh                 1.6 um straps at a pitch of 10.8 um, the supply pins.
Tile centre line        A pair of 0.544 um M6 straps along each tile row,
                        VDD just below the centre line and VSS just above,
                        with a via array onto every tile strap of its net,
                        those under the bands included. The pair is joined
                        across the channels and carried on to the SRAM
                        columns, and feeds the top's own straps there.
Centre-line M7          Straps 6 um long halfway between the tiles' strap
                        pairs, outside the bands, joining the M6 pair to the
                        M8 pair on the centre line.
SRAMs                   Each SRAM stands with its middle on a row of M8
                        pairs, with M5 straps at a 1.08 um pitch over it and
                        a stack onto each at the pair. The top's grid stops
                        0.27 um above and below an SRAM, within the rows'
                        halo of 0.54 um, so that its straps reach the last
                        rail of each row beside it.
Straps under the bands  At each M8 strap of its net, a top strap outside
                        the tiles that a reserved band covers, in the spine
                        too, takes a via array onto a short M6 strap that
                        runs out of the band, and vias from M6 to M8 there.
Spine                   One M8 pair. Its stacks keep only their middle cuts,
                        which leaves the spine's buses their M6 tracks, and
                        each M5 strap, those under the reserved bands
                        included, joins every rail of its net that it
                        crosses.
Channels and ends       The top's M5 straps outside the tiles and the SRAMs
                        are 0.312 um wide, each widened away from its
                        partner of the other net.
======================  ====================================================

7 Budgets
=========

The budgets of the paths that cross the tile boundary are set at SS, 100 C,
with 5% OCV and 25 ps setup uncertainty. The tile's port budgets follow from
them and count from the mean clock arrival at the tile's port registers, as
the following table shows.

=================================  ===========================================  ============
Path                               Top share                                    Tile budget
=================================  ===========================================  ============
``run`` copy to clock-gate enable  95 ps clock to output, 150 ps of wire and     input 350 ps
                                   buffers to the tile pin, 100 ps margin
Broadcast register to tap input    95 ps, 330 ps of wire and buffers to the     input 600 ps
register                           farthest tile, 175 ps margin
Window sample, coefficients and    95 ps from a register in the same column,    input 300 ps
controls to their input registers  wire to the pin
Gradient port register to pair     200 ps 11-bit add, 40 ps wire, 40 ps setup,  output 350 ps
sum                                25 ps uncertainty, 45 ps margin
Soft output to the reorder word    wire, 40 ps setup, 25 ps uncertainty         output 300 ps
=================================  ===========================================  ============

The tile's own share of each path is then short: its tap input register and
the gate enables of ``run`` sit close to the pins. Flat timing through both
levels, at SS and FF, holds the real paths to setup and hold with no
exception.

8 Outline derivation
====================

The outline is derived from the synthesized netlist by the rules of the
plan: tile utilization is tile cell area over tile core area, and top
utilization is top cell area plus 12 x 280.9 um2 of SRAM over the core area
that the tile footprints leave free. The outline of the first full pass,
on which releases 1.0 to 1.2 were built, is given in the following table
for the netlist synthesized from their frozen RTL; release 1.3's outline
follows at the end of this section.

===================================  ======================================
Quantity                             Value
===================================  ======================================
Tile cells, area                     25,330 cells, 3,541 um2
Tile core                            310 rows of 1,351 sites,
                                     72.95 x 83.70 um (6,106 um2), 58.0%
Tile die                             75.11 x 85.86 um
Spine height                         11.88 um (44 rows)
Channels between tile columns        8.64 um (160 sites), rows 0.27 um
                                     from the tiles
West end                             26.46 um (two SRAM columns and their
                                     logic channel)
East end                             14.36 um (reorder logic and one SRAM
                                     column)
Core margin                          1.08 um west and east, 0.27 um
                                     south, 0.81 um north
Top height H                         184.68 um
Top width W = 2H                     369.36 um
Die area                             68,214 um2 (goal: at most 65,000)
Top cells, area                      20,563 cells, 3,149.6 um2 without
                                     SRAMs (21,321 cells and 3,234 um2 at
                                     the first synthesis)
Core left free by the tiles          15,824 um2
Top utilization                      41.2% (goal: 53%)
===================================  ======================================

With the spine and the two ends as built, a width of twice the height
gives w - h = -4.27 - 0.75 c (um) for the tile's die width w, its height h
and the channel width c, so the channels, not the top's size, set the die.
The revision of the plan therefore takes the largest even row count whose
2:1 die stays within 65,000 um2, and the tile width at which channels of
46 sites fill twice the height:

===================================  ======================================
Quantity                             Revised value
===================================  ======================================
Tile core                            300 rows of 1,386 sites,
                                     74.84 x 81.00 um (6,062 um2), 58.4%
Tile die                             77.004 x 83.16 um
Channels between tile columns        2.484 um (46 sites): 1.94 um of sites
East end                             14.47 um
Top height H, width W                179.28 um, 358.56 um
Die area                             64,283 um2
Top utilization                      53.1%
===================================  ======================================

The revised outline was laid out, and the tile signed off on it, but the
top did not route: the spine, its bus bands and channels of 2.48 um did not
carry the buses that cross the tile columns once the logic that stood in
the wide channels took the spine's lower layers and the west end's rows.
The outline of the goal's size can also be had with the signed-off tile
and a thinner spine:

===================================  ======================================
Quantity                             Value on the signed-off tile
===================================  ======================================
Spine height                         7.29 um (27 rows)
Channels between tile columns        5.562 um (103 sites)
East end                             14.418 um
Top height H, width W                180.09 um, 360.18 um
Die area                             64,864 um2
Top utilization                      52.2%
===================================  ======================================

That outline did not route either: the spine of 7.29 um carries the
``tap_data`` broadcast and the gradient buses into the channels in 60% of
the height they had, and detailed routing stalled near 3,000 markers in
the spine over the second tile column. The runs of both outlines are
recorded in the run record "top outline". Up to release 1.2 the block was
built on the outline of the first table, with the die area and the top's
utilization open.

Release 1.3 sends one tap row per step (section 8.1) and takes the top to
the goal's outline, with the tile width taken from the width that a 2:1 top
of a 44-row spine leaves, and the three channels' sites given mostly to the
central one:

===================================  ======================================
Quantity                             Release 1.4
===================================  ======================================
Tile cells, area                     24,649 cells, 3,440 um2
Tile core                            298 rows of 1,366 sites,
                                     73.76 x 80.46 um (5,935 um2), 58.0%
Tile die                             75.924 x 82.62 um
Spine height                         11.88 um (44 rows)
Channels between tile columns        0.54, 11.77 and 0.54 um between the
                                     tiles (10, 220 and 10 sites, with the
                                     tiles on a 0.432 um grid)
West end, east end                   26.46 um, 11.12 um
Top height H, width W                178.20 um, 356.40 um
Die area                             63,510 um2
Top cells, area                      19,949 cells, 3,069.5 um2 without
                                     SRAMs
Core left free by the tiles          12,560 um2
Top utilization                      51.3%
===================================  ======================================

A spine of more rows takes the 2:1 die over 65,000 um2 and the top's
utilization under 50%. Its layouts are recorded in the run record "the top
on the goal's outline".

8.1 Bus plan of the spine
-------------------------

The buses that cross a tile column are counted at every cut of the spine
where a bus starts, ends or drops to a pin, against the horizontal tracks
there: M2, M4 and M6 in the spine and M6 in a band 20 um deep over each
tile row, less the supply straps. The worst cut of each region at
placement is given in the following table as bits over tracks.

===========  ====================  ====================  ====================
Region       Release 1.2 layout    Signed-off tile,      Data flow on that
                                   27-row spine (run L)  outline (run A3)
===========  ====================  ====================  ====================
Column 0     1,238 / 1,323 (0.94)  1,456 / 1,007 (1.45)  1,275 / 1,053 (1.21)
Channel 0-1  1,430 / 1,321 (1.08)  1,721 / 1,005 (1.71)  1,124 / 1,053 (1.07)
Column 1     1,269 / 1,312 (0.97)  1,621 / 1,053 (1.54)  1,451 / 1,029 (1.41)
Channel 1-2  1,498 / 1,321 (1.13)  1,764 / 1,051 (1.68)  2,081 / 1,005 (2.07)
Column 2     1,408 / 1,323 (1.06)  1,359 / 1,053 (1.29)  1,229 / 1,053 (1.17)
Channel 2-3  1,419 / 1,268 (1.12)  1,535 / 1,051 (1.46)  1,054 / 1,051 (1.00)
Column 3       925 / 1,323 (0.70)    927 / 1,029 (0.90)  1,023 / 1,029 (0.99)
===========  ====================  ====================  ====================

The layout of release 1.2 routes at a worst share of 1.13, and 1.06 over
a column. With the adapter and the configuration at the centre, the bits
that must cross a cut over column 1 are about 1,000 (400 ``tap_data``,
136 configuration, up to 156 samples, up to 68 symbols, 220 to 240 of
sums, 6 of ``run`` and reset), a share near 0.97 of a 27-row spine before
any clock, scan or local logic, which take 55 to 90 bits over a column of
that layout. The centre's logic, 1,612 um2 of cells before
repair, fills 80% of the rows of a central channel 12 um wide, which the
legalizer could not place. No layout of the goal's size therefore met the
entry to detailed routing, and the outline goals stay open with this
count as their cause (run record "bus plan of the spine").

The taps change in every step, because every valid gradient updates the
accumulators of its row (section 3.5), so ``tap_data`` cannot be sent in
beats without moving new taps outside ``H(n)`` of section 3.6, and
gradients in beats would lengthen the loop. The butterfly uses one row's
200 tap bits in each step, and the broadcast therefore carries only the
row in use (section 3.6). That takes 200 bits off every cut of the spine
with the loop, ``H(n)`` and the model unchanged. The tile configuration
and the gradients stay parallel.

On the goal's outline, with placement regions that hold the gradient sums
over their columns' gradient pins, the adapter's centre in the central
channel within 64 um of the spine and the reorder at the east end, the
placed top of release 1.5 stands at 0.54 to 0.79 over its columns and
outer channels, and at 1.13 (1,492 bits on 1,323 tracks) at the worst cut
of the central channel, where the centre's own wires count (``make
bus-plan``). Global routing ends without overflow, and the layout routes
without a marker (run record "release 1.5 supply grid"). The bus
alternates between the rows in every step: on the workload at SS its
wires and buffer trees draw 1.86 mW and its 200 registers 0.42 mW, of the
46.6 mW of the top's instances in the power table (``make bus-power``).
The cells in the spine's rows draw 6.7 mW. The top's static drop is given
in *Fortepiano-CDEQ integration notes*, section 7.
