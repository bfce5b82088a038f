# ===========================================================================
# eco.tcl : level balance and repair round on the routed top
# ===========================================================================

source flow/top/clock_figures.tcl
source flow/top/corner_views.tcl
source flow/top/repair.tcl
source flow/top/reroute.tcl

set block [ord::get_db_block]

foreach corner $corners {
    read_spef -corner $corner $build/route_[string tolower $corner].spef
}

# ---------------------------------------------------------------------------
# Balance of the levels on the extracted routes
# ---------------------------------------------------------------------------

# The tree was balanced on estimated wires, which read the top's deep
# register tree far slower than its routes turn out, while the tiles' own
# delay stands as their views give it. Padding buffers of the tile trunk go,
# or the register tree's root gets more, by the delay that one padding
# buffer has on the routes.
proc pad_delay {pad} {
    expr {[pin_arrival [get_pins [$pad getName]/Y] SS] - [pin_arrival [get_pins [$pad getName]/A] SS]}
}

set gap [level_gap]
puts [format "eco: tile flip-flops %.1f ps after the top's at SS on the routes" $gap]
set changed {}
set tile_pads [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match tile_clock_pad_* [$inst getName]]} continue
    set inst
}]]
set step 20.0
if {[llength $tile_pads]} {
    set step [pad_delay [lindex $tile_pads 0]]
}
set count [expr {round(abs($gap) / $step)}]
set trunk [get_cells tile_clock_*]
unset_dont_touch $trunk
if {abs($gap) > $clock_balance_tolerance && $gap > 0} {
    while {$count > 0 && [llength $tile_pads]} {
        set pad [lindex $tile_pads 0]
        set tile_pads [lrange $tile_pads 1 end]
        set input [[$pad findITerm A] getNet]
        set output [[$pad findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $pad} {
                $iterm disconnect
                $iterm connect $input
                lappend changed [$iterm getInst]
            }
        }
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output
        incr count -1
    }
    set top_loads [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "tile_clock_entry"} continue
        set iterm
    }]
    for {set pad 1} {$pad <= $count} {incr pad} {
        set buffer [insert_buffer -load_pins $top_loads -load_pins_on_diff_nets -buffer_cell $clock_root_buffer \
            -buffer_name clock_eco_pad_$pad -net_name clock_eco_pad_$pad]
        place_pad_at $buffer [lindex $top_loads 0]
        set top_loads [list [$buffer findITerm A]]
        lappend changed $buffer
    }
} elseif {abs($gap) > $clock_balance_tolerance} {
    set loads [list [[$block findInst tile_clock_centre] findITerm A]]
    for {set pad 1} {$pad <= $count} {incr pad} {
        set buffer [insert_buffer -load_pins $loads -buffer_cell $clock_trunk_buffer \
            -buffer_name tile_clock_eco_pad_$pad -net_name tile_clock_eco_pad_$pad]
        place_pad_at $buffer [lindex $loads 0]
        set loads [list [$buffer findITerm A]]
        lappend changed $buffer
    }
}
set_dont_touch [get_cells tile_clock_*]
puts "eco: [llength $changed] cells of the clock trees changed"

# ---------------------------------------------------------------------------
# Misses on the extracted routes
# ---------------------------------------------------------------------------

set setup [worst_slack -max]
set hold  [worst_slack -min]

# The timer gives the constant scan enable tree no slew, while sign-off
# holds it to the limits too, so limits are counted with it free.
unset_case_analysis [get_ports scan_en]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
set_case_analysis 0 [get_ports scan_en]
puts [format "eco: routed setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold $limits]

# ---------------------------------------------------------------------------
# Repair round
# ---------------------------------------------------------------------------

if {[llength $changed] || $setup < 0 || $hold < 0 || $limits > 0} {
    set masters {}
    foreach inst [$block getInsts] {
        if {$inst ni $changed} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }

    remove_fillers
    global_route -start_incremental
    repair_electrical
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin

    # Only new and resized cells move, so that the wires of the others stay.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # The nets of every changed cell are routed anew.
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    puts "eco: [llength $changed] cells changed, [dict size $nets] nets routed again"

    set route_options {}
    set route_again_options {}
    if {[info exists ::env(FLOW_HOOKS)]} {
        source $::env(FLOW_HOOKS)
    }
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/eco_drc.rpt -verbose 1 {*}$route_options
    if {[detailed_route_num_drvs]} {
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $reports/eco_drc.rpt -verbose 1 {*}$route_again_options
    }

    route_marked_nets eco $reports/eco_drc.rpt 2 $bottom_layer $top_layer $route_again_options
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    puts "eco: [detailed_route_num_drvs] markers left by the router"
} else {
    puts "eco: nothing to repair"
}
