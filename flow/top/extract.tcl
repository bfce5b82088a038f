# ===========================================================================
# extract.tcl : parasitics of the routed top and its timing
# ===========================================================================

source flow/top/clock_figures.tcl

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner gets the same
# parasitics under its own name.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/$stage.spef.tmp
foreach corner {SS TT FF} {
    file copy -force $build/$stage.spef.tmp $build/${stage}_[string tolower $corner].spef
}
file delete $build/$stage.spef.tmp
foreach corner $corners {
    read_spef -corner $corner $build/${stage}_[string tolower $corner].spef
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 1 > $reports/${stage}_worst.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 >> $reports/${stage}_worst.rpt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end \
    > $reports/${stage}_endpoints.rpt
report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -format end \
    >> $reports/${stage}_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $reports/${stage}_limits.rpt

set summary $reports/${stage}_summary.rpt
file delete $summary
foreach corner $corners {
    report_levels $corner $summary
    set line [format "%s setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    tee -file $summary -append [list puts $line]
}
tee -file $summary -append {report_clock_skew -digits 1}
tee -file $summary -append {report_design_area}
tee -file $summary -append {report_check_types -max_slew -max_capacitance -max_fanout}
