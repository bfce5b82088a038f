.. ==========================================================================
.. repairs_1_4.rst : row Y's taps, the restart's row Y load and M7 bands
.. ==========================================================================

===================================
Run record: release 1.4 repairs
===================================

Release 1.4 mends two faults of the RTL of release 1.3 and one target of
its layout, and lays the top out once more. The tile's RTL is unchanged,
and its layout is that of release 1.3.

1 Row Y's default initial taps
==============================

Row Y's window ends one sample after row X's, and the default taps put
both main taps at k = 2, so with every register at its default the Y value
of a symbol came from the stream sample after its X value. The model's
self-check now runs an undistorted DP-16QAM stream with X and Y on the
same sample (raised cosine, roll-off 0.5, 4 units a level, noise of 0.25
unit) through five segments with default registers, and counts the
decisions of segments 1 to 4 that miss the sent symbols at the best delay,
source polarization and quarter turn.

============================  =====================  =====================
Default main taps             X decisions wrong      Y decisions wrong
============================  =====================  =====================
``INIT_TAP`` 2 and 17         0 of 2,048             1,645 of 2,048
``INIT_TAP`` 2 and 18         0 of 2,048             0 of 2,048
============================  =====================  =====================

Row Y's default tap is now k = 3 (``INIT_TAP`` 18) in the configuration
registers, the adapter's accumulators and broadcast register, the model,
the case generator and the interface. The case generator sends X and Y of
a symbol on the same sample, and every case was generated again.

2 The restart's row Y load
==========================

The adapter's flag for the row Y load stands on the run-gated sum clock,
so it stays high while steps are withheld. The configuration registers
ended a restart's block at the first ``clk`` edge that saw the flag, and
with ``in_valid`` low after the row X load the parser took a waiting
packet before row Y loaded. The adapter now passes the flag only at the
edge at which row Y loads. The restart run of the top bench goes on after
its own case to a restart of segment 1, an ``INIT_TAP`` 17 packet sent
while the stream is parked before beat 2 of segment 2, and a gap before
beat 19, against the model with the packet applied after the restart.

===========  =============================  ==============================
Gap, cycles  Before the change              After the change
===========  =============================  ==============================
1            640 beats, 0 mismatches        640 beats, 0 mismatches
2            504 mismatches from beat 129   640 beats, 0 mismatches
3            504 mismatches from beat 129   640 beats, 0 mismatches
===========  =============================  ==============================

The sign-off command's function checks pass on the new RTL and bench:
design 14 of 14, bench 16 of 16, coverage 3 of 3 and mutants 2 of 2.

3 Reserved M7 tracks
====================

The bands stand only in each whole 21.6 um pitch of the 356.4 um width,
and each was a third of its pitch, so 16 bands of 113 tracks held 1,808
of the die's 5,569 tracks (32.5%), while the floorplan check accepted
33.3% +- 2. The check now fails below a third, and its new fault case, a
clean layout at 33.1%, fails it where the old check passed it. The
layouts tried are listed in the following table, at 8 threads each.

=================================  =====  ======  ==========  =============  ===========
Bands                              Share  grt ps  Markers     Close ps       Result
=================================  =====  ======  ==========  =============  ===========
117 tracks, grown on both sides    33.6%  -110.9  0           +8.8 / +13.9   drop 3.76%
117 tracks, grown east             33.6%  -178.1  55          --             not routed
118 tracks, grown east             33.9%  -87.7   0, eco 0    +3.6 / +4.7    kept
117 tracks, west edge one later    33.6%  -140.7  0, eco 0    -71.6 / +10.1  left
=================================  =====  ======  ==========  =============  ===========

The close column gives setup and hold in the layout's own timer.

The first layout covered the central channel's VDD strap at 185.268 um,
68 nm inside the band's new west edge, which then took no stack, and the
sign-off command read 3.76% on VDD at the channel's foot (2.59% in
release 1.3). Its slew check also failed on three pins (452, 406 and 336
ps against 320 ps). The bands now keep the west edge of a band a third of
its pitch wide, which every strap clears by 60 nm, and grow east. With
the wider bands the eco round's router left M7 shorts along the spine's
edges beside the bands (36 and 19 markers): the round now destroys the
wires of the nets that its markers name and routes them again, which
took the kept layout from 36 to 76 and then to 0 markers. The close stage
sizes up the drivers of nets near the slew limit, 82 of them in the kept
layout; in the last layout of the table the same step took setup from
+8.8 ps to -71.6 ps, and that layout was left.

4 Sign-off
==========

The kept layout was rebuilt byte for byte in a clean clone and signed off
there (run record "releases", section "Release 1.4"). Against release 1.3
it gives the following figures at the top.

==============================  ==================  ========================
Figure                          Release 1.3         Release 1.4
==============================  ==================  ========================
Reserved M7 tracks              1,808 (32.5%)       1,888 (33.9%)
Setup slack, SS                 +11.0 ps            +2.2 ps
Hold slack, FF                  +11.2 ps            +3.8 ps
Static drop, VDD and VSS        2.59%, 2.06%        2.74%, 2.09%
Power at SS                     180.3 mW            182.8 mW
Cells, synthesis                20,093              19,929
Hold buffers                    3,019               3,455
==============================  ==================  ========================

The sign-off command gave SIGNOFF OPEN with the static drop as its only
open item, as in release 1.3.

5 Not done
==========

The top's static drop stays open. No change to the grid beyond the band
edges was made in this release, and the kept layout reads close to
release 1.3's drop. The sizing step of the close stage can cost setup
where a sized driver loads a critical net, as the last layout showed; it
does not check the slack of the nets in front of the drivers.
