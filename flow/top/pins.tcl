# ===========================================================================
# pins.tcl : top pins by edge, the clock in the central channel
# ===========================================================================

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]

# ---------------------------------------------------------------------------
# Clock in the central channel
# ---------------------------------------------------------------------------

# The clock trunk runs north in the channel between tile columns 1 and 2,
# so the pin stands at that channel's middle.
set columns [lsort -real -unique [lmap entry $tiles {
    expr {double([[[lindex $entry 0] getBBox] xMin]) / $dbu}
}]]
set channel_west [expr {[lindex $columns 1] + $tile_width}]
set channel_east [lindex $columns 2]
set clock_x      [expr {($channel_west + $channel_east) / 2}]
place_pin -pin_name clk -layer [lindex $pin_ver_layers 0] -location [list $clock_x 0] \
    -force_to_die_boundary

# ---------------------------------------------------------------------------
# Scan pins on M7
# ---------------------------------------------------------------------------

# The chain through tile t enters and leaves above that tile's own scan
# pins, since in func the chain output is held to the port budget and a
# wire to the die's middle took 150 ps from the east column. The other scan
# pins stand over the central channel. Pins keep a free M7 track between
# them and stay out of the reserved bands.
proc tile_pin_x {inst pin} {
    set mpin [lindex [[[$inst getMaster] findMTerm $pin] getMPins] 0]
    set rect [[lindex [$mpin getGeometry] 0] getBox]
    [$inst getTransform] apply $rect
    expr {([$rect xMin] + [$rect xMax]) / 2}
}

set layer [[[ord::get_db] getTech] findLayer $pin_north_layer]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] first count step

set targets {}
foreach port [port_names {scan_en scan_in* scan_out*}] {
    set x [expr {round($clock_x * $dbu)}]
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $port -> direction chain] && $chain < 8} {
        set inst [$block findInst u_tile_$chain]
        set x [tile_pin_x $inst [expr {$direction eq "in" ? "scan_in\[0\]" : "scan_out\[3\]"}]]
    }
    lappend targets [list $port $x]
}

set taken {}
foreach entry [lsort -integer -index 1 $targets] {
    lassign $entry port x
    set middle [expr {round(double($x - $first) / $step)}]
    set slot {}
    for {set distance 0} {$slot eq "" && $distance < $count} {incr distance} {
        foreach index [list [expr {$middle - $distance}] [expr {$middle + $distance}]] {
            set track [expr {$first + $index * $step}]
            if {$slot ne "" || $index < 0 || $index >= $count} continue
            if {[dict exists $taken [expr {$index - 1}]] || [dict exists $taken $index]
                    || [dict exists $taken [expr {$index + 1}]]} continue
            set open 1
            foreach band $reserved_bands {
                if {$track > [lindex $band 0] - $step && $track < [lindex $band 1] + $step} {
                    set open 0
                }
            }
            if {$open} {
                set slot $index
            }
        }
    }
    if {$slot eq ""} {
        error "pins: no free M7 track for $port"
    }
    dict set taken $slot 1
    set x [expr {double($first + $slot * $step) / $dbu}]
    place_pin -pin_name $port -layer $pin_north_layer -location [list $x $die_top] \
        -force_to_die_boundary
}

# ---------------------------------------------------------------------------
# Sample, symbol and configuration ports
# ---------------------------------------------------------------------------

# Samples enter on the west edge beside the corner-turn channel, symbols
# leave on the east edge between the reorder SRAMs, and the configuration
# port and resets take the south edge under the configuration logic.
set west_low [expr {$core_top - 4 * $sram_height}]
set_io_pin_constraint -pin_names [port_names {in_valid in_data* in_ready}] \
    -region [format "left:%.3f-%.3f" $west_low $core_top]
set_io_pin_constraint -pin_names [port_names {out_valid out_data* out_ready}] \
    -region [format "right:%.3f-%.3f" [expr {$spine_low - $macro_halo_y}] \
        [expr {$spine_top + $macro_halo_y}]]
set_io_pin_constraint -pin_names [port_names {cfg_* rst_n}] \
    -region [format "bottom:%.3f-%.3f" $pin_corner_space [expr {$core_left + $west_width}]]

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
    -corner_avoidance $pin_corner_space -exclude top:*
