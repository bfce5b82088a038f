# ===========================================================================
# close.tcl : repair rounds on the extracted routes of the top
# ===========================================================================

source flow/top/corner_views.tcl

foreach corner $corners {
    read_spef -corner $corner $build/eco_[string tolower $corner].spef
}

# ---------------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------------

# The eco round repairs on global-route estimates, and its new routes can
# detour round the crowded spine. These rounds time each repair on
# extracted wires and route it before the next.
remove_fillers
lassign [split $signal_layers -] bottom_layer top_layer
repair_routes $close_setup_margin $close_hold_margin $slew_margin \
    [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

filler_placement $fill_cells
global_connect
check_placement -verbose
puts "close: [detailed_route_num_drvs] markers left by the router"
