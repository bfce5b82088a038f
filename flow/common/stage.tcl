# ===========================================================================
# stage.tcl : runs the steps of one stage and saves the database
# ===========================================================================

source flow/common/open.tcl

foreach step $::env(FLOW_STEPS) {
    source flow/$level/$step.tcl
}

check_constraints
check_supply_pins

write_verilog $build/$stage.v
write_db  $build/$stage.odb.tmp
write_def $build/$stage.def.tmp
file rename -force $build/$stage.def.tmp $build/$stage.def
file rename -force $build/$stage.odb.tmp $build/$stage.odb

# Extraction drops the router's patches from the database, so the steps
# that extract come after the save.
set after [expr {[info exists ::env(FLOW_AFTER)] ? $::env(FLOW_AFTER) : {}}]
foreach step $after {
    source flow/$level/$step.tcl
}
