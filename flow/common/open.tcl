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
source flow/common/measure.tcl

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------

# Stages that repair hold time the fast corner beside the slow one. The FF
# view of the RVT XOR and XNOR cells has timing groups that the SS view
# lacks, which the timer notes and passes by.
set corners SS
if {[info exists hold_stages] && $stage in $hold_stages} {
    set corners {SS FF}
    define_corners {*}$corners
    suppress_message STA 1122
}
foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {SIMPLE 211120 INVBUF 220122 AO 211120 OA 211120} {
            read_liberty {*}$scope $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
        }
        read_liberty {*}$scope $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach lib $macro_libs {
        read_liberty {*}$scope $lib
    }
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

# Behind the clock tree the port budgets count from the mean clock arrival,
# which the constraints find once ::clock_tree_built is set.
set ::clock_tree_built [clock_tree_exists]
read_constraints $sdc_file
source $kit/setRC.tcl
if {$::env(FLOW_INPUT) ne "netlist"} {
    set_routing_layers -signal $signal_layers
}

# Small cells crowd the pins, and these flip-flops have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# ---------------------------------------------------------------------------
# Layout tool settings
# ---------------------------------------------------------------------------

# Electrical repair of every net, ports held by case analysis included. A
# layout tool that needs an option for those ports defines its own version
# in the hooks file that FLOW_HOOKS names.
proc repair_design_ports {args} {
    repair_design {*}$args
}

# Repair rounds on the extracted routes, each routed before the next. A
# layout tool without such a command leaves the layout of the last ECO.
proc repair_routes {setup_margin hold_margin slew_margin route_args} {
    puts "repair_routes: no repair on extracted routes in this layout tool"
}

# A bound on the wire length of one net. A layout tool that can route to
# such a bound defines it in its hooks file.
proc bound_net_length {net length} {
}

if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}
