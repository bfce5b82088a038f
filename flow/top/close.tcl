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

# ---------------------------------------------------------------------------
# Drivers near the slew limit
# ---------------------------------------------------------------------------

# A repair round whose new buffers do not route is undone, which left a
# 37 um net of the central channel behind an INVx1 at 452 ps against the
# limit of 320 ps. On a 164 um net along the south edge this stage read
# 255 ps where the sign-off timer, from the same wires, read 336 ps. So a
# driver is sized up one step in place, which adds no cell, where its net
# comes within 10% of the kit's limit, or within 25% on a net of more than
# 100 um, and only those nets are routed again.
proc drive_size {master} {
    if {![regexp {^[A-Z0-9]+x(p?)(\d+)_} [$master getName] -> point size]} {
        return -1
    }
    expr {$point eq "p" ? double("0.$size") : double($size)}
}

set max_slew_ps  320.0
set near_limit   0.9
set long_limit   0.75
set long_net_um  100.0
set block [ord::get_db_block]
set drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock]} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} continue
    set length [expr {double([[$net getWire] getLength]) / [$block getDbUnitsPerMicron]}]
    set limit [expr {($length > $long_net_um ? $long_limit : $near_limit) * $max_slew_ps}]
    if {$worst > $limit && [drive_size [$driver getMaster]] > 0 && [lsearch -exact $drivers $driver] < 0} {
        lappend drivers $driver
    }
}

set resized {}
if {[llength $drivers]} {
    global_route -start_incremental
    foreach inst $drivers {
        set master [$inst getMaster]
        regexp {^([A-Z0-9]+)x\w+?(_ASAP7_75t_\w+)$} [$master getName] -> family flavour
        set sizes {}
        foreach other [get_lib_cells ${family}x*${flavour}] {
            set name [get_name $other]
            set candidate [[ord::get_db] findMaster $name]
            if {$candidate ne "NULL" && [drive_size $candidate] > [drive_size $master]} {
                lappend sizes [list [drive_size $candidate] $name]
            }
        }
        set sizes [lsort -unique -real -index 0 $sizes]
        if {![llength $sizes]} continue
        set target [lindex $sizes 0 1]
        replace_cell [$inst getName] $target
        lappend resized "[$inst getName] [$master getName] -> $target"
    }
    set others {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $drivers $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend others $inst
        }
    }
    detailed_placement
    foreach inst $others {
        $inst setPlacementStatus PLACED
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
}
foreach line $resized {
    puts "close: sized up $line"
}
puts [format "close: %d drivers sized up, setup %.1f ps, hold %.1f ps" [llength $resized] \
    [worst_slack -max] [worst_slack -min]]

filler_placement $fill_cells
global_connect
check_placement -verbose
puts "close: [detailed_route_num_drvs] markers left by the router"
