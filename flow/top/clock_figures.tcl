# ===========================================================================
# clock_figures.tcl : clock arrivals at both levels of the top
# ===========================================================================

# Arrival of the rising clk edge at a pin, midway between early and late,
# and its slew, in ps.
proc pin_arrival {pin corner} {
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no arrival of clk at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# The tile's clock tree from its clk pin to its registers, earliest and
# latest, as its timing view states it for a rising edge at this slew.
proc tile_tree {corner slew} {
    set file  $::tile_views/${::tile_cell}_[string tolower $corner].lib
    set lines [split [read_text $file] \n]
    set slews [table_after $lines "lu_table_template(template_3)" index_1 $file]
    set tree {}
    foreach kind {min max} {
        set values [table_after $lines "timing_type : ${kind}_clock_tree_path;" values $file]
        set delay [lindex $values end]
        for {set i 1} {$i < [llength $slews]} {incr i} {
            if {$slew <= [lindex $slews $i]} {
                set low [lindex $slews $i-1]
                set share [expr {double($slew - $low) / ([lindex $slews $i] - $low)}]
                set delay [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
                break
            }
        }
        lappend tree $delay
    }
    return $tree
}

# The numbers of the first line that starts with KEY after the line that
# holds MARKER.
proc table_after {lines marker key file} {
    set at [lsearch -glob $lines "*$marker*"]
    if {$at < 0} {
        error "$file: no $marker"
    }
    foreach line [lrange $lines $at+1 $at+6] {
        if {[regexp "^\\s*$key\\(\"(\[^\"\]+)\"" $line -> numbers]} {
            return [split $numbers ,]
        }
    }
    error "$file: no $key after $marker"
}

# Earliest and latest clk arrival at the top's flip-flops, the tiles'
# flip-flops and the SRAM clock pins, and the spread over all of them.
proc level_arrivals {corner} {
    set figures {}
    lassign [register_latency $corner] mean earliest latest
    dict set figures top [list $earliest $latest]

    set low  1e9
    set high -1e9
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::tile_cell" *] -filter "name == clk"] {
        set arrival [pin_arrival $pin $corner]
        sta::with_output_to_variable text { report_slews -scene $corner -digits 3 $pin }
        if {![regexp {\^ [\d.]+:([\d.]+)} $text -> slew]} {
            error "no rising slew at [get_full_name $pin]"
        }
        lassign [tile_tree $corner $slew] first last
        set low  [expr {min($low, $arrival + $first)}]
        set high [expr {max($high, $arrival + $last)}]
    }
    dict set figures tiles [list $low $high]

    set low  1e9
    set high -1e9
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::sram_cell" -hierarchical *] \
            -filter "name == wclk || name == rclk"] {
        set arrival [pin_arrival $pin $corner]
        set low  [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    dict set figures srams [list $low $high]

    set all [concat {*}[dict values $figures]]
    dict set figures spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    return $figures
}

proc report_levels {corner file} {
    set figures [level_arrivals $corner]
    set lines {}
    foreach group {top tiles srams} label {"top flip-flops" "tile flip-flops" "SRAM clock pins"} {
        lassign [dict get $figures $group] low high
        lappend lines [format "%s %-16s %7.1f to %7.1f ps" $corner $label $low $high]
    }
    lappend lines [format "%s %-16s %7.1f ps" $corner "spread" [dict get $figures spread]]
    set channel [open $file a]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    return $figures
}

# How much later than the top's flip-flops, on average at SS, the tiles'
# flip-flops see the clock, in ps.
proc level_gap {} {
    set figures [level_arrivals SS]
    lassign [register_latency SS] top
    lassign [dict get $figures tiles] first last
    expr {($first + $last) / 2 - $top}
}

# A padding buffer goes beside the cell that it drives. Left where the
# buffer insertion puts it, a root pad stood in the spine, 85 um from the
# tree's root buffer, and its two wires added 80 ps instead of 20.
proc place_pad_at {pad load} {
    lassign [[$load getInst] getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
}
