.. ==========================================================================
.. rtl_freeze.rst : RTL freeze with its cell counts and outline
.. ==========================================================================

==========
RTL freeze
==========

The RTL is frozen at commit 3ded95e, the last commit that changed
``rtl/``. Every bench run passes on it, the tile's whole sign-off run
passes, and the top's bench, coverage and mutant checks pass. After the
freeze an RTL change needs a reason from a report, a review or a failing
test, and is recorded here.

The frozen design is summarized in the following table.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Dispersion taps T                  13 (overlap 16, period 144 steps)
Tile cells (synthesis)             25,330, 3,541 um2, 20.3% SLVT
Top cells without tiles            21,321, 3,234 um2 without SRAMs
All levels                         8 x 25,330 + 21,321 = 223,961 cells
Tile outline                       75.11 x 85.86 um, core at 58.0%
Top outline                        369.36 x 184.68 um
Spine, channels                    11.88 um, 8.64 um
Top utilization (specification)    42.8% against the planned 53% (open)
Coverage, top bench                at least 90% of lines and branches
Coverage, tile                     100% of lines and branches
=================================  ==========================================

The outline follows the derivation of the specification, section 8, from
the measured areas with the tile at 58%. The top's utilization falls short
of its planned 53% because the top has fewer cells than the 2:1 outline
leaves room for, and this stays open in ``signoff/pending``.

Changes after the freeze
========================

The RTL has changed three times since the freeze, for the reasons given in
the following table.

==========  ================================  ===============================
Release     Change                            Reason
==========  ================================  ===============================
1.0         three assertions on the reorder   design review DR-4; synthesis
(01a7dc8)   buffer's fill, which synthesis    skips them and the top's
            skips                             netlist is byte-identical
1.3         ``tap_data`` carries the 200      the bus plan of the spine
            bits of the row in use: the       (specification, section 8.1)
            broadcast register selects the    counts about 1,000 bits that
            row by a phase register at the    must cross a tile column of the
            top, the tile's tap input         goal's outline against 1,005
            register holds 200 bits and the   to 1,053 tracks; this takes
            row select in front of its        200 of them off every cut with
            multipliers goes; a restart       the loop, ``H(n)`` and the
            loads row Y's initial taps one    model unchanged; the restart
            step after row X's (DR-21)        order is design review DR-21
1.4         row Y's default initial tap       failing tests: with the default
            moves from k = 2 to k = 3         registers an aligned DP-16QAM
            (``INIT_TAP`` 18), the sample     stream left 80% of the Y
            of row X's k = 2; the             decisions wrong (model check);
            configuration registers take      a packet sent while a restart
            a waiting restart's end only at   waited reached row Y's initial
            the edge at which row Y loads     taps when the step after row
                                              X's load was withheld by two
                                              cycles or more (``restart``
                                              run, gaps of 2 and 3)
==========  ================================  ===============================

The change of release 1.3 gives the following cell counts from synthesis.

=================================  ==============  ==============
Item                               Release 1.2     Release 1.3
=================================  ==============  ==============
Tile cells                         25,330          24,649
Tile area                          3,541.3 um2     3,439.8 um2
Tile registers                     2,744           2,544
=================================  ==============  ==============

The cases of the second plan review (DR-13 and DR-14) needed no RTL
change. The minimum reset width went into the specification, and the
restart rule was already built.
