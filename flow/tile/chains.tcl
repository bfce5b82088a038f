# ===========================================================================
# chains.tcl : tile scan chains stitched by location
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------------------
# Scan flip-flops and their tie cells
# ---------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# Each SI still reads a tie cell of its own from the swap. Ties that serve
# nothing else go with it.
set removed 0
foreach inst $flops {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    [$inst findITerm SI] disconnect
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {!$loads && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
            incr removed
        }
        odb::dbNet_destroy $net
    }
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# Chain i takes the i-th horizontal band of flip-flops from the south, with
# equal counts, and runs west to east through it in columns, up one column
# and down the next, so that every hop stays short.
set column_width [expr {round($scan_column_width * $dbu)}]
set ranked [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[center $inst] }]]
set per_chain [expr {([llength $ranked] + $scan_chains - 1) / $scan_chains}]

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $ranked [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set columns {}
    foreach entry $band {
        dict lappend columns [expr {[lindex $entry 1] / $column_width}] $entry
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set entries [lsort -integer -index 2 [dict get $columns $column]]
        if {!$upward} {
            set entries [lreverse $entries]
        }
        lappend order {*}[lmap entry $entries { lindex $entry 0 }]
        set upward [expr {!$upward}]
    }
    lappend chains $order
}

# Every chain ends on a register that reset sets, so that no scan output is
# unknown after a reset. The one nearest the chain's end moves there.
proc reset_register {inst} {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::scan_reset_registers {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set last [lindex $order end]
    if {[reset_register $last]} continue
    lassign [center $last] x0 y0
    set tail {}
    set best 0
    foreach inst $order {
        if {![reset_register $inst]} continue
        lassign [center $inst] x1 y1
        set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$tail eq "" || $distance < $best} {
            set tail $inst
            set best $distance
        }
    }
    if {$tail eq ""} {
        error "chains: chain $chain holds no register that reset sets"
    }
    set position [lsearch -exact $order $tail]
    lset chains $chain [linsert [lreplace $order $position $position] end $tail]
}

set hops 0.0
foreach order $chains {
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        lassign [center $from] x0 y0
        lassign [center $to] x1 y1
        set hops [expr {$hops + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    }
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

# scan_in gets a buffer beside its pin. The buffer that drives scan_out from
# a tie cell in the netlist is moved to the last flip-flop of the chain.
set input_buffer [[ord::get_db] findMaster $scan_port_buffer]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]

    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer [odb::dbInst_create $block $input_buffer scan_in_buffer_$chain]
    set pin_box [lindex [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBoxes] 0]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $net

    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $net
        }
    }

    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set drivers {}
    foreach iterm [$out_net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1} {
        error "chains: scan_out\[$chain\] has [llength $drivers] drivers"
    }
    set input [[lindex $drivers 0] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    if {[llength [$old getITerms]] == 1} {
        foreach iterm [$old getITerms] {
            odb::dbInst_destroy [$iterm getInst]
            incr removed
        }
        odb::dbNet_destroy $old
    }
    lappend lengths [llength $order]
}
puts [format "chains: %d flip-flops in chains of %s, %.0f um between them, %d tie cells removed" \
    [llength $flops] [join $lengths {, }] $hops $removed]

# ---------------------------------------------------------------------------
# Chain order for the scan flush test
# ---------------------------------------------------------------------------

set channel [open $build/scan_chains.txt w]
puts $channel "# scan_chains.txt : shift order of the tile chains, written by flow/tile/chains.tcl"
puts $channel "# chain position instance (flat name as in the netlist, without escapes)"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set position 0
    foreach inst [lindex $chains $chain] {
        puts $channel "$chain $position [string map {\\ {}} [$inst getName]]"
        incr position
    }
}
close $channel

# ---------------------------------------------------------------------------
# Repair and legal placement
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design_ports
detailed_placement
check_placement -verbose
global_connect
