# ===========================================================================
# scan.tcl : swaps every flip-flop for its scan twin
# ===========================================================================

set block   [ord::get_db_block]
set scan_en [$block findNet scan_en]

# Every SI reads one tie net for now, and repair gives each a tie cell of
# its own. The chains are stitched by location after global placement.
set tie_master [[ord::get_db] findMaster $scan_tie_cell]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en
    [$scan findITerm SI] connect $tie_net
    incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left} {
    error "scan: $left flip-flops have no scan twin"
}
repair_tie_fanout $scan_tie_cell/L
puts "scan: $swapped flip-flops swapped to SDFH"
