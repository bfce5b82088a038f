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
set spine_rows     44
# Channels between tile columns 0-1, 1-2 and 2-3. The outer ones keep only
# the tiles' halos; the central one holds the adapter's centre and the
# clock trunk. The tiles stand on a 0.432 um grid, which widens a channel
# by up to one step: 222 sites stood 12.20 um wide, over the 12 um limit,
# and 220 stand 11.77 um.
set channel_sites  {10 220 10}
set sram_area      280.9

# The global router's gcells are 0.57 um square, in step with the M2
# tracks, which follow the rows. A spine edge that stands just inside a
# gcell of the spine keeps the tiles' pins, 37 nm deep, in gcells that the
# tiles do not block. With the tile 308 rows high no core margin does that
# for both edges: these margins put the south edge 210 nm and the north edge
# 120 nm into gcells that reach into the spine, and the router counts a few
# tracks of overflow where it enters those pins (route_entry_overflow).
# Margins that moved the rows by half a row moved the gcells with them and
# gave 46 such tracks. The die keeps 2H = 358.56 um.
set core_bottom    0.27
set core_top_space 0.81

# west end: SRAM column, logic channel, SRAM column, gap to the tiles
set west_channel_sites 160
set west_gap_sites     20

# Rows keep this halo around every SRAM.
# The tiles have no side pins and keep their own 1.08 um core margin, so
# rows come within tile_halo_x of them, and each channel between tile
# columns keeps 1.94 um of sites.
set macro_halo_x   1.08
set macro_halo_y   0.54
set tile_halo_x    0.27

set tap_cell       TAPCELL_ASAP7_75t_R
set tap_distance   25

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_tie_cell      TIELOx1_ASAP7_75t_R
set scan_core_chains   {8 9 10}
set scan_fabric_chain  11
set scan_column_width  4.0
# Chains take the flip-flops in bands of this width from west to east, by
# clock gate within a band (flow/top/chains.tcl).
set scan_group_band    20.0
set scan_port_buffer   BUFx2_ASAP7_75t_R

# Registers that reset sets. Most of the top's registers take their reset
# value through the next-state logic or a clock gate's enable, so synthesis
# marks only a few of them, and the rest are named from the RTL.
set scan_reset_registers {
    *$_SDFF*
    u_cfg_rx.state*
    u_cfg_regs.g_tap*
    u_cfg_regs.g_coef*
    u_adapter.g_broadcast*
}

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

# M8 pairs stand at the middle of the spine and every quarter of the way
# to the next tile row's centre line, so a pair lies on each tile's centre
# line: the floorplan sets mesh_pitch to a quarter of the tile height and
# the spine. M9 runs at half the pitch of the reserved M7 bands.
set m9_pitch       10.800

# Over each tile, a pair of M6 straps hugs its centre line, one for each
# net, and joins every tile strap of its net with a via array. Short M7
# straps between the tile's strap pairs, outside the reserved bands, carry
# the current from these M6 straps to the M8 pair on the centre line.
set centre_m6_width   0.544
set centre_m6_spacing 0.072
set centre_m7_width   0.288
set centre_m7_spacing 0.072
set centre_m7_pitch   5.400
set centre_m7_reach   3.000

# Cut pitch of the via arrays from the centre-line M6 straps to M7: the
# sign-off deck asks 45 nm between V6 cuts, which the default arrays broke
set v6_cut_pitch      0.080

# M5 straps over the SRAMs
set sram_strap_pitch  1.080
set sram_strap_offset 0.540

# The top's grid stops this far above and below an SRAM. At the rows' halo
# of 0.54 um its M5 straps ended one rail short of the last row, whose cells
# then drew their current along M1 from the next channel's strap, 14 um
# away: 14.1 mV at the west end below SRAM bank 4. At one row the straps
# reach the last rail of each row next to an SRAM.
set sram_grid_halo_y  0.270

# The platform gives M8 and M9 no resistance, so they take the values of
# the extraction rules.
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}

# Cuts of the stacks from M5 to M8 stand this far apart, which keeps their
# M6 and M7 pads clear of each other's spacing and end-of-line rules.
set stack_cut_pitch 0.156

# Every M5 strap in the spine would wall off the buses: its stack up to the
# M8 pair fills the M6 tracks under the pair. In the spine the stacks keep
# their middle cuts, and each strap joins one rail in spine_rail_period.
# Every fourth rail left the spine's cells at 24 mV, mostly in the single
# cuts of the rail vias, and every second rail left them at 13.8 mV, 3.8 mV
# of it along M1 between two straps.
set spine_stack_height 0.30
set spine_rail_period  1

# The bus bands over the tile rows along the spine, and the height of the
# stacks there
set bus_band_depth   20.0
set bus_stack_height 0.30

# M5 straps of the top outside the tiles and the SRAMs, in the channels,
# the ends and across the spine
set end_strap_width  0.312

# ---------------------------------------------------------------------------
# Chip routes on M7
# ---------------------------------------------------------------------------

set reserve_layer  M7
set reserve_share  [expr {1.0 / 3}]
set reserve_pitch  21.600

# The bands stand this many tracks east of the place that puts the west edge
# of each at the share of its pitch. A band covers one pair of the top's M5
# straps, whose stacks to the mesh it then bars, and the band pitch is 32 nm,
# half a track, longer than four strap pitches. Without the move, the west
# edges of the five bands between 34 and 121 um fell on the VDD strap of the
# pair west of that one, and the spine's VDD straps there took stacks at two
# strap pitches in four, against three elsewhere. The move must be at least
# 0.36 um for every west edge to stand 0.2 um clear of that pair, and at
# most 0.52 um for the last band to stand 0.2 um clear of the east end's
# strap at 345.08 um, which alone feeds its rows: 7 tracks are 0.448 um.
set reserve_shift  7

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
set port_buffer    BUFx2_ASAP7_75t_R

# Global placement holds the spine to this share of cells, so that its
# tracks stay free for the buses and the rest goes to the channels and the
# west end. At 40% the spine over the third tile column kept 636 router
# markers on M7, M4 and M6 after the chains changed, and its clock nets
# went round the crowd there.
set spine_density  35

# Placement regions (flow/top/place.tcl), held during global placement
# only, and the bus plan's count at placement that they gave (run record
# "bus plan of the spine"). Left free, the gradient sums, the accumulators
# and the reorder's words spread along the spine, and the worst cut took
# 1.28 to 1.40 of its tracks.
# - The gradient pins of each tile lie over the east fifth of its edge on
#   the spine, so each pair sum stands over the east part of its column,
#   and each four-tile sum with the pair sum of the inner column.
# - The eight-tile sum, the accumulators, the broadcast register, the
#   configuration registers behind the FIFO and the parser take the central
#   channel within 64 um of the spine and the spine beside it. A centre
#   over the channel's whole height crossed 1.16 of the tracks at a cut
#   there, within 72 um of the spine alone 1.21, and this shorter, wider one
#   1.11: the wider the centre, the fewer of its own wires a cut crosses.
# - The registers of the tile configuration stand on the spine east of the
#   centre, close to every tile, and the corner turn's staging registers of
#   column 3 over column 1, halfway from the SRAMs to the tiles.
# - The reorder's words and write multiplexers stand at the east end by its
#   SRAMs. Left free, they were pushed out of the crowded east end along
#   the spine, and 250 to 800 bits crossed all of it.
# A box is {spine C0 F0 C1 F1}, from fraction F0 of tile column C0 to F1 of
# column C1, {channel C R}, the channel east of column C to R um above and
# below the spine, or {east}, the east end. Patterns are matched against
# the flat names without escapes; ? stands for a bracket.
set place_regions {
    pair_0 {
        registers {u_adapter.g_column?0?.*}
        boxes     {{spine 0 0.62 0 1.0}}
    }
    sums_1 {
        registers {u_adapter.g_column?1?.* u_adapter.g_half?0?.*}
        boxes     {{spine 1 0.45 1 0.95}}
    }
    sums_2 {
        registers {u_adapter.g_column?2?.* u_adapter.g_half?1?.*}
        boxes     {{spine 2 0.46 2 1.0}}
    }
    pair_3 {
        registers {u_adapter.g_column?3?.*}
        boxes     {{spine 3 0.62 3 1.0}}
    }
    reorder {
        registers {u_reorder.*}
        cells     {u_reorder.*}
        boxes     {{east} {spine 3 0.0 3 0.6}}
    }
    samples_3 {
        registers {u_corner_turn.g_column?3?.*}
        boxes     {{spine 1 0.02 1 0.4}}
    }
    tile_config {
        registers {
            u_cfg_regs.cd_coef* u_cfg_regs.cd_mask* u_cfg_regs.ctl_radius*
            u_cfg_regs.ctl_mode* u_cfg_regs.cd_apply*
        }
        boxes     {{spine 2 0.25 2 0.42}}
    }
    centre {
        registers {
            u_adapter.*
            u_cfg_regs.g_tap* u_cfg_regs.g_slot* u_cfg_regs.g_coef*
            u_cfg_regs.mask_reg* u_cfg_regs.radius_reg* u_cfg_regs.dd_reg*
            u_cfg_regs.mu_reg* u_cfg_regs.en_reg* u_cfg_regs.adapt_*
            u_cfg_regs.hit_* u_cfg_regs.next_index* u_cfg_regs.index*
            u_cfg_regs.last_index* u_cfg_regs.slot* u_cfg_regs.packet_open*
            u_cfg_regs.pending* u_cfg_regs.restart_flag*
        }
        boxes     {{channel 1 64} {spine 1 0.95 1 1.0} {spine 2 0.0 2 0.25}}
    }
}
# Logic in front of a region's registers joins it to this depth, and no
# region may be fuller than this share of its boxes, in percent.
set place_cone_depth   12
set place_region_limit 85

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

set hold_stages            {cts grt route eco close final}
set clock_wire_layer       M5
set clock_layers           M4-M7
set clock_root_buffer      BUFx12f_ASAP7_75t_R
set clock_buffers          {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew         30
set clock_cluster_size     24
set clock_cluster_diameter 12
set clock_trunk_buffer     BUFx12f_ASAP7_75t_R
set clock_balance_tolerance 10
set clock_padding_limit    12

# clk arrivals at the top's and the tiles' flip-flops and at the SRAM
# clock pins may spread by 100 ps. The tree is held to less, to leave
# room for what routing adds.
set clock_level_spread     80

# Bound on each clock net's wire: its span times the share, plus the
# allowance in um for the ways into pins.
set clock_detour_share     1.3
set clock_detour_allowance 10

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

set setup_margin  10
set hold_margin   12
set slew_margin   20

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# The tiles' M5 pins reach 84 nm into the tiles, past the edge of the gcell
# row that holds the tile edge, so the global router counts one track of
# overflow where it enters such a pin from the spine (8 of 11 tracks in the
# first routed run). A few tracks are let through for these.
set route_entry_overflow 20
set fill_cells        {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

set eco_setup_margin  5
set eco_hold_margin   5

# Margins of the rounds on extracted routes. Sign-off reads hold at FF a
# few ps below the layout's own timer.
set close_setup_margin 8
set close_hold_margin  10

# Registers that the close stage clocks earlier where setup still misses
# after its repair rounds, and by how many levels of their clock tree
set close_early_registers {u_adapter.mu_active*}
set close_early_levels    1
