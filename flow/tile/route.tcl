# ===========================================================================
# route.tcl : detailed routing and filler cells
# ===========================================================================

# ---------------------------------------------------------------------------
# Entry from global routing
# ---------------------------------------------------------------------------

# Detailed routing takes long and does not mend timing, so it starts only
# from global routes with setup and hold close to met.
estimate_parasitics -global_routing
set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "route: at global routing setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < $route_entry_setup || $hold < $route_entry_hold} {
    error [format "route: global routes miss by too much (setup %.1f ps, hold %.1f ps)" $setup $hold]
}

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1

# ---------------------------------------------------------------------------
# Filler cells and supplies
# ---------------------------------------------------------------------------

# Fillers carry the rails only, so they go in after the wires without
# touching them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set markers [detailed_route_num_drvs]
puts "route: $markers markers left by the router"
check_power_grid -net VDD
check_power_grid -net VSS
