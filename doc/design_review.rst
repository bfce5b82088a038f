.. ==========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ==========================================================================

======================
Design review record
======================

Each fault below was found in the plan with a concrete failing case, and
the plan was changed before the RTL was written (DR-1 to DR-14), before
the outline and supply were revised (DR-15 to DR-18), before the outline
recovery (DR-19 and DR-20) or before the broadcast was cut to one tap row
(DR-21). The last
column names the bench run (``+test=...`` of the top-level testbench) or the
project script that shows the fix.

=====  ==========================================  ========  ====================================  ======================================
ID     Failing case                                Severity  Fix                                   Covered by
=====  ==========================================  ========  ====================================  ======================================
DR-1   One real tap, x = 1, h = 0.5, R = 1. The    high      The decision-directed error is        ``workload``: CMA acquisition, then
       CMA error raises h toward 1 while the                 ``d - y``, and both modes share the   DD on a dispersive channel, bit-exact
       decision-directed error ``y - d`` lowers              update ``h = h + 2^-mu x sum(e x*)``  against the model, error power falling
       it through the same update.                           (specification 3.4, 3.5).             in both phases.
DR-2   A setting that applies at the first         medium    The mode switches after a             ``gaps`` (two seeds, the switch inside
       boundary after its arrival lands on                   configured count of valid segments;   the run) against the gap-free
       different segments with and without                   a packet applies at the first         ``workload`` result; ``cfg_reset``
       gaps, so the gap run differs.                         boundary after its last word, and a   parks the stream for a mid-traffic
                                                             mid-traffic change parks the stream.  change.
DR-3   Segment 0 overlap steps read a corner-turn  high      Reads from a half not written since   ``core_reset`` (reset in mid-traffic,
       half that no write has reached since                  reset return zero (specification      new stream bit-exact from its first
       reset, and the words enter every later                4.2).                                 symbol); ``reset_x`` in the four-state
       tap.                                                                                        simulator with unknown SRAM contents.
DR-4   A tile makes 140 outputs per period, 12     medium    Valid only for a valid segment and    ``workload`` over 15 segments,
       from windows that straddle old and new                for outputs whose window lies wholly  every beat compared and exactly 128
       data, so the reorder would receive 280                in the new samples. ``grad_`` has     beats a segment. The assertions
       words for a 256-word half.                            its own valid bit.                    ``a_segment_long``,
                                                                                                   ``a_segment_short`` and
                                                                                                   ``a_write_read_half`` in the reorder
                                                                                                   hold in every bench run, and fire on
                                                                                                   the planted faults of
                                                                                                   ``run_reorder_fault.sh``, such as
                                                                                                   ``straddle`` (overlap outputs valid).
DR-5   With ``rst_n`` low ``run`` is 0, so gated   high      ``run`` resets to 1 and stays high    ``reset_x`` in the four-state
       registers never see their synchronous                 during reset.                         simulator; ``core_reset``.
       reset and tiles can run out of phase.
DR-6   A configuration reset alone resets the      high      Bit 31 marks a header, packets apply  ``cfg_reset`` and ``core_reset``, each
       write pointer while the reader compares               only when complete, the parser        mid-packet with a packet in the first
       against it; a core reset mid-packet                   resynchronizes on the next header,    cycle after the reset; the sign-off
       decodes the rest of a packet as headers.              and the FIFO is cleared on both       crossings check.
                                                             sides by a handshake.
DR-7   A one-cycle gap between an SRAM read and    medium    Corner-turn SRAM clocks and reorder   ``gaps`` with single-cycle gaps,
       its use clocks the SRAM with the read                 write clocks are gated by ``run``;    bit-identical to the gap-free run;
       enable low, and its output is undefined.              the reorder read side has a skid      ``backpressure``.
                                                             register.
DR-8   ``in_ready`` falls one edge after the       medium    Each ready output is gated by the     ``core_reset`` and ``cfg_reset`` with
       logic behind it enters reset, so one beat             synchronized reset of its domain;     the bench's check that no transfer
       is lost; ``cfg_ready`` falls nanoseconds              the core's reader enters reset only   completes while its domain is in
       after the core parser's reset.                        after ``cfg_ready`` is low.           reset.
DR-9   Four 75 um tiles, three 12 um channels      high      The outline is derived from the       Outline table in the specification,
       and three SRAM columns do not fit the                 first synthesis by stated rules,      section 8; ``check_floorplan.tcl``      
       planned 356 um width at 53% top                       with top utilization over the area    on the placed top.
       utilization.                                          the tiles leave free.
DR-10  The tile units as planned are about         medium    The units are synthesized first and   First synthesis cell counts per unit
       35,000 to 40,000 cells, not 28,000.                   T is set to come nearest 28,000; the  and level in the run records, with the
                                                             rest is corrected in the              T decision.
                                                             specification.
DR-11  The top's adapter alone is about 12,000     medium    The top's size is corrected after     First synthesis count of the top;
       cells and fills a 12 um spine to 52%.                 synthesis; accumulators and the       placed top with its congestion map in
                                                             broadcast register may move west.     the run records.
DR-12  SRAM clocks taken 50 ps early spend half    medium    SRAM clock pins are balanced with     ``skew.tcl`` across both levels with
       the skew budget at SS and miss hold at FF.            the other sinks; SRAM input hold at   SRAM clock pins; FF hold in sign-off
                                                             FF is met with delay cells.           timing.
DR-13  ``rst_n`` low for four ``clk`` cycles.      medium    ``rst_n`` must stay low for 6         ``short_reset`` at exactly 12 ns, a
       ``cfg_ready`` stays high until the core's             ``cfg_clk`` cycles (12 ns), which     packet from the first ``cfg_clk``
       clear request has crossed, so a packet                covers the request and the fall of    edge after the rise, bit-exact; the
       sent at the first edge after the rise is              ``cfg_ready`` (specification 5.2).    same run at 3.6 ns must fail.
       accepted and then cleared.
DR-14  Core reset alone with the stream running.   medium    Only a restart, or a reset with the   ``reacquire``: core reset with
       The plan does not say when configured                 default taps, loads the taps, clears  ``in_valid`` high, then packets of
       taps load, so a host cannot tell which                the segment count and selects CMA;    ``CMA_RADIUS`` alone and ``INIT_TAP``
       packet reacquires the link, and zero                  other packets leave all three; the    alone that change nothing, then a
       default taps would never acquire.                     default main taps are 1.0             restart that loads them.
                                                             (specification 3.7).
=====  ==========================================  ========  ====================================  ======================================

Review of the outline and supply revision
=========================================

The revision of the outline and the supply grid after the first full pass
(specification, sections 6 and 8) was reviewed in the same way. The last
column names the run record in ``runs/`` that covers each fix.

=====  ==========================================  ========  ====================================  ======================================
ID     Failing case                                Severity  Fix                                   Covered by
=====  ==========================================  ========  ====================================  ======================================
DR-15  With 2.5 um channels and a 1.08 um halo     high      The tiles keep a halo of 0.27 um in   ``top_outline.rst``: the placed top on
       in x, a channel keeps 0.33 um of sites,               x, so each channel keeps 1.94 um of   the revised outline, densities of the
       while about 740 um2 of the adapter stood              sites; the accumulators and the       spine, the channels and the west end,
       in the channels at the freeze; the spine              broadcast register may stand in the   the congestion of the first global
       rises from 40% to about 60%.                          west end.                             route and setup at SS, run by run.
DR-16  About 600 bus bits run on M6 over the       high      A bus band 20 um deep along each      ``top_outline.rst`` (routed top) and
       tile rows; stacks under 1.6 um M8 straps              spine edge, where the stacks onto     ``top_ir.rst`` (drop of the same
       on every tile strap close about 40% of M6             the tile straps under the M8 pair     layout): static drop and routed setup
       there.                                                keep only their middle cuts, 0.3 um.  judged on one layout.
DR-17  The reserved M7 bands run along the tile    medium    The centre-line M6 pair crosses the   ``top_ir.rst``: drop per tile column;
       straps, and each column puts a different              bands and joins the straps under      the floorplan check finds no supply
       third of the straps under a band, where               them to their stacked neighbours;     shape on M7 in a band.
       no stack may stand.                                   no stack stands in a band.
DR-18  The measured 33.3 mV is 4.75% of 0.70 V     low       Withdrawn by DR-20. It was not taken  None since DR-20.
       but 5.29% of the 0.63 V of the slow                   as stated, because current and
       corner.                                               supply come from the same corner,
                                                             and the drop was computed at the
                                                             typical corner.
=====  ==========================================  ========  ====================================  ======================================

Review of the outline recovery
==============================

The bus plan for the spine and the floorplan by the data flow
(specification, section 8) were reviewed after release 1.1 in the same
way, with the static-drop corner.

=====  ==========================================  ========  ====================================  ======================================
ID     Failing case                                Severity  Fix                                   Covered by
=====  ==========================================  ========  ====================================  ======================================
DR-19  A four-tile sum placed between its two      high      Each four-tile sum stands beside the  The bus plan's count by cut on the
       pair sums lands at the west end of column             pair sum of the inner column, so      placed top against the same count on
       1, and between it and column 1's pair sum             each sum bus runs over one column     the layout of record; overflow and
       two sum buses overlap (220 bits west, 240             only (about 950 bits at every cut).   setup at SS at global route (run
       east). The worst cut then carries                     The bus plan counts every cut where   record "Bus plan of the spine").
       400 + 136 + 460 + 156 + 34 + 6 = 1,192                a bus starts, ends or drops to a
       bits against 1,090 tracks (109%), not the             pin.
       950 bits (87%) of a count per column.
DR-20  Every target holds at SS, 0.63 V, 100 C,    medium    Power and static drop are computed    Both levels' sign-off runs at SS and
       but the static drop was computed at the               at SS on both levels, and each tile   the IR total on the same runs.
       typical corner (DR-18). Fixed loads drawn             draws the power of its own run at
       at 0.63 V scale the drop by up to                     SS. DR-18's choice of the typical
       (0.70/0.63)^2 = 1.235, so 1.60% at                    corner is withdrawn.
       typical could read 1.98% at SS.
=====  ==========================================  ========  ====================================  ======================================

The broadcast of one tap row per step (specification, section 3.6) was
reviewed after release 1.2 against the restart rule.

=====  ==========================================  ========  ====================================  ======================================
ID     Failing case                                Severity  Fix                                   Covered by
=====  ==========================================  ========  ====================================  ======================================
DR-21  Restart segment: the first valid gradient   medium    A restart loads the initial taps of   ``restart`` and ``reacquire``,
       (row X) is added at edge k+1, where both              row X in the step before the first    bit-exact on the RTL and the final
       accumulator rows take the initial taps. At            gradient is added and those of row Y  netlist. With both rows loaded at
       edge k+2 the broadcast register must send             one step later, in which row Y takes  once, both cases fail (output beat
       the old row Y for window step 29, whose               no update. The broadcast register     385 of ``restart``). The mutants run
       taps hold no update of the segment. With              loads in every step.                  on the new restart logic.
       the old hold it sends row X, and without
       it the initial row Y. The old row Y is
       stored nowhere, so output Y of symbol 6
       of every tile differs from the model and
       its gradient corrupts every later output.
=====  ==========================================  ========  ====================================  ======================================
