# ===========================================================================
# top.tcl : top layout settings by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set design        cdeq_top
set sdc_file      constraints/cdeq_top.func.sdc
set tile_views    build/cdeq_tile/views
set sram_cell     fakeregfile_128x64
set tile_cell     cdeq_tile
set macro_lefs    [list $kit/lef/$sram_cell.lef $tile_views/$tile_cell.lef]
set macro_libs    [list $kit/lib/NLDM/$sram_cell.lib $tile_views/${tile_cell}_ss.lib]
set signal_layers M2-M7

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Sizes in rows (0.27 um) and sites (0.054 um), so that every tile stands
# on the placement grid.
set site_name      asap7sc7p5t
set core_margin    1.08
set spine_rows     40
set channel_sites  160
set sram_area      280.9

# west end: SRAM column, logic channel, SRAM column, gap to the tiles
set west_channel_sites 160
set west_gap_sites     20

# rows keep this halo around every macro
set macro_halo_x   1.08
set macro_halo_y   0.54

set tap_cell       TAPCELL_ASAP7_75t_R
set tap_distance   25

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_tie_cell  TIELOx1_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width     0.018
set strap_width    0.120
set strap_spacing  0.072
set strap_pitch    5.400
set strap_offset   0.300
set mesh_width     1.600
set mesh_spacing   1.600
set mesh_pitch     21.600

# The platform gives M8 and M9 no resistance, so they take the values of
# the extraction rules.
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}

# ---------------------------------------------------------------------------
# Chip routes on M7
# ---------------------------------------------------------------------------

set reserve_layer  M7
set reserve_share  [expr {1.0 / 3}]
set reserve_pitch  21.600

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pin_hor_layers   {M4 M6}
set pin_ver_layers   {M5}
set pin_north_layer  M7
set pin_corner_space 2.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density  0.65
