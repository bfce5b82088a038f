# ===========================================================================
# pins.tcl : tile pins on the spine edge in data-flow order
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# ---------------------------------------------------------------------------
# Groups from west to east
# ---------------------------------------------------------------------------

# Inputs of the filter at the west end, the tap broadcast and the controls
# in the middle beside the clock, results at the east end.
set groups {
    west   {smp_* cd_* ctl_* scan_in*}
    middle {rst run scan_en tap_data*}
    east   {grad_* sym_* scan_out*}
}

set total 0
dict for {group patterns} $groups {
    dict set count $group [llength [port_names $patterns]]
    incr total [dict get $count $group]
}

# Each group gets a stretch of the edge in proportion to its pins.
set usable [expr {$width - 2 * $pin_corner_space}]
set begin  $pin_corner_space
dict for {group patterns} $groups {
    set end [expr {$begin + $usable * [dict get $count $group] / $total}]
    set_io_pin_constraint -pin_names [port_names $patterns] \
        -region [format "%s:%.3f-%.3f" $pin_edge $begin $end]
    set begin $end
}

# Buses keep their bits together and in order.
foreach bus {smp_data cd_coef cd_mask ctl_radius tap_data grad_data sym_data scan_in scan_out} {
    set_io_pin_constraint -pin_names [port_names $bus*] -group -order
}

# ---------------------------------------------------------------------------
# Placement on the M3 and M5 tracks
# ---------------------------------------------------------------------------

place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2}] 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance $pin_corner_space \
    -exclude top:* -exclude left:* -exclude right:*
