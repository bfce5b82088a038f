# ===========================================================================
# reroute.tcl : nets at the detailed router's last markers routed again
# ===========================================================================

# Markers that both calls of the detailed router leave stand where the
# spine's wires crowd M6 and M7 beside a reserved band or at the tiles'
# edges. The nets that the report names lose their wires and are routed
# again from new guides, for at most the given number of rounds.
proc route_marked_nets {stage report rounds bottom_layer top_layer options} {
    set block [ord::get_db_block]
    for {set round 0} {$round < $rounds && [detailed_route_num_drvs]} {incr round} {
        set marked {}
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set marked $name $net
                }
            }
        }
        close $channel
        global_route -start_incremental
        dict for {name net} $marked {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        puts "$stage: [detailed_route_num_drvs] markers, [dict size $marked] of their nets routed again"
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $report -verbose 1 {*}$options
    }
}
