# ===========================================================================
# close.tcl : repair rounds on the extracted routes of the top
# ===========================================================================

source flow/top/corner_views.tcl

foreach corner $corners {
    read_spef -corner $corner $build/eco_[string tolower $corner].spef
}

# ---------------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------------

# The eco round repairs on global-route estimates, and its new routes can
# detour round the crowded spine. These rounds time each repair on
# extracted wires and route it before the next.
remove_fillers
lassign [split $signal_layers -] bottom_layer top_layer
repair_routes $close_setup_margin $close_hold_margin $slew_margin \
    [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

# Where setup still misses, the last misses came from clock skew: the
# adapter's mu_active registers, at the end of the sum gate's tree, were
# clocked 128 ps after the accumulators they feed, and the repair rounds
# moved no clock. Those registers are moved close_early_levels levels up
# their tree, which clocks them that many buffers earlier: one level took
# setup from -11.2 to +5.0 ps, and two left -4.0 ps and 1.6 ps of hold on
# other paths. Their shortest paths into the accumulators run through the
# shifter and adder, far longer than one buffer, so hold keeps its margin.
if {[worst_slack -max] < 0} {
    puts [format "close: setup %.1f ps after the repair rounds" [worst_slack -max]]
    set block [ord::get_db_block]
    global_route -start_incremental
    set moved 0
    foreach inst [$block getInsts] {
        set matched 0
        foreach pattern $close_early_registers {
            if {[string match $pattern [$inst getName]]} {
                set matched 1
            }
        }
        if {!$matched} continue
        set clock_pin [$inst findITerm CLK]
        set upper [$clock_pin getNet]
        for {set up 0} {$up < $close_early_levels} {incr up} {
            set buffer ""
            foreach iterm [$upper getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [$iterm getInst]
                }
            }
            if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} break
            set upper [[$buffer findITerm A] getNet]
        }
        if {$upper eq [$clock_pin getNet]} continue
        $clock_pin disconnect
        $clock_pin connect $upper
        incr moved
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/close_drc.rpt -verbose 1 {*}$route_options
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $build/close_eco.spef
    foreach corner $corners {
        read_spef -corner $corner $build/close_eco.spef
    }
    file delete $build/close_eco.spef
    puts [format "close: %d registers clocked %d levels earlier, setup %.1f ps, hold %.1f ps" \
        $moved $close_early_levels [worst_slack -max] [worst_slack -min]]

    # More repair rounds on what the earlier clocks leave
    repair_routes $close_setup_margin $close_hold_margin $slew_margin \
        [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
    puts [format "close: after more repair rounds setup %.1f ps, hold %.1f ps" \
        [worst_slack -max] [worst_slack -min]]
}

# ---------------------------------------------------------------------------
# Slew on the scan_en tree
# ---------------------------------------------------------------------------

# Both modes hold scan_en by case analysis, so the timer gives the buffers of
# its tree no input slew: this stage read 249 ps at one of them where the
# sign-off command, which propagates the port's transition, read 426 ps. The
# tree is repaired once more with the case analysis lifted, and with its own
# paths and the scan inputs untimed, so that only its slew and load change.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_false_path -to [get_pins -hierarchical */SI]
repair_routes $close_setup_margin $close_hold_margin $slew_margin \
    [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set_case_analysis 0 [get_ports scan_en]
puts [format "close: scan_en tree repaired, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

filler_placement $fill_cells
global_connect
check_placement -verbose
puts "close: [detailed_route_num_drvs] markers left by the router"
