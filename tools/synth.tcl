# ===========================================================================
# synth.tcl : gatesyn synthesis of one level
# ===========================================================================

lassign $argv top out_dir sdc rtl_files blackboxes macro_libs

set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# RVT comes first, so its flip-flops and buffers lead and its units count.
foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA} {
        read_liberty [lindex [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $macro_libs {
    read_liberty $lib
}

# Small cells crowd the pins, scan flip-flops come in by swap after the
# floorplan, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# ---------------------------------------------------------------------------
# Sources and settings
# ---------------------------------------------------------------------------

set_thread_count $threads
read_rtl -top $top {*}$rtl_files
foreach box $blackboxes {
    read_rtl -blackbox $box
}

# Copies of run and equal pipeline registers must stay, so that the checks
# pair every register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their borders only for the cell counts, and logic is optimised
# across them.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc

# Scan flip-flops replace the plain ones after synthesis, and their input mux
# and longer setup cost each register path about 30 ps.
set_path_margin 30 -to [all_registers -data_pins]

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

file mkdir $out_dir/stages
synthesize -effort high -stages $out_dir/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_timing.txt
write_netlist -flat -paths $out_dir/synth.v.tmp

# ---------------------------------------------------------------------------
# Cells by unit and threshold voltage
# ---------------------------------------------------------------------------

# Cell areas from the usage report, whose last table covers the whole design.
set channel [open $out_dir/synth_cells.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_\S+|\S+_128x64)$} $line -> count area cell]} {
        dict set cell_area $cell [expr {$area / $count}]
    }
}
close $channel

# Units are the first level of instance names in the flat netlist, and
# hardened blocks, which have no area here, are counted apart.
set units {}
set channel [open $out_dir/synth.v.tmp]
foreach line [split [read $channel] \n] {
    if {![regexp {^  ([A-Za-z]\w+) \\?([^ .]+\.)?\S* +\($} $line -> cell unit]} continue
    set unit [expr {$unit eq "" ? "(top level)" : [string trimright $unit .]}]
    if {![dict exists $cell_area $cell]} {
        set unit "(hardened blocks)"
    }
    foreach key [list $unit total] {
        if {![dict exists $units $key]} {
            dict set units $key {cells 0 registers 0 area 0.0 slvt 0}
        }
        dict set units $key cells [expr {[dict get $units $key cells] + 1}]
        if {[regexp {^(DFF|SDF)} $cell]} {
            dict set units $key registers [expr {[dict get $units $key registers] + 1}]
        }
        if {[regexp {_SL$} $cell]} {
            dict set units $key slvt [expr {[dict get $units $key slvt] + 1}]
        }
        if {[dict exists $cell_area $cell]} {
            dict set units $key area [expr {[dict get $units $key area] + [dict get $cell_area $cell]}]
        }
    }
}
close $channel

set channel [open $out_dir/synth_units.txt w]
puts $channel [format "%-16s %8s %10s %10s %8s" unit cells registers area_um2 slvt_pct]
foreach unit [concat [lsort [lsearch -all -inline -not [dict keys $units] total]] total] {
    set figures [dict get $units $unit]
    puts $channel [format "%-16s %8d %10d %10.1f %8.1f" $unit [dict get $figures cells] \
        [dict get $figures registers] [dict get $figures area] \
        [expr {100.0 * [dict get $figures slvt] / [dict get $figures cells]}]]
}
close $channel

set share [expr {100.0 * [dict get $units total slvt] / [dict get $units total cells]}]
if {$share > 28.0} {
    flow_warning [format "SLVT cells are %.1f%% of the level, over the limit of 28%%" $share]
}
