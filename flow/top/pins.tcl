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
# Scan pins on M7 over the central channel
# ---------------------------------------------------------------------------

# The scan pins take every other M7 track outward from the channel's
# middle, outside the reserved bands.
set layer [[[ord::get_db] getTech] findLayer $pin_north_layer]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] first count step
set middle [expr {round(($clock_x * $dbu - $first) / $step)}]

set free {}
for {set distance 0} {[llength $free] < 2 * [llength [port_names scan_*]]} {incr distance} {
    foreach index [list [expr {$middle - $distance}] [expr {$middle + $distance + 1}]] {
        set x [expr {$first + $index * $step}]
        set open 1
        foreach band $reserved_bands {
            if {$x > [lindex $band 0] - $step && $x < [lindex $band 1] + $step} {
                set open 0
            }
        }
        if {$open} {
            lappend free $index
        }
    }
}
set free [lsort -integer $free]

set slot 0
foreach port [port_names {scan_en scan_in* scan_out*}] {
    set x [expr {double($first + [lindex $free $slot] * $step) / $dbu}]
    place_pin -pin_name $port -layer $pin_north_layer -location [list $x $die_top] \
        -force_to_die_boundary
    incr slot 2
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
