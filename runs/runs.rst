.. ==========================================================================
.. runs.rst : table of the layout and sign-off runs
.. ==========================================================================

==========
Run table
==========

Every run that decided something is listed in the following table, with
the record that describes it. Slacks are at SS for setup and at FF for
hold once clocks are built, and at SS with ideal clocks before. Overflow is
the global router's, and DRC counts the router's markers or the sign-off
deck's violations.

==============================  =====  ============  ======  =======  =======  =========  =====  ==========  ========================
Run                             Level  Stage         WNS ps  TNS ps   Hold ps  Overflow   DRC    Area um2    Record
==============================  =====  ============  ======  =======  =======  =========  =====  ==========  ========================
First synthesis, T = 7 to 13    tile   synthesis                                                 3,156 T=9   ``first_synthesis.rst``
First placement, T = 9          tile   placement     -31.3   -162.4   -8.7                       3,553       ``placement.rst``
T = 13, port buffers            tile   placement     -37.8                                                   ``placement.rst``
30 ps synthesis margin          tile   placement     -14.6   -73.6    +17.9                      4,003       ``placement.rst``
First top placement             top    placement     -475                                                    ``placement.rst``
Top with timing repair          top    placement     -7.3    -7.3     +24.1    7,370                         ``placement.rst``
Tile back end                   tile   route         +27.2   0        +9.1     0          0      4,180       ``tile_signoff.rst``
Tile sign-off, run 1            tile   sign-off                                           0                  ``tile_signoff.rst``
Tile sign-off, run 3            tile   sign-off      +31.5   0        +8.75    0          0      4,153       ``tile_signoff.rst``
Top global route after repair   top    grt           -313             -82      1,820                         ``top_route.rst``
Top detailed route, call 2      top    route         -327             -117                2,816              ``top_route.rst``
Top sign-off, run 1             top    sign-off      -243.6  -36,970  -62.9               fail               ``top_signoff.rst``
Top, no crosstalk cure, ECO     top    eco           -58.1            +5.7     0          0                  ``top_close.rst``
Top with the close stage        top    close         -16.9            +10.9    0          0                  ``top_close.rst``
Top closed, commit 559fbaf      top    close         +7.5     0       +10.4    0          0      5,138       ``top_close.rst``
Tile sign-off, run 4            tile   sign-off      +31.5    0       +8.75    0          0      4,153       ``tile_signoff.rst``
Top sign-off, run 2             top    sign-off      +1.66    0       +9.38               0                  ``top_signoff.rst``
Top sign-off, run 3             top    sign-off      +1.66    0       +9.38               0                  ``top_signoff.rst``
Tile, revised outline           tile   route         +27.3   0        +11.0    0          0      4,108       ``tile_signoff.rst``
Tile sign-off, run 5            tile   sign-off      +28.3   0        +10.2    0          0      4,108       ``tile_signoff.rst``
Revised outline, run A          top    grt           -301             -184     2                             ``top_outline.rst``
Revised outline, run B          top    grt           -584             -214     60                            ``top_outline.rst``
Revised outline, run E          top    grt           -310             -176     46                            ``top_outline.rst``
Revised outline, run F          top    route         -340             -141     3          28665              ``top_outline.rst``
Revised outline, run G          top    grt                                     18,982                        ``top_outline.rst``
Tile sign-off, run 6            tile   sign-off      +31.5    0       +8.75    0          0      4,153       ``tile_signoff.rst``
First outline, new grid         top    route         -147             -69      0          0                  ``top_outline.rst``
Top closed, commit 1a5ca39      top    close         +12.0    0       +11.8    0          0                  ``top_outline.rst``
Top sign-off, run 4             top    sign-off      +12.6    0       +10.7               70                 ``top_signoff.rst``
Grid feeding the spine's cells  top    route         -246             -68      5          1100               ``top_ir.rst``
Top, layout of record           top    close         +6.5     0       +10.4    2          0                  ``top_outline.rst``
Top sign-off, run 5             top    sign-off      +8.3     0       +10.9               0                  ``top_signoff.rst``
Rail vias and wide straps       top    close         +9.4     0       +10.1    0          74                 ``top_ir.rst``
The same, straps widened apart  top    close         +12.4    0       +11.7    0          0                  ``top_ir.rst``
Band rule, ``--only`` check     top    sign-off      +9.4     0       +7.3                0      5,353       ``top_ir.rst``
Release 1.0, tile sign-off      tile   sign-off      +31.5    0       +8.75    0          0      4,153       ``release.rst``
Release 1.0, top sign-off       top    sign-off      +9.4     0       +7.3     0          0      5,353       ``release.rst``
SRAM grid halo of 0.27 um       top    close         +8.6     0       +12.3    0          0                  ``top_ir.rst``
SRAM grid halo, ``--only``      top    sign-off      +14.6    0       +12.1               0      4,933       ``top_ir.rst``
Release 1.1, tile sign-off      tile   sign-off      +31.5    0       +8.75    0          0      4,153       ``release.rst``
Release 1.1, top, record miss   top    sign-off      +14.6    0       +12.1    0          0      4,933       ``release.rst``
Release 1.1, top sign-off       top    sign-off      +14.6    0       +12.1    0          0      4,933       ``release.rst``
Signed-off tile, run H          top    grt           -347                      95                            ``top_outline.rst``
Signed-off tile, run K          top    grt           -342                      380                           ``top_outline.rst``
Signed-off tile, run L          top    grt           -175                      64                            ``top_outline.rst``
Signed-off tile, run L          top    route                                              3493               ``top_outline.rst``
Signed-off tile, run N          top    grt           -279                      37                            ``top_outline.rst``
Signed-off tile, run Q          top    grt           -331                      45                            ``top_outline.rst``
Commit 3961373, tile sign-off   tile   sign-off      +31.5    0       +8.75    0          0      4,153       ``release.rst``
Commit 3961373, top sign-off    top    sign-off      +14.6    0       +12.1    0          0      4,933       ``release.rst``
Bus plan, run L rebuilt         top    grt           -175                      64                            ``bus_plan.rst``
Data flow, run A3               top    placement     -686                                                    ``bus_plan.rst``
Data flow, run A4               top    placement                                                             ``bus_plan.rst``
New chains, spine at 40%        top    route         -431                      0          674                ``release.rst``
New chains, spine at 30%        top    eco           -25.2                     0          0                  ``release.rst``
New chains, spine at 35%        top    close         +8.7    0        +10.4    0          0                  ``release.rst``
Release 1.2, tile sign-off      tile   sign-off      +31.5   0        +8.67    0          0      4,147       ``release.rst``
Release 1.2, top sign-off       top    sign-off      +2.4    0        +10.2    0          0      5,074       ``release.rst``
Release 1.3, tile sign-off      tile   sign-off      +40.9   0        +10.3    0          0      3,950       ``release.rst``
Goal outline, run G1            top    grt           -205.1                    0                             ``top_goal_outline.rst``
Goal outline, run G2            top    grt           -99.1                     0                             ``top_goal_outline.rst``
Goal outline, run G5a           top    grt           -177.2                    0                             ``top_goal_outline.rst``
Goal outline, run G5b           top    grt           -145.4                    14                            ``top_goal_outline.rst``
Goal outline, run G8            top    grt           -114.1                    3                             ``top_goal_outline.rst``
Goal outline, run G12           top    grt           -120.8                    0                             ``top_goal_outline.rst``
Goal outline, run G13           top    grt           -254.0                    0                             ``top_goal_outline.rst``
Goal outline, run G16           top    grt           -125.7           -6.7     0                             ``top_goal_outline.rst``
Run G16, routed                 top    route         -40.2                     0          0                  ``top_goal_outline.rst``
Run G16, closed                 top    close         +8.5    0        +11.5    0          0                  ``top_goal_outline.rst``
Goal outline, run G17           top    grt           -95.6            -7.7     0                             ``top_goal_outline.rst``
Run G17, closed                 top    close         +8.6    0        +14.3    0          0                  ``top_goal_outline.rst``
Release 1.3, top sign-off       top    sign-off      +11.0   0        +11.2    0          0      4,260       ``release.rst``
Every rail via, run E0          top    close         +8.9    0        +9.3     0          0                  ``top_goal_outline.rst``
Spine straps copied, run E3     top    eco                                     0          2296               ``top_goal_outline.rst``
Copies with fill, X2a           top    route                                              48                 ``top_goal_outline.rst``
Bands 117, both sides           top    close         +8.8    0        +13.9    0          0                  ``repairs_1_4.rst``
Bands 117, both sides           top    sign-off      +7.7    0        +9.1                0      4,424       ``repairs_1_4.rst``
Bands 117, grown east           top    route         -178.1                    5          55                 ``repairs_1_4.rst``
Bands 118, grown east           top    close         +3.6    0        +4.7     0          0                  ``repairs_1_4.rst``
Bands 117, one track east       top    close         -71.6            +10.1    0          0                  ``repairs_1_4.rst``
Release 1.4, tile sign-off      tile   sign-off      +40.9   0        +10.3    0          0      3,950       ``release.rst``
Release 1.4, top sign-off       top    sign-off      +2.2    0        +3.8     0          0      4,346       ``release.rst``
Bands moved, run B              top    route                                    2          96                 ``supply_1_5.rst``
Straps under bands, run C       top    close         +11.0   0        +10.4    0          0                  ``supply_1_5.rst``
Run C, sign-off                 top    sign-off      +16.5   0        +10.7               0      4,310       ``supply_1_5.rst``
Every spine rail, run D         top    close         +8.2    0        +11.4    0          0                  ``supply_1_5.rst``
Halo rows removed, run E        top    route                                    5          63                 ``supply_1_5.rst``
Release 1.5, tile sign-off      tile   sign-off      +40.9   0        +10.3    0          0      3,950       ``release.rst``
Release 1.5, top sign-off       top    sign-off      +3.1    0        +8.7     0          0      4,301       ``release.rst``
==============================  =====  ============  ======  =======  =======  =========  =====  ==========  ========================

The overflow of the placed top is that of a trial global route. The bench
and mutant runs of the top are recorded in ``top_function.rst``.
