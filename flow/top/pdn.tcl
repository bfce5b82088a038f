# ===========================================================================
# pdn.tcl : top supply mesh on M8 and M9 with pins on M9
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

dict for {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

# ---------------------------------------------------------------------------
# Rails, straps and mesh
# ---------------------------------------------------------------------------

# One pair of M8 straps runs along the middle of the spine, so that the
# spine's rows reach the mesh at every M5 strap there.
set spine_middle [expr {$tile_height + $spine / 2}]
set pair_middle  [expr {($mesh_width + $mesh_spacing) / 2}]
set mesh_offset  [expr {fmod($spine_middle - $pair_middle, $mesh_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The default via arrays break the kit's cut spacing above M6, so the stack
# cuts stand 78 nm apart on M6 and M7 and 114 nm apart between M8 and M9.
add_pdn_connect -grid top -layers {M5 M8} -split_cuts {M6 0.078 M7 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Tiles and SRAMs
# ---------------------------------------------------------------------------

# Via stacks join each tile's M5 straps to the mesh where an M8 strap
# crosses them, so they take a fixed share of M6 and M7.
define_pdn_grid -macro -name tiles -cells $tile_cell -voltage_domains CORE \
    -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid tiles -layers {M5 M8} -split_cuts {M6 0.078 M7 0.078}

# The SRAMs' supply pins are M4 bars, which the top's M5 straps cross.
define_pdn_grid -macro -name srams -cells $sram_cell -voltage_domains CORE \
    -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
