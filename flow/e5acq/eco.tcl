# A timing round on the routed block with the sign-off parasitics: cells are
# resized or added, and only the nets that changed are routed again.
foreach corner [list $tech(corner,setup) $tech(corner,hold)] {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 5
repair_timing -setup
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex $tech(signal_layers) 0] -top_routing_layer [lindex $tech(signal_layers) end]

foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
