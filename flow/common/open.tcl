# ===========================================================================
# open.tcl : reads the kit and opens a level for one stage
# ===========================================================================

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)
set kit   $::env(FLOW_HOME)/platforms/asap7
set reports $build/reports
file mkdir $reports

source flow/settings/$level.tcl
source flow/common/checks.tcl

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA} {
        read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $macro_libs {
    read_liberty $lib
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

if {$::env(FLOW_INPUT) eq "netlist"} {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_verilog $build/synth.v
    link_design $design
} else {
    read_db $build/$::env(FLOW_INPUT).odb
}

read_constraints $sdc_file
source $kit/setRC.tcl
if {$::env(FLOW_INPUT) ne "netlist"} {
    set_routing_layers -signal $signal_layers
}

# Small cells crowd the pins, and these flip-flops have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
