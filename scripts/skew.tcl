# ===========================================================================
# skew.tcl : clock skew over both levels, SRAM clock pins included
# ===========================================================================

# The limit holds for clk across the top, the tiles and the SRAMs.
# cfg_clk has a tree of its own and its spread is shown beside it.
set skew_limit 100.0

if {[catch {

source scripts/flat_design.tcl

proc name_of {object} {
    string map {\\ {}} [get_full_name $object]
}

# Arrival of a rising clock edge at a pin, midway between early and late,
# in ps.
proc arrival {pin clock} {
    sta::with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# ---------------------------------------------------------------------------
# Clock pins
# ---------------------------------------------------------------------------

# Flip-flops of both levels, without the clock gates, and both clock pins
# of every SRAM.
set sinks {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "name == CLK"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^ICG} [get_property [get_property $cell liberty_cell] name]]} continue
    set group [expr {[regexp {^u_tile_\d+/} [name_of $pin]] ? "tile registers" : "top registers"}]
    lappend sinks [list $pin $group]
}
set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
if {[llength $srams] != 12} {
    error "the top holds [llength $srams] SRAMs, not 12"
}
foreach pin [get_pins -of_objects $srams -filter "name == wclk || name == rclk"] {
    lappend sinks [list $pin "SRAM clock pins"]
}

# ---------------------------------------------------------------------------
# Arrivals by clock
# ---------------------------------------------------------------------------

set times [dict create]
set unclocked {}
foreach entry $sinks {
    lassign $entry pin group
    set found 0
    foreach clock {clk cfg_clk} {
        set time [arrival $pin $clock]
        if {$time ne ""} {
            dict lappend times $clock [list $time [name_of $pin] $group]
            set found 1
            break
        }
    }
    if {!$found} {
        lappend unclocked [name_of $pin]
    }
}
if {![dict exists $times clk]} {
    error "no arrival of clk found"
}

proc spread {entries} {
    set sorted [lsort -real -index 0 $entries]
    set total 0.0
    foreach entry $sorted {
        set total [expr {$total + [lindex $entry 0]}]
    }
    list [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $sorted]}] [llength $sorted]
}

puts ""
puts [format "clock arrival at %s, ps (midway between early and late)" $corner]
puts [format "%-8s %-16s %7s %9s %9s %9s %9s" clock sinks count earliest mean latest spread]
foreach clock {clk cfg_clk} {
    if {![dict exists $times $clock]} continue
    set entries [dict get $times $clock]
    foreach group {"tile registers" "top registers" "SRAM clock pins"} {
        set part [lsearch -all -inline -index 2 -exact $entries $group]
        if {![llength $part]} continue
        lassign [spread $part] first last mean count
        puts [format "%-8s %-16s %7d %9.1f %9.1f %9.1f %9.1f" $clock $group $count \
            [lindex $first 0] $mean [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}]]
    }
    lassign [spread $entries] first last mean count
    puts [format "%-8s %-16s %7d %9.1f %9.1f %9.1f %9.1f" $clock all $count \
        [lindex $first 0] $mean [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}]]
    dict set extremes $clock [list $first $last]
}

lassign [dict get $extremes clk] first last
set skew [expr {[lindex $last 0] - [lindex $first 0]}]
puts ""
puts [format "earliest clk sink %8.1f ps  %s" [lindex $first 0] [lindex $first 1]]
puts [format "latest clk sink   %8.1f ps  %s" [lindex $last 0] [lindex $last 1]]
puts [format "clk skew %.1f ps across both levels at %s, limit %.0f ps" $skew $corner $skew_limit]

if {[info exists ::env(FLAT_REPORT)] && $::env(FLAT_REPORT) ne ""} {
    set channel [open $::env(FLAT_REPORT) w]
    puts $channel "# clock arrival at $corner, ps, midway between early and late"
    dict for {clock entries} $times {
        foreach entry [lsort -real -index 0 $entries] {
            lassign $entry time pin group
            puts $channel [format "%-8s %9.1f  %-16s %s" $clock $time $group $pin]
        }
    }
    close $channel
}

set failures 0
if {[llength $unclocked]} {
    puts "ERROR: [llength $unclocked] clock pins see no clock, such as [lindex $unclocked 0]"
    incr failures
}
if {$skew > $skew_limit} {
    incr failures
}

} message]} {
    puts "ERROR: $message"
    puts "SKEW FAIL"
    exit 2
}

if {$failures} {
    puts "SKEW FAIL"
    exit 1
}
puts "SKEW PASS"
