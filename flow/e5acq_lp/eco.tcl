# One round repairs the ends that fail on extracted wires and routes the
# changed nets again. Hold is repaired only here, and the new buffers' own
# wires can leave a few ends short of the margin, so a round is repeated on a
# new extraction, with the port budgets read again on it, block(eco_rounds)
# times at most. The ends are judged with scan_en released, as repaired.
# worst hold of the paths that start or end at a port
proc port_hold_slack {} {
    set worst 1e9
    foreach path [concat \
            [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 1 -endpoint_path_count 1] \
            [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 1 -endpoint_path_count 1]] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# cells of one layout in another threshold keep their pins and place
proc footprint {master} {
    return [regsub $::block(threshold_suffix) [$master getName] {}]
}

proc eco_round {round} {
    global block tech
    # ends that still fail on extracted wires
    set setup_slack [worst_slack -max]
    release_scan_enable
    set hold_slack [worst_slack -min]
    hold_scan_enable
    set slew_violations [sta::max_slew_violation_count]
    set capacitance_violations [sta::max_capacitance_violation_count]
    puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
        $setup_slack $hold_slack $slew_violations $capacitance_violations]

    # Cells beside a marker that the router left: the named instance and the
    # cells of the named net within a micron of it. They are spread apart by a
    # site on each side in legalization, and their nets are routed again.
    set db_block [ord::get_db_block]
    set marked {}
    set report $::env(PNR_DIR)/reports/[expr {$round == 1 ? "route" : "eco"}].drc.rpt
    set channel [open $report]
    set markers [regexp -all -inline {srcs: net:(\S+) inst:(\S+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $channel]]
    close $channel
    foreach {-> net_name inst_name x0 y0 x1 y1} $markers {
        set inst [$db_block findInst [string map {\\ {}} $inst_name]]
        if {$inst ne "NULL"} {
            dict set marked [$inst getName] $inst
        }
        set net [$db_block findNet [string map {\\ {}} $net_name]]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            if {[$box xMin] < [um [expr {$x1 + 1}]] && [$box xMax] > [um [expr {$x0 - 1}]]
                    && [$box yMin] < [um [expr {$y1 + 1}]] && [$box yMax] > [um [expr {$y0 - 1}]]} {
                dict set marked [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    puts "eco: [expr {[llength $markers] / 7}] route markers, [dict size $marked] cells beside them"

    release_scan_enable
    set port_hold [port_hold_slack]
    hold_scan_enable
    puts [format "eco: hold %.1f ps on the port paths" $port_hold]
    if {$round > 1 && $setup_slack >= $block(eco_setup_margin) && $hold_slack >= $block(eco_hold_margin)
            && $port_hold >= $block(port_hold_margin)
            && $slew_violations == 0 && $capacitance_violations == 0 && [dict size $marked] == 0} {
        puts "eco: nothing to fix"
        return 0
    }

    # snapshot of the placement
    remove_fillers
    foreach inst [$db_block getInsts] {
        set before([$inst getName]) [list [footprint [$inst getMaster]] [$inst getOrigin]]
    }

    global_route -start_incremental
    release_scan_enable
    repair_design
    repair_timing -setup -setup_margin $block(eco_setup_margin)
    repair_timing -hold -hold_margin $block(eco_hold_margin)

    # The port paths keep their own margin. Paths between registers are cut
    # for hold while they are repaired.
    set internal [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
    set_false_path -hold {*}$internal
    repair_timing -hold -hold_margin $block(port_hold_margin)
    unset_path_exceptions -hold {*}$internal
    hold_scan_enable

    # Only new and resized cells, and those beside a marker, may move in
    # legalization.
    set locked {}
    foreach inst [$db_block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && [lindex $before($name) 0] eq [footprint [$inst getMaster]]
                && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $marked $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[dict size $marked] > 0} {
        set_placement_padding -instances [dict keys $marked] -left 1 -right 1
    }
    detailed_placement
    if {[dict size $marked] > 0} {
        set_placement_padding -instances [dict keys $marked] -left 0 -right 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # nets of every cell that is new, resized or moved
    set touched {}
    foreach inst [$db_block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && $before($name) eq [list [footprint [$inst getMaster]] [$inst getOrigin]]} {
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
    puts "eco: round $round, [llength [array names before]] cells before, [llength [$db_block getInsts]] after, $eco_edits nets routed again"

    global_route -end_incremental
    set drc_report $::env(PNR_DIR)/reports/eco.drc.rpt
    file delete -force $drc_report
    detailed_route -bottom_routing_layer [lindex $tech(signal_layers) 0] \
        -top_routing_layer [lindex $tech(signal_layers) end] -output_drc $drc_report

    # A marker can stay against a wire that the router kept from the last route.
    # Its nets are torn up and routed again, twice at most.
    for {set round 1} {$round <= 2 && [file exists $drc_report]} {incr round} {
        set channel [open $drc_report]
        set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
        close $channel
        if {$names eq ""} {
            break
        }
        puts "eco: round $round routes [llength $names] nets with markers again"
        global_route -start_incremental
        foreach name $names {
            set net [$db_block findNet [string map {\\ {}} [string range $name 4 end]]]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        file delete -force $drc_report
        detailed_route -bottom_routing_layer [lindex $tech(signal_layers) 0] \
            -top_routing_layer [lindex $tech(signal_layers) end] -output_drc $drc_report
    }
    filler_placement $block(fillers)
    global_connect
    supply_check
    check_placement -verbose
    return $eco_edits
}

set eco_edits 0
for {set round 1} {$round <= $block(eco_rounds)} {incr round} {
    set edits [eco_round $round]
    if {$edits == 0} {
        break
    }
    incr eco_edits $edits
    read_extracted $::env(PNR_DIR)/eco_round_$round.spef
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}
