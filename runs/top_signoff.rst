.. ==========================================================================
.. top_signoff.rst : the top's first whole sign-off run
.. ==========================================================================

=====================================
Run record: top, first whole sign-off
=====================================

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
