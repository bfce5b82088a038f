# ===========================================================================
# flat_timing.tcl : run, tap_data and in_valid paths timed flat through both levels
# ===========================================================================

if {[catch {

source scripts/flat_design.tcl

set failures  0
set period    [[lindex [get_clocks clk] 0] period]
set worst_end [dict create]

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc name_of {object} {
    string map {\\ {}} [get_full_name $object]
}

# Cells on the data path, the launching register included. The path's
# pins run from the endpoint back through the launch clock tree, so the
# count stops at the start point.
proc stages {end} {
    set start [$end startpoint]
    set count 0
    foreach pin [[$end path] pins] {
        if {[get_property $pin direction] eq "output"} {
            incr count
        }
        if {$pin eq $start} {
            return $count
        }
    }
    error "the path to [name_of [$end pin]] does not hold its start point"
}

# ---------------------------------------------------------------------------
# One class of paths
# ---------------------------------------------------------------------------

# Times every endpoint behind the through pins from the given registers,
# setup and hold, and fails on a miss, on an exception and on a tile that
# the paths do not reach. Each tile holds the same endpoints, so every
# tile must show the same count.
proc time_class {label starts throughs} {
    if {![llength $starts]} {
        error "$label: no start register found"
    }
    set row [list $label [llength $starts]]
    set faults {}
    foreach delay {max min} {
        set ends [find_timing_paths -from $starts -through $throughs -path_delay $delay -unconstrained \
            -group_path_count 1000000 -endpoint_path_count 1]
        set worst {}
        set misses 0
        set per_tile [dict create]
        foreach end $ends {
            set pin [name_of [$end pin]]
            if {[$end is_unconstrained]} {
                lappend faults "$delay: $pin is not timed"
                continue
            }
            if {[$end is_path_delay] || !([$end is_check] || [$end is_gated_clock])} {
                lappend faults "$delay: $pin ends under an exception"
                continue
            }
            set edge [expr {$delay eq "max" ? $::period : 0.0}]
            if {abs([$end target_clk_time] - $edge) > 1e-13} {
                lappend faults "$delay: $pin is checked against the edge at [ps [$end target_clk_time]] ps"
            }
            if {[regexp {^(u_tile_\d+)/} $pin -> tile]} {
                dict incr per_tile $tile
            } else {
                lappend faults "$delay: $pin lies outside the tiles"
            }
            set slack [$end slack]
            if {$slack < 0} {
                incr misses
            }
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $end]
            }
        }
        set counts [lsort -unique [dict values $per_tile]]
        if {[dict size $per_tile] != [llength $::tiles] || [llength $counts] != 1} {
            lappend faults "$delay: endpoints by tile differ or miss a tile ([join [dict values $per_tile] /])"
        }
        if {$worst eq ""} {
            lappend row [expr {[dict size $per_tile] ? [tcl::mathop::+ {*}[dict values $per_tile]] : 0}] - 0
            lappend faults "$delay: no timed path, so an exception or a missing connection removes them"
            continue
        }
        lassign $worst slack end
        lappend row [tcl::mathop::+ {*}[dict values $per_tile]] [ps $slack] $misses
        dict set ::worst_end $label $delay $end
    }
    return [list $row $faults]
}

# ---------------------------------------------------------------------------
# run copies to the clock-gate enables and registers of the tiles
# ---------------------------------------------------------------------------

set run_registers [get_cells -hierarchical u_stream_ctrl.run_column_*_DFF_P_]
set run_pins      [get_pins u_tile_*/run]
lassign [time_class run $run_registers $run_pins] run_row run_faults

# ---------------------------------------------------------------------------
# Broadcast register to the tap input registers
# ---------------------------------------------------------------------------

set tap_registers [get_cells -hierarchical u_adapter.g_broadcast*.value*_DFF_P_]
set tap_pins      [get_pins u_tile_*/tap_data*]
lassign [time_class tap_data $tap_registers $tap_pins] tap_row tap_faults

# ---------------------------------------------------------------------------
# The sample port's valid to every run copy
# ---------------------------------------------------------------------------

# in_valid reaches the run copies within the top. Every copy must be
# timed from the port, setup and hold, with no exception, and meet.
proc time_port {label ports ends} {
    set row [list $label [llength $ports]]
    set faults {}
    foreach delay {max min} {
        set found [find_timing_paths -from $ports -to $ends -path_delay $delay -unconstrained \
            -group_path_count 1000000 -endpoint_path_count 1]
        set reached [dict create]
        set worst {}
        set misses 0
        foreach end $found {
            set pin [name_of [$end pin]]
            if {[$end is_unconstrained]} {
                lappend faults "$delay: $pin is not timed"
                continue
            }
            if {[$end is_path_delay] || ![$end is_check]} {
                lappend faults "$delay: $pin ends under an exception"
                continue
            }
            dict set reached $pin 1
            if {[$end slack] < 0} {
                incr misses
            }
            if {$worst eq "" || [$end slack] < [lindex $worst 0]} {
                set worst [list [$end slack] $end]
            }
        }
        foreach end $ends {
            if {![dict exists $reached [name_of $end]]} {
                lappend faults "$delay: no timed path from the port to [name_of $end]"
            }
        }
        if {$worst eq ""} {
            lappend row 0 - 0
            continue
        }
        lassign $worst slack end
        lappend row [dict size $reached] [ps $slack] $misses
        dict set ::worst_end $label $delay $end
    }
    return [list $row $faults]
}

set copies     [get_cells -hierarchical u_stream_ctrl.run_*_DFF_P_]
set run_copies [get_pins -of_objects $copies -filter "direction == input && name == D"]
if {[llength $run_copies] != [llength $copies] || [llength $copies] < 5} {
    error "in_valid: [llength $run_copies] data pins on [llength $copies] run copies"
}
lassign [time_port in_valid [get_ports in_valid] $run_copies] valid_row valid_faults

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

puts ""
puts [format "%-9s %6s  %9s %10s %6s  %9s %10s %6s  %s" paths starts \
    "setup end" "slack ps" misses "hold end" "slack ps" misses verdict]
foreach row [list $run_row $tap_row $valid_row] faults [list $run_faults $tap_faults $valid_faults] {
    lassign $row label starts setup_ends setup_slack setup_misses hold_ends hold_slack hold_misses
    set verdict [expr {[llength $faults] || $setup_misses || $hold_misses || $setup_slack eq "-" || $hold_slack eq "-" ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%-9s %6d  %9s %10s %6s  %9s %10s %6s  %s" $label $starts \
        $setup_ends $setup_slack $setup_misses $hold_ends $hold_slack $hold_misses $verdict]
    foreach fault [lrange $faults 0 4] {
        puts "    $fault"
    }
    if {[llength $faults] > 5} {
        puts "    ... [expr {[llength $faults] - 5}] more"
    }
}

foreach label {run tap_data in_valid} {
    foreach delay {max min} {
        if {[dict exists $worst_end $label $delay]} {
            set end [dict get $worst_end $label $delay]
            puts [format "worst %-8s %-5s %8s ps  %2d stages  %s -> %s" $label \
                [expr {$delay eq "max" ? "setup" : "hold"}] [ps [$end slack]] [stages $end] \
                [name_of [$end startpoint]] [name_of [$end pin]]]
        }
    }
}

# ---------------------------------------------------------------------------
# Worst paths overall
# ---------------------------------------------------------------------------

puts ""
puts "worst setup endpoints, all paths"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
puts "worst hold endpoints, all paths"
report_checks -path_delay min -group_path_count 5 -format end -digits 1
puts [format "worst setup slack %s ps, worst hold slack %s ps at %s" \
    [format %.1f [worst_slack -max]] [format %.1f [worst_slack -min]] $corner]

if {[info exists ::env(FLAT_REPORT)] && $::env(FLAT_REPORT) ne ""} {
    report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $::env(FLAT_REPORT)
    report_checks -path_delay min -group_path_count 20 -digits 1 >> $::env(FLAT_REPORT)
    foreach label {run tap_data in_valid} {
        foreach delay {max min} {
            if {[dict exists $worst_end $label $delay]} {
                set end [dict get $worst_end $label $delay]
                report_checks -from [$end startpoint] -to [$end pin] -path_delay $delay \
                    -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT)
            }
        }
    }
}

} message]} {
    puts "ERROR: $message"
    puts "FLAT_TIMING FAIL"
    exit 2
}

if {$failures} {
    puts "FLAT_TIMING FAIL"
    exit 1
}
puts "FLAT_TIMING PASS"
