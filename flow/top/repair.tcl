# ===========================================================================
# repair.tcl : electrical repair with the scan enable switching
# ===========================================================================

# Case analysis holds scan_en in this mode, and a held net carries no slew,
# so repair would leave the tree of scan_en as it finds it. The case is
# lifted while repair runs.
proc repair_electrical {args} {
    unset_case_analysis [get_ports scan_en]
    repair_design_ports {*}$args
    set_case_analysis 0 [get_ports scan_en]
}
