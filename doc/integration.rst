.. ==========================================================================
.. integration.rst : notes for chip integration of the macro
.. ==========================================================================

==================================
Fortepiano-CDEQ integration notes
==================================

1 The macro
===========

``cdeq_top`` is a hard macro of 356.40 x 178.20 um in the ASAP7 kit, clocked
at 1.125 GHz. It holds eight instances of the hardened tile ``cdeq_tile``
(75.924 x 82.620 um) in two rows about a horizontal spine, eight SRAMs of
the kit's ``fakeregfile_128x64`` in the west end and four in the east end.
The behaviour at the ports is specified in *Fortepiano-CDEQ interface*.
These notes give what the chip needs to place, route, time and supply the
macro.

2 Pins
======

Every signal pin lies on one edge, as the following table gives from the
hand-off abstract of release 1.5. On the west and east edges the pin
placer uses both of the layers that it is given, M4 and M6.

=====  ==========  ====  =====================================================
Edge   Layers      Pins  Ports
=====  ==========  ====  =====================================================
west   M4 110, M6  194   ``in_valid``, ``in_data[191:0]``, ``in_ready``
       84
east   M4 74, M6   130   ``out_valid``, ``out_data[127:0]``, ``out_ready``
       56
south  M5          38    ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``,
                         ``cfg_valid``, ``cfg_data[31:0]``, ``cfg_ready``
north  M7          25    ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
=====  ==========  ====  =====================================================

``clk`` stands near the middle of the south edge, at the foot of the
central channel. The configuration port, ``cfg_clk`` and both resets stand
on the south edge at the west end. The configuration receiver and
registers stand in the central channel, so the port's inputs run about
170 um inside the macro to them, and their paths are timed at the port's
budget. The scan
pins on the north edge stand above the tiles whose chains they serve.

3 Clocks
========

``clk`` has a period of 0.888 ns and ``cfg_clk`` of 2.0 ns, and the two are
asynchronous. The macro builds its own trees. The top's registers and the
SRAM clock pins are balanced to the tiles' registers, so the chip sees one
insertion delay for each clock, given in the following table from the flat
timing of both levels (``make skew``, release 1.5).

===========  ======  ==============  =====  ===========
Clock        Corner  Insertion, ps   Mean   Spread, ps
===========  ======  ==============  =====  ===========
``clk``      SS      484.2 to 540.2  517.9  55.9
``clk``      FF      264.2 to 305.5  289.1  41.3
``cfg_clk``  SS      371.7 to 397.5  383.4  25.7
``cfg_clk``  FF      205.7 to 230.7  219.2  25.0
===========  ======  ==============  =====  ===========

The Liberty models carry these delays in their arcs, so the chip's tree
balances to the ``clk`` and ``cfg_clk`` pins themselves. The ``cfg_clk``
registers stand at the foot of the central channel, about 170 um from
their clock pin at the west end, which takes the insertion of
``cfg_clk`` to about 380 ps at SS.

4 Port budgets
==============

The input and output budgets are those of *Fortepiano-CDEQ interface*,
section 1, at an external driver of BUFx2_ASAP7_75t_R and loads of 5 fF, or
10 fF on the symbol port. They count from the clock arrival at one register
of the top, the one nearest the mean arrival of the top's own registers:
in release 1.5 ``u_reorder.skid_data[122]`` for ``clk`` and
``u_cfg_rx.g_word[5].payload[16]`` for ``cfg_clk``. The final layout stage
writes these names to ``build/cdeq_top/port_reference.txt``, and they move
with the layout. The chip's own
registers at these ports must meet the budgets against the same arrival.
In mode ``func`` the scan and reset ports are budgeted at 0.444 ns.

5 Resets
========

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each is
synchronized inside in its own domain. Their minimum widths and the rules
on their order are listed in the following table.

==============  =============================  =====================================
Reset           Minimum width                  Order
==============  =============================  =====================================
``rst_n``       6 ``cfg_clk`` cycles (12 ns)   free; may be asserted alone, in
                                               traffic
``cfg_rst_n``   2 ``cfg_clk`` cycles (4 ns)    free; may be asserted alone, in
                                               traffic
==============  =============================  =====================================

Both clocks must run while a reset is low and until ``cfg_ready`` has risen
after it. At other times either clock may stop. At power-up both resets are
held low together and may be released in either order. ``cfg_ready`` rises
within 16 ``cfg_clk`` cycles of the later release, and a configuration
packet may start in the first cycle in which it is high. A shorter
``rst_n`` pulse can let a packet be accepted and then cleared without
indication (*Fortepiano-CDEQ interface*, section 3).

6 Modes and scan
================

In mode ``func`` ``scan_en`` is held low. In mode ``shift`` both clocks run
at 10 ns with ``scan_en`` high. There are 12 chains, listed in the
following table. SDFH flip-flops have only an inverted output, so a chain
inverts its data once for every flip-flop. The order of each chain is
written to ``build/cdeq_top/scan_chains.txt`` and
``build/cdeq_tile/scan_chains.txt``.

=======  ===========  ==================================================
Chain    Clock        Content
=======  ===========  ==================================================
0 to 7   ``clk``      the four chains of tile 0 to 7 in series, 2,544
                      flip-flops each
8 to 10  ``clk``      the top's own ``clk`` flip-flops, 1,689, 1,689 and
                      1,687
11       ``cfg_clk``  the top's own 194 ``cfg_clk`` flip-flops
=======  ===========  ==================================================

``scan_out`` is driven by the last flip-flop of each chain, also in mode
``func``. Every chain ends on a register that reset sets, so ``scan_out``
is known once a reset has acted, but it follows the design's state in mode
``func`` and the chip should use it in mode ``shift`` only.

The clock gates are ICG cells with SE tied to ``scan_en``. With ``scan_en``
held at 1, OpenSTA disables their CLK to GCLK arc and times no register
behind them, so the hand-off read-back holds SE at 0 when it times mode
``shift`` (run record "hand-off read-back"). The Liberty models are written in mode
``func`` alone.

7 Supply and static drop
========================

VDD and VSS are pins on the M9 straps, 1.6 um wide at a pitch of 10.8 um,
and the chip's grid connects to them from above. The macro draws
182.2 mW in the workload run at SS, 111.6 mW of it in the eight tiles
(13.9 mW each), and each SRAM counts with the power of its typical view,
so the figure is an estimate.

The static-drop budget of 2.5% on each rail is shared as 0.5% in the tile
and 2.0% at the top, computed at SS (0.63 V, 100 C) with the workload's
power at that corner, and fed from the M9 pins. In release 1.5 the tile
reads 0.23% on each rail, and the top 2.0011% on VDD (12.6 mV) and 1.62%
on VSS (10.2 mV), so that both levels take 2.23% of the 2.5%. The top's
VDD figure is over its share by 0.007 mV and is open, at one spot: the
central channel's rows beside the corner of tile 3 within the tiles' halo
of the spine, which the spine's straps do not reach (run record "release
1.5 supply grid", section 3). The spine reads at most 11.5 mV on VDD. The
chip's own drop from its bumps to the M9 pins comes on top of this budget.

8 Reserved M7 tracks
====================

The macro routes signals on M1 to M7 and keeps at least a third of the M7
tracks free for chip routes across it: 16 vertical bands of 118 tracks at
a pitch of 21.6 um hold 1,888 of the 5,569 tracks (33.9%), the first from
12.72 to 20.27 um and the last from 337.20 to 344.75 um. No shape of the
top, signal or supply, lies on M7 in a band, and the abstract leaves all
1,888 band tracks open (run record "hand-off read-back"). The rest of M7, M8 and M9 are obstructions, except
the supply pins on M9.

9 Timing models and corners
===========================

The Liberty models are written from the final layout and its parasitics,
one corner in a session of its own, from constraints without the driving
cell on the inputs, which would otherwise add about 25 ps to every arc.
The corners are listed in the following table.

======  ========  ===========  ==========================================
Corner  Voltage   Temperature  Use
======  ========  ===========  ==========================================
SS      0.63 V    100 C        setup, with 5% OCV and 25 ps uncertainty;
                               power and static drop
TT      0.70 V    25 C         typical figures
FF      0.77 V    0 C          hold, with 5% OCV and 10 ps uncertainty
======  ========  ===========  ==========================================

The kit has one set of extraction rules, so the SPEF files of the three
corners hold the same parasitics. The SRAM has a typical Liberty view
alone, derated by 10% each way, so every figure on a path through an SRAM
is an estimate at SS and FF.

10 Hand-off views
=================

``make handoff`` copies the views of both levels into ``build/handoff/``
and reads each one back once in the open tool that consumes it: the
netlists, parasitics, constraints and Liberty in OpenSTA at each corner,
the abstracts in OpenROAD and the GDS in KLayout. The views are listed in
the following table.

=========  ==========================================  ==========================================
View       Top                                         Tile
=========  ==========================================  ==========================================
GDS        ``cdeq_top.gds``, tiles merged              ``cdeq_tile.gds``
LEF        ``cdeq_top.lef``                            ``cdeq_tile.lef``
Netlist    ``cdeq_top.v``                              ``cdeq_tile.v``
SPEF       ``cdeq_top_{ss,tt,ff}.spef``                ``cdeq_tile_{ss,tt,ff}.spef``
SDC        ``cdeq_top.func.sdc``, ``.shift.sdc``       ``cdeq_tile.func.sdc``, ``.shift.sdc``
Liberty    ``cdeq_top_{ss,tt,ff}.lib``                 ``cdeq_tile_{ss,tt,ff}.lib``
=========  ==========================================  ==========================================

The kit ships no layout for ``fakeregfile_128x64``, so its cell in the top
GDS is empty. The chip's merge must supply the memory's layout under that
cell name. Until it does, the twelve memories are holes in the GDS, and no
DRC or LVS of the macro with its memories is possible.

11 Streams
==========

A segment leaves the block only once the next segment's 128 input beats
have been taken, because the block processes one segment while it loads the
next. A sender that ends a stream appends one segment of padding, or enough
beats to drain the last segment.

The block holds every value while ``in_valid`` is low, so the sender may
pause at any beat. Output is bit-identical with and without such gaps
(run record "gap run on the top"). A configuration change that must land on a known
segment is sent while the stream is parked within that segment's load.
After a restart the core takes no packet until beat 19 of the next
segment's load, and ``cfg_ready`` stays low while the stream is parked
before that beat (*Fortepiano-CDEQ interface*, section 2). A change that
follows a restart is therefore sent with the stream parked after beat 19 of
that load, or the stream is resumed without waiting for ``cfg_ready``.

12 Known weaknesses
===================

The weaknesses that concern the chip are listed in the following table.

======================================  ==============================================
Weakness                                Effect on the chip
======================================  ==============================================
SRAM with a typical view alone and no   SS and FF figures through an SRAM, and power,
layout                                  are estimates; the memory layout must be
                                        merged by the chip
Shift mode untimed by OpenSTA with      the chip's shift timing holds the ICG SE pins
``scan_en`` at 1                        at 0, as the read-back does
Static drop of 2.0011% on VDD at the    the top's share is missed by 0.007 mV at
top, over its 2.0%                      one spot; both levels take 2.23% of the
                                        2.5% budget
Static drop computed with each macro's  a real tile draws its current along its
current at the middle of its pin        straps, which the stacks at the M8 pitch feed
shapes
======================================  ==============================================
