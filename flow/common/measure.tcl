# ===========================================================================
# measure.tcl : figures read from a timed layout
# ===========================================================================

# Mean, earliest and latest arrival of a clock at the flip-flops, in ps.
proc register_latency {corner {clock clk}} {
    set times {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "name == CLK"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^ICG} [get_property [get_property $cell liberty_cell] name]]} continue
        sta::with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $times]} {
        error "no arrival of $clock at the flip-flops"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}
