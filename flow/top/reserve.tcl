# ===========================================================================
# reserve.tcl : M7 bands kept free for chip routes
# ===========================================================================

# At least a third of the M7 tracks, in vertical bands at an even pitch, is
# blocked for the top's own routes and left to the chip. Band edges lie
# halfway between tracks.
set layer  [[[ord::get_db] getTech] findLayer $reserve_layer]
set die    [$block getDieArea]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] first count step

# Bands stand only in whole pitches, so each takes its part of the share of
# every track on the die, rounded up, and the bands together hold at least
# that share. A band keeps the west edge of one at the share of its own
# pitch, moved east by reserve_shift tracks (flow/settings/top.tcl), and the
# extra tracks go east. One track more than the share needs (118) gave the
# layout that routed: with 117 the router left 55 markers along the spine's
# edges beside the bands.
set pitch_tracks [expr {round($reserve_pitch * $dbu / $step)}]
set bands [expr {$count / $pitch_tracks}]
set share_tracks [expr {round($pitch_tracks * $reserve_share)}]
set band_tracks  [expr {int(ceil($count * $reserve_share / $bands)) + 1}]
set start [expr {($count - $bands * $pitch_tracks) / 2 + ($pitch_tracks - $share_tracks) / 2 + $reserve_shift}]

set reserved_bands {}
for {set band 0} {$band < $bands} {incr band} {
    set low  [expr {$first + ($start + $band * $pitch_tracks) * $step - $step / 2}]
    set high [expr {$low + $band_tracks * $step}]
    odb::dbObstruction_create $block $layer $low [$die yMin] $high [$die yMax]
    lappend reserved_bands [list $low $high]
}

puts [format "reserve: %d bands of %d tracks on %s every %d tracks, %d of %d tracks (%.1f%%)" \
    $bands $band_tracks $reserve_layer $pitch_tracks [expr {$bands * $band_tracks}] $count \
    [expr {100.0 * $bands * $band_tracks / $count}]]
