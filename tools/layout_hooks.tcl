# ===========================================================================
# layout_hooks.tcl : layout tool settings outside OpenROAD's commands
# ===========================================================================

# The flow sources this file once the design is open, in every stage of
# both levels.

# Electrical repair that also buffers the nets of ports held by case
# analysis, such as scan_en in the functional mode, which would otherwise
# keep every load on the port (RSZ-9702).
proc repair_design_ports {args} {
    repair_design -case_ports {*}$args
}

# laypnr's repairs buffer nets that run over hardened blocks against
# crosstalk, which no limit of the specification asks for. At the top one
# repair_design on global routes inserted 11,615 such buffers (RSZ-9972,
# 10,675 nets into or over blocks) and took the overflow from 55 to 5,435
# tracks. The tile keeps the default, with which it was signed off.
if {$::level eq "top"} {
    set_signoff_parts -noise_cures 0
}

# Detailed routing of the top: wires may leave the tracks, which gives the
# climbs from the spine to M6 over the tiles room on M7. The first call
# stops once its count falls slowly (1,104 markers left after six rounds),
# and a second call with a time limit routes on to none.
set ::route_options       {-spread_off_track}
set ::route_again_options {-spread_off_track -droute_time_limit 1800}

# Repair rounds on extracted routes: each round repairs setup, hold and the
# limits on extracted wires, routes the changes and keeps the round only if
# it gains. -all_gains also reroutes late nets that went round.
proc repair_routes {setup_margin hold_margin slew_margin route_args} {
    repair_routed_timing -rounds 6 -all_gains \
        -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::kit/rcx_patterns.rules] \
        -design_args [list -case_ports -slew_margin $slew_margin] \
        -route_args [concat $route_args $::route_options]
    extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
}

# A bound on a net's wire length, which the routers route first and keep
# to as far as they can.
proc bound_net_length {net length} {
    set_net_routing -max_length $length [get_nets [$net getName]]
}
