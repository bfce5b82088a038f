# ===========================================================================
# check_floorplan.tcl : floorplan, pin, layer and scan checks of a level
# ===========================================================================

set reported   {}
set failed     {}
set unmeasured {}

proc report {item figure target verdict {details {}}} {
    puts [format "%-22s %-36s %-30s %s" $item $figure $target $verdict]
    foreach line [lrange $details 0 4] {
        puts "    [plain_name $line]"
    }
    if {[llength $details] > 5} {
        puts "    ... [expr {[llength $details] - 5}] more"
    }
    lappend ::reported $item
    switch $verdict {
        FAIL  { lappend ::failed $item }
        ERROR { lappend ::unmeasured $item }
    }
}

proc verdict {ok} {
    expr {$ok ? "PASS" : "FAIL"}
}

# Measures a group of items at the global level. The items that an error
# leaves unmeasured are reported as ERROR, and the next group still runs.
proc measure {items body} {
    if {[catch {uplevel #0 $body} message]} {
        puts "ERROR: $message"
        foreach item $items {
            if {$item ni $::reported} {
                report $item "not measured" "" ERROR
            }
        }
    }
}

proc um {dbu} {
    expr {double($dbu) / $::dbu}
}

proc setting {name} {
    if {![$::settings eval [list info exists $name]]} {
        error "the flow settings $::settings_file give no $name"
    }
    $::settings eval [list set $name]
}

proc readable {path} {
    if {![file readable $path] || [file isdirectory $path]} {
        error "cannot read $path"
    }
    return $path
}

proc input_file {name default} {
    readable [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc rect {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc bbox {object} {
    rect [$object getBBox]
}

proc plain_name {name} {
    string map {\\ {}} $name
}

proc signal_layers {} {
    if {![regexp {^M(\d+)-M(\d+)$} [setting signal_layers] -> lowest highest]} {
        error "signal_layers [setting signal_layers] is not of the form Mi-Mj"
    }
    list $lowest $highest
}

proc expected_edge {level name} {
    if {$level eq "tile"} {
        return south
    }
    switch -glob -- $name {
        in_*   { return west }
        out_*  { return east }
        cfg_*  -
        clk    -
        rst_n  { return south }
        scan_* { return north }
    }
    return {}
}

# ---------------------------------------------------------------------------
# Net tracing
# ---------------------------------------------------------------------------

# Follows a net back through buffers, inverters and, for clocks, clock
# gates. Returns the source (a port name, or the driving cell's instance
# and pin) and the number of inversions on the way.
proc source_of {net {through_gates 0}} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list open $inversions]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return [list undriven $inversions]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } elseif {$through_gates && [regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
        }
    }
    error "net [$net getName] is not traced within 64 cells"
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $::clock_cache $net]} {
        dict set ::clock_cache $net [lindex [source_of $net 1] 0]
    }
    dict get $::clock_cache $net
}

# The chain elements that a net reaches through buffers and inverters: scan
# inputs of flip-flops, scan inputs of tiles and scan output ports.
proc chain_sinks {net} {
    set sinks {}
    set nets  [list $net]
    set seen  {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[regexp {^SDFH} $master] && $pin eq "SI"} {
                lappend sinks [list flop $inst]
            } elseif {$master eq "cdeq_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
                lappend sinks [list tile $inst $chain]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $sinks
}

# Walks one chain from a scan input port. Returns where it ends (a scan
# output port, or a fault) and its elements: flip-flops, or tile chains as
# {tile chain}.
proc walk_chain {port} {
    set net      [[$::block findBTerm $port] getNet]
    set elements {}
    set visited  {}
    while 1 {
        set sinks [chain_sinks $net]
        if {[llength $sinks] != 1} {
            return [list "[llength $sinks] scan inputs after [llength $elements] elements" $elements]
        }
        lassign [lindex $sinks 0] kind object chain
        switch $kind {
            port {
                return [list $object $elements]
            }
            flop {
                if {[dict exists $visited $object]} {
                    return [list "a loop at [$object getName]" $elements]
                }
                dict set visited $object 1
                lappend elements $object
                set net [[$object findITerm QN] getNet]
            }
            tile {
                if {[dict exists $visited "$object $chain"]} {
                    return [list "a loop at [$object getName]" $elements]
                }
                dict set visited "$object $chain" 1
                lappend elements [list [$object getName] $chain]
                set net [[$object findITerm "scan_out\[$chain\]"] getNet]
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Anything that cannot be read or found ends the check as a failure.
if {[catch {

set level $::env(FLOORPLAN_LEVEL)
if {$level ni {tile top}} {
    error "FLOORPLAN_LEVEL must be tile or top, not $level"
}
set design        cdeq_$level
set kit           $::env(FLOW_HOME)/platforms/asap7
set def_file      [input_file FLOORPLAN_DEF build/$design/place.def]
set netlist_file  [input_file FLOORPLAN_NETLIST build/$design/synth.v]
set settings_file [input_file FLOORPLAN_SETTINGS flow/settings/$level.tcl]

# The settings are read in an interpreter of their own, so that their
# names cannot overwrite this script's.
set settings [interp create]
$settings eval [list set kit $kit]
$settings eval [list source $settings_file]

foreach lef [list $kit/lef/asap7_tech_1x_201209.lef \
                 $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                 $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $kit/lef/fakeregfile_128x64.lef] {
    read_lef [readable $lef]
}
if {$level eq "top"} {
    read_lef [input_file FLOORPLAN_TILE_LEF build/cdeq_tile/views/cdeq_tile.lef]
}
read_def $def_file

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {[$block getName] ne $design} {
    error "$def_file holds [$block getName], not $design"
}
set die  [rect [$block getDieArea]]
set core [rect [$block getCoreArea]]
lassign $die dx0 dy0 dx1 dy1
lassign $core x0 y0 x1 y1
set clock_cache {}

# Instances by kind
set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set srams {}
set tiles {}
foreach inst $macros {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend srams $inst }
        cdeq_tile          { lappend tiles $inst }
        default            { error "unknown macro [$inst getName] of [[$inst getMaster] getName]" }
    }
}

} message]} {
    puts "ERROR: $message"
    puts "FLOORPLAN FAIL"
    exit 2
}

puts "floorplan check of $design: $def_file"
puts [format "%-22s %-36s %-30s %s" item figure target verdict]

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

measure {utilization.floorplan utilization.placed} {
    # Synthesized standard-cell area, from the netlist's instance lines.
    set channel [open $netlist_file]
    set synth_area  0.0
    set synth_cells 0
    set synth_flops 0
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell]} continue
        if {$cell eq "module"} continue
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "$netlist_file: cell $cell is in no LEF that was read"
        }
        if {[$master isBlock]} continue
        set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr synth_cells
        if {[regexp {^(DFF|SDF)} $cell]} {
            incr synth_flops
        }
    }
    close $channel

    # The layout keeps every flip-flop of its netlist, so a different count
    # means that the netlist is not the one that was placed.
    set placed_flops [llength [lsearch -all -regexp [lmap inst $cells {[$inst getMaster] getName}] {^(DFF|SDF)}]]
    if {$synth_cells == 0 || $synth_flops != $placed_flops} {
        error "$netlist_file holds $synth_cells cells and $synth_flops flip-flops, the layout $placed_flops flip-flops"
    }

    # Tap and end cells have no function and are left out, as in synthesis.
    set placed_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} continue
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }

    set core_area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]

    if {$level eq "tile"} {
        set free_area  $core_area
        set sram_area  0.0
        set target     58.0
        set core_label "core [format %.1f $core_area] um2"
    } else {
        set tile_area 0.0
        foreach inst $tiles {
            lassign [bbox $inst] left bottom right upper
            set tile_area [expr {$tile_area + [um [expr {$right - $left}]] * [um [expr {$upper - $bottom}]]}]
        }
        set free_area  [expr {$core_area - $tile_area}]
        set sram_area  [expr {12 * 280.9}]
        set target     53.0
        set core_label "free core [format %.1f $free_area] um2"
    }
    set floorplan_util [expr {100.0 * ($synth_area + $sram_area) / $free_area}]
    set placed_util    [expr {100.0 * ($placed_area + $sram_area) / $free_area}]

    set result [verdict [expr {abs($floorplan_util - $target) <= 3.0}]]
    report utilization.floorplan [format "%.1f%% (%.1f um2 synthesized)" $floorplan_util $synth_area] \
        [format "%.0f%% +- 3" $target] $result
    report utilization.placed [format "%.1f%% (%.1f um2 placed)" $placed_util $placed_area] \
        $core_label INFO
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

if {$level eq "tile"} {
    set items {outline.die}
} else {
    set items {outline.aspect outline.tiles outline.columns outline.orient outline.channels outline.spine
               outline.tile_pins}
}
measure $items {
    set die_width  [um [expr {$dx1 - $dx0}]]
    set die_height [um [expr {$dy1 - $dy0}]]

    if {$level eq "tile"} {
        report outline.die [format "%.3f x %.3f um" $die_width $die_height] "top level only" INFO
    } else {
        set aspect [expr {$die_width / $die_height}]
        report outline.aspect [format "%.4f (%.2f x %.2f um)" $aspect $die_width $die_height] \
            "2 +- 1%" [verdict [expr {abs($aspect - 2.0) <= 0.02}]]

        # Tiles by name, tile t in column floor(t / 2), even t in the north row.
        set missing {}
        foreach t {0 1 2 3 4 5 6 7} {
            set inst [$block findInst u_tile_$t]
            if {$inst eq "NULL"} {
                lappend missing u_tile_$t
            } else {
                set tile_inst($t) $inst
            }
        }
        report outline.tiles "[expr {8 - [llength $missing]}] of 8 tiles, [llength $tiles] in all" \
            "u_tile_0 to u_tile_7" [verdict [expr {![llength $missing] && [llength $tiles] == 8}]] \
            [lmap name $missing {string cat "$name not found"}]
        if {[llength $missing]} {
            error "the tile checks need all eight tiles"
        }

        set wrong {}
        foreach t {0 1 2 3 4 5 6 7} {
            lassign [bbox $tile_inst($t)] tx0($t) ty0($t) tx1($t) ty1($t)
        }
        foreach column {0 1 2 3} {
            set north [expr {2 * $column}]
            set south [expr {$north + 1}]
            if {$tx0($north) != $tx0($south)} {
                lappend wrong "u_tile_$north and u_tile_$south differ in x"
            }
            if {$ty0($north) <= $ty1($south)} {
                lappend wrong "u_tile_$north is not north of u_tile_$south"
            }
            if {$column > 0 && $tx0($north) <= $tx1([expr {$north - 2}])} {
                lappend wrong "u_tile_$north is not east of u_tile_[expr {$north - 2}]"
            }
        }
        foreach t {2 4 6 3 5 7} {
            set first [expr {$t % 2}]
            if {$ty0($t) != $ty0($first)} {
                lappend wrong "u_tile_$t is not in the row of u_tile_$first"
            }
        }
        report outline.columns "[expr {[llength $wrong] ? "not 4 x 2" : "4 columns x 2 rows"}]" \
            "tile t in column t/2" [verdict [expr {![llength $wrong]}]] $wrong

        set wrong {}
        foreach t {0 1 2 3 4 5 6 7} {
            set expected [expr {$t % 2 ? "MX" : "R0"}]
            if {[$tile_inst($t) getOrient] ne $expected} {
                lappend wrong "u_tile_$t in [$tile_inst($t) getOrient], not $expected"
            }
        }
        report outline.orient "[expr {8 - [llength $wrong]}] of 8 as planned" "north R0, south MX" \
            [verdict [expr {![llength $wrong]}]] $wrong

        set widest 0
        foreach column {1 2 3} {
            set gap [um [expr {$tx0([expr {2 * $column}]) - $tx1([expr {2 * $column - 2}])}]]
            set widest [expr {max($widest, $gap)}]
        }
        report outline.channels [format "%.2f um widest" $widest] "12 um at most" \
            [verdict [expr {$widest <= 12.0}]]

        set spine_low  [tcl::mathfunc::max {*}[lmap t {1 3 5 7} {set ty1($t)}]]
        set spine_high [tcl::mathfunc::min {*}[lmap t {0 2 4 6} {set ty0($t)}]]
        set spine [um [expr {$spine_high - $spine_low}]]
        report outline.spine [format "%.2f um high" $spine] "12 um at most" \
            [verdict [expr {$spine > 0 && $spine <= 12.0}]]

        # Every signal pin of a tile lies on its edge at the spine.
        set wrong {}
        foreach t {0 1 2 3 4 5 6 7} {
            set edge [expr {$t % 2 ? $ty1($t) : $ty0($t)}]
            foreach iterm [$tile_inst($t) getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                lassign [bbox $iterm] px0 py0 px1 py1
                if {($t % 2 && $py1 != $edge) || (!($t % 2) && $py0 != $edge)} {
                    lappend wrong "u_tile_$t/[[$iterm getMTerm] getName] away from the spine"
                }
            }
        }
        report outline.tile_pins "[expr {[llength $wrong] ? [llength $wrong] : "no"}] pins away" \
            "every tile pin at the spine" [verdict [expr {![llength $wrong]}]] $wrong
    }
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

if {$level eq "tile"} {
    set items {macro.count}
} else {
    set items {macro.count macro.fixed macro.grid macro.core macro.overlap macro.orient macro.halo}
}
measure $items {
    if {$level eq "tile"} {
        report macro.count "[llength $macros] macros" none [verdict [expr {![llength $macros]}]]
    } else {
        set corner_turn [lsearch -all -inline -regexp [lmap s $srams {plain_name [$s getName]}] {^u_corner_turn[./]}]
        set reorder     [lsearch -all -inline -regexp [lmap s $srams {plain_name [$s getName]}] {^u_reorder[./]}]
        set ok [expr {[llength $srams] == 12 && [llength $corner_turn] == 8 && [llength $reorder] == 4 && [llength $tiles] == 8}]
        report macro.count "[llength $srams] SRAMs ([llength $corner_turn] + [llength $reorder]), [llength $tiles] tiles" \
            "8 + 4 SRAMs, 8 tiles" [verdict $ok]

        set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
        set unfixed {}
        set off_grid {}
        set outside {}
        foreach inst $macros {
            if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
                lappend unfixed "[$inst getName] [$inst getPlacementStatus]"
            }
            lassign [bbox $inst] mx0 my0 mx1 my1
            if {$mx0 % $grid || $my0 % $grid || $mx1 % $grid || $my1 % $grid} {
                lappend off_grid [$inst getName]
            }
            if {$mx0 < $x0 || $my0 < $y0 || $mx1 > $x1 || $my1 > $y1} {
                lappend outside [$inst getName]
            }
        }
        report macro.fixed "[expr {[llength $macros] - [llength $unfixed]}] of [llength $macros] fixed" \
            FIXED [verdict [expr {![llength $unfixed]}]] $unfixed
        report macro.grid "[expr {[llength $macros] - [llength $off_grid]}] of [llength $macros] on grid" \
            "[um $grid] um grid" [verdict [expr {![llength $off_grid]}]] $off_grid
        report macro.core "[expr {[llength $macros] - [llength $outside]}] of [llength $macros] inside" \
            "inside the core" [verdict [expr {![llength $outside]}]] $outside

        set overlaps {}
        for {set i 0} {$i < [llength $macros]} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
                set a [lindex $macros $i]
                set b [lindex $macros $j]
                if {[overlap [bbox $a] [bbox $b]]} {
                    lappend overlaps "[$a getName] overlaps [$b getName]"
                }
            }
        }
        report macro.overlap "[llength $overlaps] overlaps" none [verdict [expr {![llength $overlaps]}]] $overlaps

        # The corner-turn SRAMs stand in two columns west of the tiles, the
        # westmost mirrored so that its pins face the channel between them. The
        # reorder SRAMs stand in one column east of the tiles.
        set wrong {}
        set tiles_west [tcl::mathfunc::min {*}[lmap t $tiles {lindex [bbox $t] 0}]]
        set tiles_east [tcl::mathfunc::max {*}[lmap t $tiles {lindex [bbox $t] 2}]]
        set west_columns [lsort -integer -unique [lmap s $srams {
            if {![regexp {^u_corner_turn[./]} [plain_name [$s getName]]]} continue
            lindex [bbox $s] 0
        }]]
        foreach inst $srams {
            set name [plain_name [$inst getName]]
            set sx0  [lindex [bbox $inst] 0]
            set sx1  [lindex [bbox $inst] 2]
            if {[regexp {^u_corner_turn[./]} $name]} {
                set expected [expr {$sx0 == [lindex $west_columns 0] ? "MY" : "R0"}]
                if {$sx1 > $tiles_west} {
                    lappend wrong "$name not west of the tiles"
                }
            } else {
                set expected R0
                if {$sx0 < $tiles_east} {
                    lappend wrong "$name not east of the tiles"
                }
            }
            if {[$inst getOrient] ne $expected} {
                lappend wrong "$name in [$inst getOrient], not $expected"
            }
        }
        if {[llength $west_columns] != 2} {
            lappend wrong "corner-turn SRAMs in [llength $west_columns] columns, not 2"
        }
        report macro.orient "[llength $wrong] faults" "west MY, others R0" \
            [verdict [expr {![llength $wrong]}]] $wrong

        # No standard cell within the halo of a macro. The tiles may keep a
        # narrower halo in x (tile_halo_x), since they have no side pins.
        set halo_x [expr {round([setting macro_halo_x] * $dbu)}]
        set halo_y [expr {round([setting macro_halo_y] * $dbu)}]
        set tile_halo_x $halo_x
        if {[$::settings eval {info exists tile_halo_x}]} {
            set tile_halo_x [expr {round([setting tile_halo_x] * $dbu)}]
        }
        set keep_out [lmap inst $macros {
            lassign [bbox $inst] mx0 my0 mx1 my1
            set hx [expr {[[$inst getMaster] getName] eq "cdeq_tile" ? $tile_halo_x : $halo_x}]
            list [expr {$mx0 - $hx}] [expr {$my0 - $halo_y}] [expr {$mx1 + $hx}] [expr {$my1 + $halo_y}] [$inst getName]
        }]
        set intruders {}
        foreach inst $cells {
            set box [bbox $inst]
            foreach zone $keep_out {
                if {[overlap $box $zone]} {
                    lappend intruders "[$inst getName] in the halo of [lindex $zone 4]"
                }
            }
        }
        report macro.halo "[llength $intruders] cells in halos" \
            "halo [um $halo_x] (tiles [um $tile_halo_x]) x [um $halo_y] um clear" \
            [verdict [expr {![llength $intruders]}]] $intruders
    }
}

# ---------------------------------------------------------------------------
# Pin sides and layers
# ---------------------------------------------------------------------------

measure {pins.side pins.layer} {
    lassign [signal_layers] lowest highest

    # A pin on the west or east edge is on a horizontal layer, and one on the
    # south or north edge on a vertical layer, within the signal layers.
    set wrong_side  {}
    set wrong_layer {}
    set pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr pins
        set name [$bterm getName]
        set edge [expected_edge $level $name]
        if {$edge eq ""} {
            lappend wrong_side "$name has no planned edge"
            continue
        }
        set bpins [$bterm getBPins]
        if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
            lappend wrong_side "$name is not placed"
            continue
        }
        lassign [bbox $bterm] px0 py0 px1 py1
        switch $edge {
            west  { set on_edge [expr {$px0 <= $dx0}] }
            east  { set on_edge [expr {$px1 >= $dx1}] }
            south { set on_edge [expr {$py0 <= $dy0}] }
            north { set on_edge [expr {$py1 >= $dy1}] }
        }
        if {!$on_edge} {
            lappend wrong_side "$name not on the $edge edge"
        }
        set direction [expr {$edge in {west east} ? "HORIZONTAL" : "VERTICAL"}]
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set routing_level [$layer getRoutingLevel]
                if {[$layer getDirection] ne $direction || $routing_level < $lowest || $routing_level > $highest} {
                    lappend wrong_layer "$name on [$layer getName]"
                }
            }
        }
    }
    report pins.side "[expr {$pins - [llength $wrong_side]}] of $pins on their edge" \
        [expr {$level eq "tile" ? "south" : "interface, section 1"}] \
        [verdict [expr {![llength $wrong_side]}]] $wrong_side
    report pins.layer "[expr {$pins - [llength $wrong_layer]}] of $pins on allowed layers" \
        "M$lowest-M$highest, across the edge" [verdict [expr {![llength $wrong_layer]}]] $wrong_layer
}

if {$level eq "tile"} {
    measure {pins.clk} {
        set clk [$block findBTerm clk]
        if {$clk eq "NULL"} {
            error "the tile has no clk port"
        }
        lassign [bbox $clk] cx0 cy0 cx1 cy1
        set offset [um [expr {($cx0 + $cx1) / 2.0 - ($dx0 + $dx1) / 2.0}]]
        report pins.clk [format "%+.3f um from the middle" $offset] "within 1 um" \
            [verdict [expr {abs($offset) <= 1.0}]]
    }
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

measure {layers.top} {
    lassign [signal_layers] lowest highest
    set planned_top [expr {$level eq "tile" ? 5 : 7}]
    report layers.top "M$highest" "M$planned_top" [verdict [expr {$highest == $planned_top}]]
}

# At least a third of the M7 tracks lie under routing blockages, in bands
# that span the core and repeat at an even pitch.
if {$level eq "top"} {
    measure {layers.m7} {
        set m7     [$tech findLayer M7]
        set tracks [$block findTrackGrid $m7]
        if {$tracks eq "NULL"} {
            error "the top has no M7 tracks"
        }
        set pitch [$m7 getPitch]
        set bands {}
        set short {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] ne $m7} continue
            lassign [rect $box] bx0 by0 bx1 by1
            if {$by0 > $y0 || $by1 < $y1} {
                lappend short [format "band at x %.3f um spans %.2f to %.2f um" [um $bx0] [um $by0] [um $by1]]
            }
            lappend bands [list $bx0 $bx1]
        }
        set bands [lsort -integer -index 0 $bands]

        set covered 0
        set grid_x [$tracks getGridX]
        foreach x $grid_x {
            foreach band $bands {
                if {$x >= [lindex $band 0] && $x <= [lindex $band 1]} {
                    incr covered
                    break
                }
            }
        }
        set share [expr {[llength $grid_x] ? 100.0 * $covered / [llength $grid_x] : 0.0}]

        set uneven {}
        if {[llength $bands] < 2} {
            lappend uneven "[llength $bands] bands"
        } else {
            set spacings {}
            set widths   {}
            foreach band $bands {
                lappend widths [expr {[lindex $band 1] - [lindex $band 0]}]
            }
            for {set i 1} {$i < [llength $bands]} {incr i} {
                lappend spacings [expr {[lindex $bands $i 0] - [lindex $bands $i-1 0]}]
            }
            foreach {label values} [list spacing $spacings width $widths] {
                set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
                if {$spread > 2 * $pitch} {
                    lappend uneven [format "band %s varies by %.3f um" $label [um $spread]]
                }
            }
        }
        # No supply shape of the top, wire or via, reaches M7 inside a band.
        set intruders {}
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} continue
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia]} {
                        set via [$sbox getTechVia]
                        if {$via eq "NULL"} {
                            set via [$sbox getBlockVia]
                        }
                        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    } else {
                        set layers [list [[$sbox getTechLayer] getName]]
                    }
                    if {"M7" ni $layers} continue
                    foreach band $bands {
                        if {[$sbox xMax] > [lindex $band 0] && [$sbox xMin] < [lindex $band 1]} {
                            lappend intruders [format "%s on M7 at %.3f %.3f um, in the band from %.3f um" \
                                [$net getName] [um [$sbox xMin]] [um [$sbox yMin]] [um [lindex $band 0]]]
                            break
                        }
                    }
                }
            }
        }
        report layers.m7 [format "%.1f%% of %d tracks, %d bands, %d supply shapes in them" \
                $share [llength $grid_x] [llength $bands] [llength $intruders]] \
            "a third to 35.3%, even bands, clear" \
            [verdict [expr {3 * $covered >= [llength $grid_x] && $share <= 100.0 / 3 + 2.0
                            && ![llength $uneven] && ![llength $short]
                            && ![llength $intruders]}]] \
            [concat $uneven $short $intruders]
    }
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

measure {scan.flops} {
    set flops {}
    set plain {}
    set gates {}
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[regexp {^SDFH} $master]} {
            lappend flops $inst
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            lappend plain "[$inst getName] is $master"
        } elseif {[regexp {^ICG} $master]} {
            lappend gates $inst
        }
    }
    report scan.flops "[llength $flops] of [expr {[llength $flops] + [llength $plain]}] are SDFH" \
        "every flip-flop" [verdict [expr {![llength $plain] && [llength $flops]}]] $plain
}

measure {scan.enable} {
    set wrong {}
    foreach inst [concat $flops $gates] {
        lassign [source_of [[$inst findITerm SE] getNet]] source inversions
        if {$source ne "scan_en" || $inversions % 2} {
            lappend wrong "[$inst getName]/SE from $source[expr {$inversions % 2 ? ", inverted" : ""}]"
        }
    }
    report scan.enable "[expr {[llength $flops] + [llength $gates] - [llength $wrong]}] of [expr {[llength $flops] + [llength $gates]}] SE on scan_en" \
        "flip-flops and clock gates" [verdict [expr {![llength $wrong]}]] $wrong
}

measure {scan.chains scan.clocks scan.sync} {
    # A scan input still tied off, or looped back from its own flip-flop as
    # the top places them, means that the chains are not stitched yet.
    set tied 0
    foreach inst $flops {
        set source [lindex [source_of [[$inst findITerm SI] getNet]] 0]
        if {[regexp {/(L|H)$} $source] || $source in {open undriven} || $source eq "[$inst getName]/QN"} {
            incr tied
        }
    }

    if {$tied == [llength $flops]} {
        report scan.chains "chains not stitched" "stitched chains" NOTE \
            [list "$tied scan inputs tied off or looped to their own flip-flop"]
    } else {
        if {$level eq "tile"} {
            set chain_ports {0 1 2 3}
        } else {
            set chain_ports {0 1 2 3 4 5 6 7 8 9 10 11}
        }
        set faults    {}
        set clock_mix {}
        set sync_end  {}
        set on_chain  0
        set lengths   {}
        foreach chain $chain_ports {
            if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL"} {
                lappend faults "no port scan_in\[$chain\]"
                continue
            }
            lassign [walk_chain "scan_in\[$chain\]"] end elements
            if {$end ne "scan_out\[$chain\]"} {
                lappend faults "chain $chain ends on $end"
            }

            # At the top, chain t runs through the four chains of tile t, and
            # the others hold the top's own flip-flops.
            set own [lmap element $elements {
                if {[llength $element] == 2} continue
                set element
            }]
            if {$level eq "top" && $chain < 8} {
                set expected [lmap k {0 1 2 3} {list u_tile_$chain $k}]
                if {$elements ne $expected} {
                    lappend faults "chain $chain holds $elements, not the chains of u_tile_$chain"
                }
                continue
            }
            if {[llength $own] != [llength $elements] || ![llength $own]} {
                lappend faults "chain $chain holds [llength $own] flip-flops of [llength $elements] elements"
                continue
            }
            incr on_chain [llength $own]
            lappend lengths [llength $own]

            set clocks [lsort -unique [lmap inst $own {clock_of $inst}]]
            if {$level eq "top"} {
                set planned [expr {$chain == 11 ? "cfg_clk" : "clk"}]
            } else {
                set planned clk
            }
            if {$clocks ne $planned} {
                lappend clock_mix "chain $chain clocked by [join $clocks {, }], not $planned"
            }

            set last [plain_name [[lindex $own end] getName]]
            if {[regexp {_sync[./]meta(\[\d+\])?(\$|$)} $last]} {
                lappend sync_end "chain $chain ends on $last"
            }
        }
        if {$on_chain != [llength $flops]} {
            lappend faults "[expr {[llength $flops] - $on_chain}] flip-flops on no chain"
        }
        report scan.chains "[llength $chain_ports] chains, flip-flops [join $lengths /]" \
            [expr {$level eq "tile" ? "4 chains" : "8 tile, 3 clk, 1 cfg_clk"}] \
            [verdict [expr {![llength $faults]}]] $faults
        report scan.clocks "[llength $clock_mix] mixed" "one clock a chain" \
            [verdict [expr {![llength $clock_mix]}]] $clock_mix
        report scan.sync "[llength $sync_end] end on a first stage" "none" \
            [verdict [expr {![llength $sync_end]}]] $sync_end
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $failed]} {
    puts "failed: [join $failed {, }]"
}
if {[llength $unmeasured]} {
    puts "not measured: [join $unmeasured {, }]"
}
if {[llength $failed] || [llength $unmeasured]} {
    puts "FLOORPLAN FAIL"
    exit [expr {[llength $unmeasured] ? 2 : 1}]
}
puts "FLOORPLAN PASS"
