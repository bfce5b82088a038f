# ===========================================================================
# read_handoff.tcl : hand-off views read back in sta and openroad
# ===========================================================================

set faults 0

proc figure {name value} {
    puts "figure $name $value"
}

proc fault {text} {
    puts "fault $text"
    incr ::faults
}

proc plain_name {name} {
    string map {\\ {}} $name
}

proc view_file {name} {
    set path [file join $::views $name]
    if {![file readable $path] || [file isdirectory $path]} {
        error "missing view $path"
    }
    return $path
}

proc kit_file {path} {
    if {![file readable $path]} {
        error "missing kit file $path"
    }
    return $path
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc ps {value} {
    format %.1f $value
}

# ---------------------------------------------------------------------------
# Timing of a level at one corner and mode (sta)
# ---------------------------------------------------------------------------

# One corner a session, with the kit's views of that corner alone, as the
# views session wrote the timing models.
proc read_kit_corner {corner} {
    set nldm $::kit/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {SIMPLE 211120 INVBUF 220122 AO 211120 OA 211120} {
            read_liberty [kit_file $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz]
        }
        read_liberty [kit_file $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
}

# Drivers without parasitics, split into those whose net reaches a load
# and those left open, which the extractor writes no net for.
proc unannotated_drivers {} {
    sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> count] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "no parasitic annotation summary"
    }
    set names {}
    set listing 0
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ unannotated} $line]} {
            set listing 1
        } elseif {[regexp {^Found \d+ partially} $line]} {
            set listing 0
        } elseif {$listing && [string trim $line] ne ""} {
            lappend names [string trim $line]
        }
    }
    if {[llength $names] != $count} {
        error "the annotation report lists [llength $names] of $count unannotated drivers"
    }
    set loaded {}
    set open {}
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "unannotated driver $name is not found in the netlist"
        }
        set net [$pin net]
        set loads 0
        if {$net ne "NULL"} {
            incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {$loads} {
            lappend loaded [plain_name $name]
        } else {
            lappend open [plain_name $name]
        }
    }
    list $loaded $open $partial
}

proc unconstrained_endpoints {} {
    sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    if {[string trim $text] eq ""} {
        return [list 0 {}]
    }
    if {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> count]} {
        error "unparsed check_setup output: [string range $text 0 200]"
    }
    set names {}
    foreach line [lrange [split $text \n] 1 end] {
        if {[string trim $line] ne ""} {
            lappend names [string trim $line]
        }
    }
    list $count $names
}

proc timed_checks {} {
    set count 0
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_check]} {
            incr count
        }
    }
    return $count
}

proc read_timing {} {
    set corner [string toupper [setting HANDOFF_CORNER]]
    set mode   [setting HANDOFF_MODE]
    set suffix [string tolower $corner]
    if {$corner ni {SS TT FF} || $mode ni {func shift}} {
        error "no timing read at corner $corner in mode $mode"
    }

    read_kit_corner $corner
    if {$::level eq "top"} {
        read_liberty [kit_file $::kit/lib/NLDM/fakeregfile_128x64.lib]
        read_liberty [view_file cdeq_tile_$suffix.lib]
    }

    read_verilog [view_file $::design.v]
    link_design $::design

    # Tap and fill cells have no timing view. Any other cell without one
    # would leave a hole in the paths.
    set instances 0
    set boxes [dict create]
    set iterator [sta::leaf_instance_iterator]
    while {[$iterator has_next]} {
        set inst [$iterator next]
        incr instances
        if {[$inst liberty_cell] eq "NULL"} {
            dict incr boxes [get_name [$inst cell]]
        }
    }
    $iterator finish
    figure instances $instances
    figure nets [llength [get_nets -hierarchical *]]
    figure ports [llength [get_ports *]]
    figure cells_without_timing [tcl::mathop::+ 0 {*}[dict values $boxes]]
    foreach master [dict keys $boxes] {
        if {![regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
            fault "[dict get $boxes $master] instances of $master have no timing view"
        }
    }

    set spef [view_file ${::design}_$suffix.spef]
    set channel [open $spef]
    set spef_nets 0
    while {[gets $channel line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            incr spef_nets
        }
    }
    close $channel
    read_spef $spef
    lassign [unannotated_drivers] loaded open partial
    figure spef_nets $spef_nets
    figure unannotated_loaded [llength $loaded]
    figure unannotated_open [llength $open]
    figure partially_annotated $partial
    if {[llength $loaded]} {
        fault "[llength $loaded] drivers with loads have no parasitics in [file tail $spef], first [lindex $loaded 0]"
    }
    if {$partial} {
        fault "$partial drivers are partly annotated in [file tail $spef]"
    }
    foreach name [lrange $open 0 4] {
        puts "open driver without parasitics: $name"
    }

    # OpenSTA disables the kit clock gate's CLK to GCLK arc once SE is a
    # constant 1, so with scan_en held high in shift no rising clk edge
    # reaches a register. Holding SE of the gates at 0 passes the clock as
    # in the functional mode; it is set before the constraints, whose port
    # budgets measure the tree.
    set gate_enables {}
    if {$mode eq "shift"} {
        set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
        set gate_enables [get_pins -quiet -of_objects $gates -filter "name == SE"]
        figure clock_gates_held [llength $gate_enables]
        if {[llength $gate_enables]} {
            set_case_analysis 0 $gate_enables
        }
    }

    # The constraints take their port budgets from the clock tree in the
    # layout, which they measure only once told that it is built.
    set ::clock_tree_built 1
    read_sdc [view_file $::design.$mode.sdc]
    set_propagated_clock [all_clocks]
    figure clocks [join [lsort [lmap clock [all_clocks] {get_name $clock}]] ,]

    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    foreach {name value} [list worst_setup_ps $setup worst_hold_ps $hold] {
        if {![string is double -strict $value] || abs($value) > 1e20} {
            fault "$name is $value: no timed path"
            figure $name -
        } else {
            figure $name [ps $value]
        }
    }
    set checks [timed_checks]
    figure timed_checks $checks
    if {$checks == 0} {
        fault "no endpoint has a timing check"
    }
    lassign [unconstrained_endpoints] count first
    figure unconstrained_endpoints $count
    foreach name [lrange $first 0 9] {
        puts "unconstrained endpoint: $name"
    }

    report_checks -path_delay max -digits 1
    report_checks -path_delay min -digits 1

    if {[llength $gate_enables]} {
        unset_case_analysis $gate_enables
        figure timed_checks_scan_en_alone [timed_checks]
    }
}

# ---------------------------------------------------------------------------
# Timing models of a level (sta)
# ---------------------------------------------------------------------------

proc read_library {} {
    set pin_sets {}
    foreach corner {ss tt ff} {
        set name ${::design}_$corner
        read_liberty [view_file $name.lib]
        if {[sta::find_liberty $name] eq "NULL"} {
            error "$name.lib holds no library $name"
        }
        set cells [get_lib_cells -quiet $name/*]
        if {[llength $cells] != 1 || [get_name $cells] ne $::design} {
            fault "$name.lib holds the cells [get_name $cells], not $::design alone"
            continue
        }

        set signal {}
        set supply 0
        set ports [$cells liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {[$port is_pwr_gnd]} {
                incr supply
            } elseif {[$port is_bus]} {
                set members [$port member_iterator]
                while {[$members has_next]} {
                    lappend signal [[$members next] name]
                }
                $members finish
            } else {
                lappend signal [$port name]
            }
        }
        $ports finish

        set arc_sets [$cells timing_arc_sets]
        set arcs 0
        foreach arc_set $arc_sets {
            incr arcs [llength [$arc_set timing_arcs]]
        }
        figure library_${corner}_cell [get_name $cells]
        figure library_${corner}_pins [expr {[llength $signal] + $supply}]
        figure library_${corner}_signal_pins [llength $signal]
        figure library_${corner}_supply_pins $supply
        figure library_${corner}_arc_sets [llength $arc_sets]
        figure library_${corner}_arcs $arcs
        if {$arcs == 0} {
            fault "$name.lib has no timing arcs"
        }
        lappend pin_sets [lsort $signal]
    }
    if {[llength [lsort -unique $pin_sets]] > 1} {
        fault "the corners' models differ in their pins"
    }
}

# ---------------------------------------------------------------------------
# Abstracts of both levels (openroad)
# ---------------------------------------------------------------------------

proc um {dbu} {
    format %.3f [expr {double($dbu) / $::dbu}]
}

proc pin_edges {box width height} {
    set edges {}
    if {[$box yMax] == $height} { lappend edges north }
    if {[$box yMin] == 0}       { lappend edges south }
    if {[$box xMax] == $width}  { lappend edges east }
    if {[$box xMin] == 0}       { lappend edges west }
    return $edges
}

proc report_macro {prefix master} {
    set width  [$master getWidth]
    set height [$master getHeight]
    figure ${prefix}_size "[um $width] x [um $height]"

    set by_layer [dict create]
    set by_edge  [dict create north 0 south 0 east 0 west 0]
    set signal 0
    set inside {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set layers {}
        set edges  {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} {
                    lappend layers [$layer getName]
                }
                lappend edges {*}[pin_edges $box $width $height]
            }
        }
        set layers [lsort -unique $layers]
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies "[$mterm getName] [string tolower [$mterm getSigType]] [join $layers /]"
            continue
        }
        incr signal
        foreach layer $layers {
            dict incr by_layer $layer
        }
        set edges [lsort -unique $edges]
        if {![llength $edges]} {
            lappend inside [$mterm getName]
        }
        foreach edge $edges {
            dict incr by_edge $edge
        }
    }
    figure ${prefix}_signal_pins $signal
    figure ${prefix}_pins_by_layer [join [lmap {layer count} [lsort -stride 2 -dictionary $by_layer] {
        string cat $layer " " $count
    }] ", "]
    figure ${prefix}_pins_by_edge [join [lmap {edge count} $by_edge {string cat $edge " " $count}] ", "]
    figure ${prefix}_supply_pins [join $supplies ", "]
    if {[llength $inside]} {
        fault "$prefix: [llength $inside] signal pins reach no edge, first [lindex $inside 0]"
    }
    if {![llength $supplies]} {
        fault "$prefix: no supply pins"
    }

    set obstruction_layers {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL"} {
            lappend obstruction_layers [[$box getTechLayer] getName]
        }
    }
    figure ${prefix}_obstruction_layers [join [lsort -unique -dictionary $obstruction_layers] ,]
    return $supplies
}

# Tracks of the reserved layer across the macro, as the chip makes them
# from the kit's track file with the macro at the origin, and whose wire
# lies inside the outline. A track is taken where a wire of minimum width
# on it would come within minimum spacing of an obstruction or a pin.
proc reserved_tracks {master} {
    set channel [open [kit_file $::kit/openRoad/make_tracks.tcl]]
    set text [read $channel]
    close $channel
    set settings [interp create]
    $settings eval [list set kit $::kit]
    $settings eval [list source $::top_settings]
    set layer_name [$settings eval set reserve_layer]
    set share      [$settings eval set reserve_share]
    set band_pitch [$settings eval set reserve_pitch]
    set band_shift [$settings eval set reserve_shift]
    interp delete $settings

    if {![regexp "make_tracks\\s+$layer_name\\s+-x_offset\\s+(\\S+)\\s+-x_pitch\\s+(\\S+)" $text -> offset pitch]} {
        error "the kit's track file gives no x tracks for $layer_name"
    }
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set first [expr {round($offset * $::dbu)}]
    set step  [expr {round($pitch * $::dbu)}]
    set half  [expr {[$layer getWidth] / 2}]
    set reach [expr {$half + [$layer getSpacing]}]
    set count [expr {([$master getWidth] - $half - $first) / $step + 1}]

    set taken_by_obstruction [lrepeat $count 0]
    set taken [lrepeat $count 0]
    set boxes {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer} {
            lappend boxes [list obstruction $box]
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $layer} {
                    lappend boxes [list pin $box]
                }
            }
        }
    }
    foreach entry $boxes {
        lassign $entry kind box
        set low  [expr {max(0, ([$box xMin] - $reach - $first) / $step + 1)}]
        set high [expr {min($count - 1, ([$box xMax] + $reach - $first + $step - 1) / $step - 1)}]
        for {set k $low} {$k <= $high} {incr k} {
            lset taken $k 1
            if {$kind eq "obstruction"} {
                lset taken_by_obstruction $k 1
            }
        }
    }
    set free_of_obstruction [expr {$count - [tcl::mathop::+ {*}$taken_by_obstruction]}]
    set free [expr {$count - [tcl::mathop::+ {*}$taken]}]

    # Bands placed as the floorplan placed them: one in each whole pitch,
    # together at least the share of every track and one track more a band,
    # each with its west edge where a band of the share of its own pitch
    # would stand, moved east by the settings' reserve_shift tracks
    set pitch_tracks [expr {round($band_pitch * $::dbu / $step)}]
    set bands [expr {$count / $pitch_tracks}]
    set share_tracks [expr {round($pitch_tracks * $share)}]
    set band_tracks  [expr {$bands ? int(ceil($count * $share / $bands)) + 1 : 0}]
    set start [expr {($count - $bands * $pitch_tracks) / 2 + ($pitch_tracks - $share_tracks) / 2 + $band_shift}]
    set reserved 0
    set open 0
    set closed {}
    for {set band 0} {$band < $bands} {incr band} {
        for {set k 0} {$k < $band_tracks} {incr k} {
            set track [expr {$start + $band * $pitch_tracks + $k}]
            incr reserved
            if {[lindex $taken $track]} {
                lappend closed [um [expr {$first + $track * $step}]]
            } else {
                incr open
            }
        }
    }

    figure top_m7_tracks $count
    figure top_m7_free_of_obstruction [format "%d (%.1f%%)" $free_of_obstruction [expr {100.0 * $free_of_obstruction / $count}]]
    figure top_m7_free_of_obstruction_and_pins [format "%d (%.1f%%)" $free [expr {100.0 * $free / $count}]]
    figure top_m7_reserved_open [format "%d of %d in %d bands" $open $reserved $bands]
    if {$bands == 0 || $open != $reserved} {
        fault "[llength $closed] reserved $layer_name tracks are taken, first at x [lindex $closed 0] um"
    }
    if {$free_of_obstruction < $share * $count} {
        fault "only $free_of_obstruction of $count $layer_name tracks are free of obstructions"
    }
}

proc read_abstracts {} {
    set lef $::kit/lef
    foreach path [list $lef/asap7_tech_1x_201209.lef \
                       $lef/asap7sc7p5t_28_R_1x_220121a.lef \
                       $lef/asap7sc7p5t_28_L_1x_220121a.lef \
                       $lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                       $lef/fakeregfile_128x64.lef] {
        read_lef [kit_file $path]
    }
    read_lef [view_file cdeq_tile.lef]
    read_lef [view_file cdeq_top.lef]

    set db [ord::get_db]
    set ::dbu [[$db getTech] getDbUnitsPerMicron]
    foreach {prefix name} {tile cdeq_tile top cdeq_top sram fakeregfile_128x64} {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "no macro $name after the LEF reads"
        }
        set masters($prefix) $master
    }
    figure sram_size "[um [$masters(sram) getWidth]] x [um [$masters(sram) getHeight]]"

    report_macro tile $masters(tile)
    set supplies [report_macro top $masters(top)]
    foreach supply $supplies {
        lassign $supply name use layers
        if {$layers ne "M9"} {
            fault "top supply pin $name lies on $layers, not on M9 alone"
        }
    }
    reserved_tracks $masters(top)
}

# ---------------------------------------------------------------------------
# Read
# ---------------------------------------------------------------------------

if {[catch {
    set views  [setting HANDOFF_DIR]
    set read   [setting HANDOFF_READ]
    set kit    [setting FLOW_HOME]/platforms/asap7
    set top_settings [expr {[info exists ::env(HANDOFF_TOP_SETTINGS)] ? $::env(HANDOFF_TOP_SETTINGS) : "flow/settings/top.tcl"}]
    if {$read ne "abstract"} {
        set level [setting HANDOFF_LEVEL]
        if {$level ni {tile top}} {
            error "HANDOFF_LEVEL must be tile or top, not $level"
        }
        set design cdeq_$level
    }
    switch $read {
        timing   { read_timing }
        library  { read_library }
        abstract { read_abstracts }
        default  { error "HANDOFF_READ must be timing, library or abstract, not $read" }
    }
} message]} {
    puts "fault $message"
    puts "read FAIL"
    exit 2
}

puts "read [expr {$faults ? "FAIL" : "PASS"}]"
exit [expr {$faults ? 1 : 0}]
