# ends that still fail on extracted wires
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $setup_slack $hold_slack $slew_violations $capacitance_violations]

set eco_edits 0
if {$setup_slack >= $block(eco_setup_margin) && $hold_slack >= $block(eco_hold_margin)
        && $slew_violations == 0 && $capacitance_violations == 0} {
    puts "eco: nothing to fix"
    return
}

# snapshot of the placement
remove_fillers
set db_block [ord::get_db_block]
foreach inst [$db_block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getOrigin]]
}

global_route -start_incremental
release_scan_enable
repair_design
repair_timing -setup -setup_margin $block(eco_setup_margin)
repair_timing -hold -hold_margin $block(eco_hold_margin)
hold_scan_enable

# Only new and resized cells may move in legalization.
set locked {}
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# nets of every cell that is new, resized or moved
set touched {}
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getOrigin]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set eco_edits [dict size $touched]
puts "eco: [llength [array names before]] cells before, [llength [$db_block getInsts]] after, $eco_edits nets routed again"

global_route -end_incremental
detailed_route -bottom_routing_layer [lindex $tech(signal_layers) 0] \
    -top_routing_layer [lindex $tech(signal_layers) end] \
    -output_drc $::env(PNR_DIR)/reports/eco.drc.rpt
filler_placement $block(fillers)
global_connect
supply_check
check_placement -verbose
