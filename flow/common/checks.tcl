# ===========================================================================
# checks.tcl : checks that stop the flow
# ===========================================================================

# Reads an SDC and stops on any warning, such as a name that matches nothing.
proc read_constraints {file} {
    set log $::reports/read_sdc.log
    log_begin $log
    read_sdc $file
    log_end
    set text [read_text $log]
    if {[regexp -line {^.*(WARNING|Warning|ERROR|Error).*$} $text line]} {
        error "constraints $file: $line"
    }
}

# Stops on an unconstrained endpoint, an unclocked register or a port
# without a delay.
proc check_constraints {} {
    set log $::reports/check_setup.log
    log_begin $log
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
    log_end
    set text [read_text $log]
    if {[regexp -line {^Warning.*$} $text line]} {
        error "check_setup: $line (see $log)"
    }
}

# Stops on a supply pin that no net reaches.
proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, such as [lindex $open 0]"
    }
}

# A clock tree stands once no clock pin of a register or clock gate hangs
# on the net of an input port.
proc clock_tree_exists {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                return 0
            }
        }
    }
    return 1
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}
