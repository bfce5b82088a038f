# ===========================================================================
# place.tcl : timing-driven placement, repair and reports
# ===========================================================================

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------

# Every switching port gets a buffer of its own. scan_en is held by case
# analysis in this mode, which buffer_ports skips, so repair builds its tree.
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design_ports

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 1 > $reports/place_worst.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/place_worst.rpt
report_checks -from [get_ports run] -path_delay max -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 1 > $reports/place_run.rpt
report_checks -from [get_ports tap_data*] -path_delay max -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 1 > $reports/place_tap_data.rpt

set summary $reports/place_summary.rpt
file delete $summary
tee -file $summary -append {report_wns -digits 1}
tee -file $summary -append {report_tns -digits 1}
tee -file $summary -append {report_worst_slack -min -digits 1}
tee -file $summary -append {report_design_area}
tee -file $summary -append {report_check_types -max_slew -max_capacitance -max_fanout}
