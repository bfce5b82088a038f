# ===========================================================================
# pdn.tcl : top supply mesh on M8 and M9 with pins on M9
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

dict for {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

# ---------------------------------------------------------------------------
# Rails, straps and mesh
# ---------------------------------------------------------------------------

# One pair of M8 straps runs along the middle of the spine, so that the
# spine's rows reach the mesh at every M5 strap there. The pairs stand at
# half the mesh pitch: the top's own M5 straps, 0.12 um wide, carry the
# current of the rows between two pairs, and at the full pitch the cells
# of the west end read 38.7 mV. Over the tiles only the pairs of the full
# pitch take stacks (see below).
set spine_middle [expr {$tile_height + $spine / 2}]
set pair_middle  [expr {($mesh_width + $mesh_spacing) / 2}]
set mesh_offset  [expr {fmod($spine_middle - $pair_middle, $mesh_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $m9_pitch -offset [expr {$m9_pitch / 2}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The default via arrays break the kit's cut spacing above M6, so the stacks
# from M5 are split into single cuts, and the cuts from M8 to M9 stand
# 114 nm apart. The reserved M7 bands are obstructions by now, which keeps
# every stack out of them.
add_pdn_connect -grid top -layers {M5 M8} -split_cuts [list M6 $stack_cut_pitch M7 $stack_cut_pitch]
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Tiles and SRAMs
# ---------------------------------------------------------------------------

# Via stacks join each tile's M5 straps to the mesh where an M8 strap
# crosses them, so they take a fixed share of M6 and M7.
define_pdn_grid -macro -name tiles -cells $tile_cell -voltage_domains CORE \
    -halo [list $tile_halo_x $macro_halo_y] -starts_with POWER
add_pdn_connect -grid tiles -layers {M5 M8} -split_cuts [list M6 $stack_cut_pitch M7 $stack_cut_pitch]

# The centre-line straps, with offsets from the edge of the tile's halo:
# the tile's strap pairs stand at 1.32 um and every 5.4 um from its west
# edge, and the M7 pairs halfway between them.
add_pdn_stripe -grid tiles -layer M6 -width $centre_m6_width -spacing $centre_m6_spacing \
    -pitch $tile_height \
    -offset [expr {$tile_halo_x + $tile_height / 2 - $centre_m6_spacing / 2 - $centre_m6_width}]
add_pdn_stripe -grid tiles -layer M7 -width $centre_m7_width -spacing $centre_m7_spacing \
    -pitch $centre_m7_pitch \
    -offset [expr {$tile_halo_x + 1.32 + $centre_m7_pitch / 2 - $centre_m7_width - $centre_m7_spacing / 2}]
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid tiles -layers {M7 M8}

# The SRAMs' supply pins are M4 bars. Over each SRAM, M5 straps at a fine
# pitch cross them and take stacks to the M8 pair at the SRAM's middle.
define_pdn_grid -macro -name srams -cells $sram_cell -voltage_domains CORE \
    -halo [list $macro_halo_x $sram_grid_halo_y] -starts_with POWER
add_pdn_stripe -grid srams -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -split_cuts [list M6 $stack_cut_pitch M7 $stack_cut_pitch]

pdngen

# ---------------------------------------------------------------------------
# Spine straps
# ---------------------------------------------------------------------------

proc shape_layer {sbox} {
    if {![$sbox isVia]} {
        return [[$sbox getTechLayer] getName]
    }
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
    }
    [$via getBottomLayer] getName
}

# Only the spine's own rows count, between the tile halos and from the west
# tile edge to the east one, where every rail spans the whole spine.
set spine_box [list [tcl::mathfunc::min {*}[lmap entry $tiles {[[lindex $entry 0] getBBox] xMin}]] \
                    [expr {round(($spine_low + $macro_halo_y) * $dbu)}] \
                    [tcl::mathfunc::max {*}[lmap entry $tiles {[[lindex $entry 0] getBBox] xMax}]] \
                    [expr {round(($spine_top - $macro_halo_y) * $dbu)}]]

proc inside {sbox box} {
    lassign $box x0 y0 x1 y1
    expr {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMin] >= $y0 && [$sbox yMax] <= $y1}
}

set stack_half [expr {round($spine_stack_height * $dbu / 2)}]
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set shapes {}
    set mesh {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [shape_layer $sbox]
            if {$layer eq "M8" && ![$sbox isVia] && [$sbox yMax] > [lindex $spine_box 1]
                    && [$sbox yMin] < [lindex $spine_box 3]} {
                lappend mesh [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            }
            if {[inside $sbox $spine_box]} {
                lappend shapes [list $sbox $layer]
            }
        }
    }

    # Stack cuts and pads away from the middle of their M8 strap
    set rails {}
    set straps {}
    set stacked {}
    foreach entry $shapes {
        lassign $entry sbox layer
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$layer in {M6 M7} || ($layer eq "M5" && [$sbox isVia])} {
            set near 0
            foreach middle $mesh {
                if {abs($y - $middle) <= $stack_half} {
                    set near 1
                }
            }
            if {!$near} {
                odb::dbSBox_destroy $sbox
                incr removed
            } elseif {$layer eq "M5"} {
                dict set stacked $x 1
            }
        } elseif {$layer in {M2 M3 M4} && ([$sbox isVia] || $layer eq "M3")} {
            dict lappend rails $x [list $y $sbox]
        } elseif {$layer eq "M5"} {
            dict lappend straps $x $sbox
        }
    }

    # Rail vias: the k-th strap with a stack keeps the rails whose index is k
    # modulo the period. A strap in a reserved M7 band counts as stacked: it
    # keeps its rail vias, and its stack is moved out of the band further on
    # ("stacks moved out of the bands"). A strap with no stack and in no
    # band would feed its rails from nowhere, so it goes with its vias. The
    # rails are counted over the whole spine, and only stacked straps are
    # counted, because the bands repeat at four strap pitches and would
    # otherwise leave every fourth rail fed only from the ends of the spine.
    # A stacked strap next to one without a stack keeps every rail, since
    # its rails would otherwise reach a via only a band's width further on.
    set levels [lsort -integer -unique [lmap entry [concat {*}[dict values $rails]] {lindex $entry 0}]]
    set columns [lsort -integer [dict keys $rails]]
    foreach x $columns {
        foreach band $reserved_bands {
            if {$x > [lindex $band 0] && $x < [lindex $band 1]} {
                dict set stacked $x 1
            }
        }
    }
    set strap 0
    foreach x $columns {
        set keep [dict exists $stacked $x]
        set every_rail 0
        set index [lsearch -exact -integer $columns $x]
        foreach neighbour [lrange $columns [expr {max(0, $index - 1)}] [expr {$index + 1}]] {
            if {$neighbour != $x && ![dict exists $stacked $neighbour]} {
                set every_rail 1
            }
        }
        foreach entry [dict get $rails $x] {
            lassign $entry y sbox
            if {!$keep || (!$every_rail && ([lsearch -exact -integer $levels $y] - $strap) % $spine_rail_period)} {
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
        if {$keep} {
            incr strap
        } elseif {[dict exists $straps $x]} {
            foreach sbox [dict get $straps $x] {
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
    }
}
puts "pdn: $removed shapes of stacks and rail vias taken out of the spine"

# ---------------------------------------------------------------------------
# Stacks onto the tiles at the full mesh pitch only
# ---------------------------------------------------------------------------

# Over the tiles the pairs between those of the full pitch carry current
# across to the rows of the spine, the channels and the ends, but take no
# stack onto the tile straps, so that the tiles' M6 and M7 tracks stay as
# free as at the full pitch. A pair belongs to the full pitch when it
# stands a whole number of mesh pitches from the middle of the spine.
set spine_middle_dbu [expr {round($spine_middle * $dbu)}]
set half_step [expr {$mesh_pitch * $dbu / 2}]
set tile_boxes [lmap entry $tiles {
    set box [[lindex $entry 0] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set between 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set off_pitch {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [shape_layer $sbox] ne "M8"} continue
            set middle [expr {([$sbox yMin] + [$sbox yMax]) / 2.0}]
            set pair [expr {round(($middle - $spine_middle_dbu) / $half_step)}]
            if {$pair % 2} {
                lappend off_pitch [list [$sbox yMin] [$sbox yMax]]
            }
        }
    }
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [shape_layer $sbox]
            if {$layer ni {M6 M7} && !($layer eq "M5" && [$sbox isVia])} continue
            set inside 0
            foreach box $tile_boxes {
                if {[inside $sbox $box]} {
                    set inside 1
                }
            }
            if {!$inside} continue
            foreach strap $off_pitch {
                if {[$sbox yMin] >= [lindex $strap 0] && [$sbox yMax] <= [lindex $strap 1]} {
                    lappend shapes $sbox
                    break
                }
            }
        }
    }
    foreach sbox $shapes {
        odb::dbSBox_destroy $sbox
        incr between
    }
}
puts "pdn: $between shapes of stacks onto the tiles taken off the pairs between the full pitch"

# ---------------------------------------------------------------------------
# Bus bands
# ---------------------------------------------------------------------------

# The spine buses that its own tracks cannot hold run on M6 over the tile
# rows, in a band along each spine edge. The stacks onto the tile straps
# under the M8 pair in that band keep only their middle cuts, as in the
# spine, so that each takes a few M6 tracks rather than the pair's height.
set bus_stack_half [expr {round($bus_stack_height * $dbu / 2)}]
set bus_depth      [expr {round($bus_band_depth * $dbu)}]
set bus_boxes {}
foreach entry $tiles {
    set box [[lindex $entry 0] getBBox]
    if {[$box yMin] >= round($spine_top * $dbu) - 1} {
        lappend bus_boxes [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $bus_depth}]]
    } else {
        lappend bus_boxes [list [$box xMin] [expr {[$box yMax] - $bus_depth}] [$box xMax] [$box yMax]]
    }
}
# A band takes in the whole of every M8 strap that reaches into it, so
# that no stack is cut through.
set extended {}
foreach box $bus_boxes {
    lassign $box x0 y0 x1 y1
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [shape_layer $sbox] ne "M8"} continue
                if {[$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
                    set y0 [expr {min($y0, [$sbox yMin])}]
                    set y1 [expr {max($y1, [$sbox yMax])}]
                }
            }
        }
    }
    lappend extended [list $x0 $y0 $x1 $y1]
}
set bus_boxes $extended

set trimmed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set mesh {}
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [shape_layer $sbox]
            if {$layer eq "M8" && ![$sbox isVia]} {
                lappend mesh [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            } elseif {$layer in {M6 M7} || ($layer eq "M5" && [$sbox isVia])} {
                foreach box $bus_boxes {
                    if {[inside $sbox $box]} {
                        lappend shapes $sbox
                        break
                    }
                }
            }
        }
    }
    foreach sbox $shapes {
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        set near 0
        foreach middle $mesh {
            if {abs($y - $middle) <= $bus_stack_half} {
                set near 1
            }
        }
        if {!$near} {
            odb::dbSBox_destroy $sbox
            incr trimmed
        }
    }
}
puts "pdn: $trimmed shapes of stacks taken out of the bus bands"

# ---------------------------------------------------------------------------
# Centre-line M7 straps
# ---------------------------------------------------------------------------

# The M7 straps over the tiles are needed only between the centre-line M6
# straps and the M8 pair on the centre line, so they are cut back to
# centre_m7_reach on either side of it, with the vias beyond, and leave
# the rest of the tiles' M7 tracks to the routes.
set reach [expr {round($centre_m7_reach * $dbu)}]
set windows {}
foreach entry $tiles {
    set box [[lindex $entry 0] getBBox]
    lappend windows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
proc centre_window {sbox windows} {
    foreach window $windows {
        lassign $window left right bottom top
        set middle [expr {($bottom + $top) / 2}]
        if {[$sbox xMin] >= $left && [$sbox xMax] <= $right && [$sbox yMin] < $middle && [$sbox yMax] > $middle} {
            return $middle
        }
    }
    return ""
}
set cut 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set straps {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7" || [$sbox getDY] <= 2 * $reach} continue
            set middle [centre_window $sbox $windows]
            if {$middle eq ""} continue
            lappend straps [list $swire $sbox $middle]
        }
    }
    foreach entry $straps {
        lassign $entry swire sbox middle
        set x0 [$sbox xMin]
        set x1 [$sbox xMax]
        set y0 [$sbox yMin]
        set y1 [$sbox yMax]
        set low  [expr {$middle - $reach}]
        set high [expr {$middle + $reach}]
        foreach other [$swire getWires] {
            if {![$other isVia]} continue
            set via [$other getTechVia]
            if {$via eq "NULL"} {
                set via [$other getBlockVia]
            }
            if {"M7" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
            if {[$other xMin] < $x0 || [$other xMax] > $x1 || [$other yMin] < $y0 || [$other yMax] > $y1} continue
            if {[$other yMax] < $low || [$other yMin] > $high} {
                odb::dbSBox_destroy $other
            }
        }
        set layer [$sbox getTechLayer]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $layer $x0 $low $x1 $high STRIPE
        incr cut
    }
}
puts "pdn: $cut centre-line M7 straps cut back to [format %.2f [expr {2 * $centre_m7_reach}]] um"

# ---------------------------------------------------------------------------
# Centre-line M6 straps across the channels
# ---------------------------------------------------------------------------

# The top's straps in a channel between tile columns, or between the tiles
# and an SRAM column, feed short rows, and a reserved M7 band may cover such
# a strap for its whole length, so that it can take no stack. The
# centre-line M6 straps of each tile row are therefore joined across the
# channels and carried on to the SRAM columns' halos, with a via array like
# the tiles' own onto every strap of their net that they cross there.
set joined 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set rows {}
    set template ""
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [shape_layer $sbox]
            if {$layer eq "M6" && ![$sbox isVia] && [$sbox getDX] > round($tile_width * $dbu / 2)} {
                dict lappend rows [list [$sbox yMin] [$sbox yMax]] [list $swire $sbox]
            } elseif {$template eq "" && $layer eq "M5" && [$sbox isVia]
                    && [$sbox getDY] < round($centre_m6_width * $dbu) + 2} {
                set template $sbox
            }
        }
    }
    if {$template eq "" || [dict size $rows] != 2} {
        error "pdn: [$net getName] has [dict size $rows] rows of centre-line M6 straps and no via template"
    }
    set via [$template getTechVia]
    if {$via eq "NULL"} {
        set via [$template getBlockVia]
    }
    lassign [$template getViaXY] template_x template_y
    dict for {span pieces} $rows {
        lassign $span low high
        set x0 [tcl::mathfunc::min {*}[lmap piece $pieces {[lindex $piece 1] xMin}]]
        set x1 [tcl::mathfunc::max {*}[lmap piece $pieces {[lindex $piece 1] xMax}]]
        # on into the logic between the tiles and the SRAM columns
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $sram_cell} continue
            set box [$inst getBBox]
            if {[$box xMax] <= $x0} {
                set x0 [expr {max([$box xMax] + round($macro_halo_x * $dbu), $x0 - round($tile_width * $dbu))}]
            } elseif {[$box xMin] >= $x1} {
                set x1 [expr {min([$box xMin] - round($macro_halo_x * $dbu), $x1 + round($tile_width * $dbu))}]
            }
        }
        set swire [lindex $pieces 0 0]
        odb::dbSBox_create $swire [[lindex $pieces 0 1] getTechLayer] $x0 $low $x1 $high STRIPE
        foreach piece $pieces {
            odb::dbSBox_destroy [lindex $piece 1]
        }
        # vias onto the top's own straps of this net in the channels
        foreach other_swire [$net getSWires] {
            foreach sbox [$other_swire getWires] {
                if {[$sbox isVia] || [shape_layer $sbox] ne "M5"} continue
                if {[$sbox yMin] > $low || [$sbox yMax] < $high || [$sbox xMin] < $x0 || [$sbox xMax] > $x1} continue
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set inside_tile 0
                foreach entry $tiles {
                    set box [[lindex $entry 0] getBBox]
                    if {$x > [$box xMin] && $x < [$box xMax] && $low > [$box yMin] && $high < [$box yMax]} {
                        set inside_tile 1
                    }
                }
                if {$inside_tile} continue
                odb::dbSBox_create $swire $via $x [expr {($low + $high) / 2 + $template_y - ([$template yMin] + [$template yMax]) / 2}] STRIPE
                incr joined
            }
        }
    }
}
puts "pdn: centre-line M6 straps joined across the channels, with $joined vias onto channel straps"

# ---------------------------------------------------------------------------
# Straps cut off from the mesh
# ---------------------------------------------------------------------------

# A copy of the nearest stack on the same M8 strap, moved to x
proc copy_stack {swire stack_shapes x mesh_low} {
    set template {}
    foreach key [dict keys $stack_shapes] {
        lassign $key other_x other_low
        if {$other_low == $mesh_low && ($template eq ""
                || abs($other_x - $x) < abs([lindex $template 0] - $x))} {
            set template $key
        }
    }
    set dx [expr {$x - [lindex $template 0]}]
    foreach sbox [dict get $stack_shapes $template] {
        if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            lassign [$sbox getViaXY] via_x via_y
            odb::dbSBox_create $swire $via [expr {$via_x + $dx}] $via_y STRIPE
        } else {
            odb::dbSBox_create $swire [$sbox getTechLayer] [expr {[$sbox xMin] + $dx}] [$sbox yMin] \
                [expr {[$sbox xMax] + $dx}] [$sbox yMax] STRIPE
        }
    }
}

# A reserved M7 band keeps the stacks off the straps beneath it. Where such
# a strap of the top is the only one that reaches its rows, the rows would
# be fed along M5 from far away. Such a strap gets a copy of the nearest
# stack on each M8 strap it crosses. The tiles' straps under a band take
# none: the centre-line M6 straps join them to their stacked neighbours.
set strap_step [expr {round($strap_pitch * $dbu)}]
set mesh_step  [expr {round($mesh_pitch * $dbu)}]
set added 0

# Only whole mesh straps count. The grid also holds a 40 nm M8 sliver below
# the spine's pair, which feeds no rows and takes no stack.
set mesh_dbu [expr {round($mesh_width * $dbu)}]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set mesh {}
    set straps {}
    set rail_vias {}
    set stacks {}
    set stack_shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [shape_layer $sbox]
            if {$layer eq "M8" && ![$sbox isVia] && [$sbox getDY] >= $mesh_dbu} {
                lappend mesh [list [$sbox yMin] [$sbox yMax]]
            } elseif {$layer eq "M5" && ![$sbox isVia]} {
                dict lappend straps [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [list [$sbox yMin] [$sbox yMax]]
            } elseif {$layer eq "M4" && [$sbox isVia]} {
                dict lappend rail_vias [expr {([$sbox yMin] + [$sbox yMax]) / 2}] \
                    [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            }
        }
    }
    set mesh [lsort -unique $mesh]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [shape_layer $sbox]
            if {$layer ni {M6 M7} && !($layer eq "M5" && [$sbox isVia])} continue
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            foreach strap $mesh {
                if {$y >= [lindex $strap 0] && $y <= [lindex $strap 1]} {
                    dict lappend stack_shapes [list $x [lindex $strap 0]] $sbox
                    dict set stacks [list $x [lindex $strap 0]] 1
                }
            }
        }
    }

    # A strap with a via to a centre-line M6 strap is fed through it.
    set linked {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[shape_layer $sbox] eq "M5" && [$sbox isVia] && [$sbox getDY] < $mesh_step / 20} {
                dict set linked [expr {([$sbox xMin] + [$sbox xMax]) / 2}] 1
            }
        }
    }

    # A rail is fed when it also reaches a strap within two pitches that
    # has a stack on the same M8 strap.
    set swire [lindex [$net getSWires] 0]
    dict for {x pieces} $straps {
        if {[dict exists $linked $x]} continue
        foreach strap $mesh {
            lassign $strap mesh_low mesh_high
            if {[dict exists $stacks [list $x $mesh_low]]} continue
            set inside 0
            foreach piece $pieces {
                if {[lindex $piece 0] <= $mesh_low && [lindex $piece 1] >= $mesh_high} {
                    set inside 1
                }
            }
            if {!$inside} continue
            set unfed 0
            dict for {y xs} $rail_vias {
                if {abs($y - ($mesh_low + $mesh_high) / 2) > $mesh_step / 2 || $x ni $xs} continue
                set fed 0
                foreach other $xs {
                    if {$other != $x && abs($other - $x) <= 2 * $strap_step
                            && [dict exists $stacks [list $other $mesh_low]]} {
                        set fed 1
                    }
                }
                if {!$fed} {
                    incr unfed
                }
            }
            if {!$unfed} continue
            foreach band $reserved_bands {
                if {$x > [lindex $band 0] && $x < [lindex $band 1]} {
                    error [format "pdn: the strap at %.3f um is cut off from the mesh under a reserved band" \
                        [expr {double($x) / $dbu}]]
                }
            }

            copy_stack $swire $stack_shapes $x $mesh_low
            incr added
        }
    }
}
puts "pdn: $added stacks added to straps cut off from the mesh"

# ---------------------------------------------------------------------------
# Stacks moved out of the bands
# ---------------------------------------------------------------------------

# A top strap under a reserved band takes no stack, and where it alone
# reaches its rows, as in the west end's logic channel beside an SRAM, its
# rows had no feed nearer than the ends of the column: the cells there read
# 38.7 mV, and in the spine the rows under a band reached a stack only on
# the straps beside it. At each M8 strap of its net that it crosses, such
# a strap outside the tiles gets a via array onto a short M6 strap that
# runs out of the band, and there a
# via from M6 to M7 and one from M7 to M8, like those of the centre-line
# straps, take the current up outside the band.
proc via_of {sbox} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
    }
    return $via
}
proc via_layers {sbox} {
    set via [via_of $sbox]
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
set m6 [[ord::get_db_tech] findLayer M6]
set jog_half [expr {round($centre_m6_width * $dbu / 2)}]
set jog_out  [expr {round(($centre_m7_width / 2 + 0.2) * $dbu)}]
set jogged 0
set kept_out 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set swire [lindex [$net getSWires] 0]
    # templates: a via from a 0.12 um M5 strap onto a centre-line M6 strap,
    # one from that M6 strap onto a centre-line M7 strap, and one from that
    # M7 strap onto M8
    set templates {}
    set mesh {}
    set straps {}
    set stacked {}
    set stack_vias {}
    foreach other [$net getSWires] {
        foreach sbox [$other getWires] {
            if {[$sbox isVia]} {
                set layers [via_layers $sbox]
                set height [$sbox getDY]
                set area [expr {double([$sbox getDX]) * $height}]
                set name ""
                if {$layers eq {M5 M6} && $height <= 2 * $jog_half + 2} {
                    set name V5
                } elseif {$layers eq {M6 M7} && $height <= 2 * $jog_half + 2} {
                    set name V6
                } elseif {$layers eq {M7 M8} && [$sbox getDX] <= round($centre_m7_width * $dbu) + 2} {
                    set name V7
                }
                # the largest of each kind: those of the centre-line straps
                if {$name ne "" && (![dict exists $templates $name] || $area > [lindex [dict get $templates $name] 1])} {
                    dict set templates $name [list $sbox $area]
                }
                if {[lindex $layers 0] eq "M5"} {
                    dict set stacked [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
                        [expr {([$sbox yMin] + [$sbox yMax]) / 2}] 1
                }
                if {$layers in {{M5 M6} {M6 M7} {M7 M8}}} {
                    lappend stack_vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $layers]
                }
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            if {$layer eq "M8"} {
                lappend mesh [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            } elseif {$layer eq "M5" && [$sbox getDX] < 200} {
                lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    if {[dict size $templates] != 3} {
        error "pdn: [$net getName] lacks via templates for the stacks out of the bands ([dict keys $templates])"
    }
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set band ""
        foreach candidate $reserved_bands {
            if {$x > [lindex $candidate 0] && $x < [lindex $candidate 1]} {
                set band $candidate
            }
        }
        if {$band eq ""} continue
        set in_tile 0
        foreach box $tile_boxes {
            if {$x > [lindex $box 0] && $x < [lindex $box 2] && $y0 < [lindex $box 3] && $y1 > [lindex $box 1]} {
                set in_tile 1
            }
        }
        if {$in_tile} continue
        # out of the band on its nearer side, or on the farther one where a
        # stack of the net already stands just outside the nearer
        lassign $band band_low band_high
        if {$x - $band_low < $band_high - $x} {
            set sides [list [expr {$band_low - $jog_out}] [expr {$band_high + $jog_out}]]
        } else {
            set sides [list [expr {$band_high + $jog_out}] [expr {$band_low - $jog_out}]]
        }
        foreach row $mesh {
            lassign $row mx0 my0 mx1 my1
            if {$my0 < $y0 || $my1 > $y1} continue
            set y [expr {($my0 + $my1) / 2}]
            set x_out ""
            foreach side $sides {
                if {$mx0 > min($x, $side) || $mx1 < max($x, $side)} continue
                set taken 0
                foreach name {V6 V7} {
                    set template [lindex [dict get $templates $name] 0]
                    set dx [expr {$side - ([$template xMin] + [$template xMax]) / 2}]
                    set dy [expr {$y - ([$template yMin] + [$template yMax]) / 2}]
                    foreach via_box $stack_vias {
                        lassign $via_box vx0 vy0 vx1 vy1 vlayers
                        if {$vlayers eq [via_layers $template]
                                && $vx0 < [$template xMax] + $dx + 200 && $vx1 > [$template xMin] + $dx - 200
                                && $vy0 < [$template yMax] + $dy + 200 && $vy1 > [$template yMin] + $dy - 200} {
                            set taken 1
                        }
                    }
                }
                if {!$taken} {
                    set x_out $side
                    break
                }
            }
            if {$x_out eq ""} {
                incr kept_out
                continue
            }
            set left  [expr {min($x, $x_out) - $jog_half}]
            set right [expr {max($x, $x_out) + $jog_half}]
            odb::dbSBox_create $swire $m6 $left [expr {$y - $jog_half}] $right [expr {$y + $jog_half}] STRIPE
            foreach {name at} [list V5 $x V6 $x_out V7 $x_out] {
                set template [lindex [dict get $templates $name] 0]
                set dx [expr {$at - ([$template xMin] + [$template xMax]) / 2}]
                set dy [expr {$y - ([$template yMin] + [$template yMax]) / 2}]
                lassign [$template getViaXY] tx ty
                odb::dbSBox_create $swire [via_of $template] [expr {$tx + $dx}] [expr {$ty + $dy}] STRIPE
            }
            incr jogged
        }
    }
}
puts "pdn: $jogged stacks moved out of the bands on M6, $kept_out left in them"

# ---------------------------------------------------------------------------
# Wider straps in the channels and the ends
# ---------------------------------------------------------------------------

# Outside the tiles, the cells of a channel or an end reach the mesh over
# one 0.12 um M5 strap, whose stacks may stand a mesh pitch away or be moved
# out of a reserved band; there the strap carried 10 to 13 mV of drop. Each
# such strap widens away from its partner of the other net.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box  [$inst getBBox]
        set halo [expr {[[$inst getMaster] getName] eq $tile_cell ? $tile_halo_x : $macro_halo_x}]
        set edge [expr {round(($halo + 0.3) * $dbu)}]
        lappend macro_boxes [list [expr {[$box xMin] - $edge}] [$box yMin] [expr {[$box xMax] + $edge}] [$box yMax]]
    }
}

set strap_dbu [expr {round($strap_width * $dbu)}]
set pair_dbu  [expr {round(($strap_width + $strap_spacing) * $dbu)}]
set straps {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5" || [$sbox getDX] != $strap_dbu} {
                continue
            }
            set over 0
            foreach box $macro_boxes {
                lassign $box x0 y0 x1 y1
                if {[$sbox xMax] > $x0 && [$sbox xMin] < $x1 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
                    set over 1
                    break
                }
            }
            if {!$over} {
                lappend straps [list $name $swire $sbox [$sbox xMin] [$sbox yMin] [$sbox yMax]]
            }
        }
    }
}

# The partner stands one strap pitch of the pair away, on either side
set extra [expr {round(($end_strap_width - $strap_width) * $dbu)}]
set sides {}
foreach strap $straps {
    lassign $strap name swire sbox x y0 y1
    foreach other $straps {
        lassign $other other_name - - other_x other_y0 other_y1
        if {$other_name ne $name && abs($other_x - $x) == $pair_dbu && $other_y0 < $y1 && $other_y1 > $y0} {
            lappend sides [list $swire $sbox [expr {$other_x < $x ? 1 : -1}]]
            break
        }
    }
}
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach entry $sides {
    lassign $entry swire sbox side
    set x0 [$sbox xMin]
    set x1 [$sbox xMax]
    if {$side > 0} {
        incr x1 $extra
    } else {
        incr x0 -$extra
    }
    set y0 [$sbox yMin]
    set y1 [$sbox yMax]
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire $m5 $x0 $y0 $x1 $y1 STRIPE
}
puts "pdn: [llength $sides] of [llength $straps] M5 straps in the channels and the ends widened to $end_strap_width um"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
