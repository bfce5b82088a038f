# ===========================================================================
# route.tcl : detailed routing and filler cells of the top
# ===========================================================================

source flow/top/corner_views.tcl
source flow/top/reroute.tcl

# ---------------------------------------------------------------------------
# Entry from global routing
# ---------------------------------------------------------------------------

# Detailed routing takes long and mends no overflow, so it starts only from
# global routes without overflow. Their timing is reported, and repaired on
# the extracted routes.
set overflow [string trim [read_text $reports/grt_overflow.txt]]
estimate_parasitics -global_routing
puts [format "route: at global routing overflow %d tracks, setup %.1f ps, hold %.1f ps" \
    $overflow [worst_slack -max] [worst_slack -min]]
if {$overflow > $route_entry_overflow} {
    error "route: global routes overflow by $overflow tracks"
}

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

# The layout tool's own options of detailed routing, and a second call for
# what the first leaves
set route_options {}
set route_again_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1 {*}$route_options
if {[detailed_route_num_drvs]} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/route_drc.rpt -verbose 1 {*}$route_again_options
}
route_marked_nets route $reports/route_drc.rpt 2 $bottom_layer $top_layer $route_again_options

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
