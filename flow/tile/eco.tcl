# ===========================================================================
# eco.tcl : repair round on the routed tile where timing misses
# ===========================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Misses on the extracted routes
# ---------------------------------------------------------------------------

foreach corner $corners {
    read_spef -corner $corner $build/route_[string tolower $corner].spef
}

set setup  [worst_slack -max]
set hold   [worst_slack -min]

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

if {$setup < 0 || $hold < 0 || $limits > 0} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    remove_fillers
    global_route -start_incremental
    repair_design_ports
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin

    # Only new and resized cells move, so that the wires of the others stay.
    set changed {}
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

    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/eco_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    puts "eco: [detailed_route_num_drvs] markers left by the router"
} else {
    puts "eco: nothing to repair"
}
