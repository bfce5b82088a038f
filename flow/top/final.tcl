# ===========================================================================
# final.tcl : checks of the finished top
# ===========================================================================

source flow/top/corner_views.tcl

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
