# ===========================================================================
# views.tcl : top abstract and timing model at one corner
# ===========================================================================

set corner  $::env(FLOW_CORNER)
set build   $::env(FLOW_BUILD)
set views   $build/views
set kit     $::env(FLOW_HOME)/platforms/asap7
set reports $views/reports_[string tolower $corner]
file mkdir $reports

source flow/settings/top.tcl
source flow/common/checks.tcl

# ---------------------------------------------------------------------------
# Kit, SRAM and tile views of the corner
# ---------------------------------------------------------------------------

# One corner a session: with several loaded, every model would take the
# slow clock-to-output. The SRAM has its typical view alone.
foreach vt {RVT LVT SLVT} {
    foreach {group release} {SIMPLE 211120 INVBUF 220122 AO 211120 OA 211120} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $kit/lib/NLDM/$sram_cell.lib
read_liberty $tile_views/${tile_cell}_[string tolower $corner].lib

read_db $build/final.odb

# ---------------------------------------------------------------------------
# Constraints without input drivers
# ---------------------------------------------------------------------------

# The model would count the driving cell into every arc, and the chip times
# its own drivers, so those lines are left out.
set lines [split [read_text $sdc_file] \n]
set channel [open $views/$design.views.sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $channel

set ::clock_tree_built 1
read_constraints $views/$design.views.sdc
read_spef $build/final_[string tolower $corner].spef

report_checks -path_delay min_max -digits 1 > $reports/worst.rpt

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set name ${design}_[string tolower $corner]
write_timing_model -library_name $name $views/$name.lib.tmp
file rename -force $views/$name.lib.tmp $views/$name.lib

# The M7 bands are obstructions only for the top's own routes. They leave
# the abstract, so that the chip's routes may use them.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $reserve_layer]
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $layer} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $views/$design.lef.tmp
    file rename -force $views/$design.lef.tmp $views/$design.lef
    foreach mode {func shift} {
        file copy -force constraints/$design.$mode.sdc $views/$design.$mode.sdc
    }
    write_verilog $views/$design.v
}
