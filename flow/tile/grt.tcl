# ===========================================================================
# grt.tcl : global routing, repair on routes, antenna check
# ===========================================================================

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/grt_congestion.rpt

# ---------------------------------------------------------------------------
# Repair on the routes
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental

# The scan enable is constant in this mode, so only a repair that takes the
# ports under case analysis repairs its tree, and the margin covers what
# extraction adds to its long nets.
repair_design_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# The kit's technology LEF states no antenna rules and offers no diode, so
# there is nothing to repair. The check stays to catch a LEF that does.
set antennas [check_antennas -report_file $reports/grt_antennas.rpt]
if {$antennas} {
    error "grt: $antennas antenna violations on the global routes"
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 1 > $reports/grt_worst.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 >> $reports/grt_worst.rpt

set summary $reports/grt_summary.rpt
file delete $summary
tee -file $summary -append {report_wns -digits 1}
tee -file $summary -append {report_tns -digits 1}
tee -file $summary -append {report_worst_slack -min -digits 1}
tee -file $summary -append {report_clock_skew -digits 1}
tee -file $summary -append {report_design_area}
tee -file $summary -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
