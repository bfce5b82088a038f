# ===========================================================================
# final.tcl : checks of the finished tile
# ===========================================================================

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
