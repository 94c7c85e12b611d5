source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/scan.tcl
set ::clock_tree_built 1
load_libraries
read_db $::env(ECO_START)
timing_setup
layer_setup
source $::env(ECO_CONE)

set db [ord::get_db]
set db_block [ord::get_db_block]
set reports $::env(PNR_DIR)/reports
file mkdir $reports
set summary [open $reports/eco1.txt w]

proc note {channel text} {
    puts "eco1: $text"
    puts $channel $text
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc distance {point other} {
    return [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
}

# the net and the nets behind its buffers, which all carry its value
proc buffered_nets {net} {
    return [lmap item [value_nets $net] {expr {[lindex $item 1] == 0 ? [lindex $item 0] : [continue]}}]
}

# the nets behind a net's buffers and inverters, each with its polarity
proc value_nets {net} {
    set found [list [list $net 0]]
    set seen([$net getName]) 1
    for {set index 0} {$index < [llength $found]} {incr index} {
        lassign [lindex $found $index] current polarity
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set flip 0
            } elseif {[regexp {^INV} $master]} {
                set flip 1
            } else {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [$output getSigType] ne "CLOCK" && ![info exists seen([$output getName])]} {
                set seen([$output getName]) 1
                lappend found [list $output [expr {$polarity ^ $flip}]]
            }
        }
    }
    return $found
}

proc polarity_nets {net polarity} {
    return [lmap item [value_nets $net] {expr {[lindex $item 1] == $polarity ? [lindex $item 0] : [continue]}}]
}

proc nearest_net {nets point} {
    set best NULL
    set best_distance 1e18
    foreach net $nets {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        set gap [distance [center [$driver getInst]] $point]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    return $best
}

# Incremental global routing follows every edit from here on.
global_route -start_incremental

# start placement
foreach inst [$db_block getInsts] {
    set start([$inst getName]) [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getPlacementStatus]]
}
note $summary "start: [array size start] cells"

# An inverter or buffer of the cone whose input is a value of the database
# is not copied where the database has that value, or its inverse, on a net
# of the same tree. Copies of the synthesized reset inverters had loaded the
# reset synchronizer's output, which made the clock-to-output arcs of the
# report and stream ports 20 ps slower at SS (run eco1-3). Each pin that reads
# such a value joins the nearest net of the tree with its polarity.
proc database_value {connection} {
    global db_value db_block
    lassign $connection pin kind value register_pin
    switch -- $kind {
        register {
            set iterm [[find_inst $value] findITerm $register_pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                return {}
            }
            return [list [$iterm getNet] 0]
        }
        port {
            return [list [[$db_block findBTerm $value] getNet] 0]
        }
        net {
            return [expr {[dict exists $db_value $value] ? [dict get $db_value $value] : {}}]
        }
    }
    return {}
}

set db_value {}
set reused {}
set growing 1
while {$growing} {
    set growing 0
    foreach entry $cone_cells {
        lassign $entry name master_name pins
        if {[dict exists $reused $name] || ![regexp {^(INV|BUF)} $master_name]} {
            continue
        }
        set source [database_value [lsearch -inline -index 0 $pins A]]
        if {$source eq ""} {
            continue
        }
        lassign $source root polarity
        set polarity [expr {$polarity ^ [string match INV* $master_name]}]
        set nets [polarity_nets $root $polarity]
        if {[llength $nets] > 0} {
            dict set db_value [lindex [lsearch -inline -index 0 $pins Y] 2] [list $root $polarity]
            dict set reused $name [[lindex $nets 0] getName]
            set growing 1
        }
    }
}
note $summary "reused: [dict size $reused] inverters and buffers of the cone, whose values the database has"

# cone cells, the new register as its scan twin
foreach {plain scan} $tech(scan_pairs) {
    set twin($plain) $scan
}
set created {}
foreach entry $cone_cells {
    lassign $entry name master_name
    if {[dict exists $reused $name]} {
        continue
    }
    if {[lsearch -exact $cone_registers $name] >= 0} {
        if {![info exists twin($master_name)]} {
            stop "new register $name ($master_name) has no scan twin"
        }
        set master_name $twin($master_name)
        set inst_name [string map {[ \\[ ] \\]} $name]
    } else {
        set inst_name "eco1_$name"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        stop "no master $master_name"
    }
    dict set created $name [odb::dbInst_create $db_block $master $inst_name]
}

# cone nets, and the places that pin each cell
set cone_nets {}
set anchors {}
foreach entry $cone_cells {
    lassign $entry name master_name pins
    if {[dict exists $reused $name]} {
        continue
    }
    set inst [dict get $created $name]
    dict set anchors $name {}
    foreach connection $pins {
        lassign $connection pin kind value register_pin
        if {$kind eq "net" && [dict exists $db_value $value]} {
            set driver [driver_of [lindex [dict get $db_value $value] 0]]
            dict lappend anchors $name [center [$driver getInst]]
            continue
        }
        switch -- $kind {
            net {
                if {![dict exists $cone_nets $value]} {
                    dict set cone_nets $value [odb::dbNet_create $db_block "eco1_$value"]
                }
                [$inst findITerm $pin] connect [dict get $cone_nets $value]
            }
            register {
                set source [find_inst $value]
                if {$source eq "NULL"} {
                    stop "register $value is not in the database"
                }
                dict lappend anchors $name [center $source]
            }
            port {
                set bterm [$db_block findBTerm $value]
                if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                    stop "port $value is not in the database"
                }
                set driver [driver_of [lindex [buffered_nets [$bterm getNet]] end]]
                if {$driver ne "NULL"} {
                    dict lappend anchors $name [center [$driver getInst]]
                }
            }
        }
    }
}
set endpoints {}
foreach entry $cone_endpoints {
    lassign $entry register pin net_name
    set inst [find_inst $register]
    if {$inst eq "NULL"} {
        stop "changed register $register is not in the database"
    }
    if {![dict exists $cone_nets $net_name]} {
        stop "the cone output $net_name of $register is not a new net"
    }
    lappend endpoints [list $inst $pin [dict get $cone_nets $net_name]]
}

# Each cell goes to the mean of the registers and ports that it reads, of
# the changed registers that it feeds and of its cone neighbours.
foreach entry $endpoints {
    lassign $entry inst pin net
    set endpoint_point([$net getName]) [center $inst]
}
set everything {}
dict for {name points} $anchors {
    lappend everything {*}$points
}
foreach {name points} [array get endpoint_point] {
    lappend everything $points
}
set middle [list [expr {[tcl::mathop::+ {*}[lmap point $everything {lindex $point 0}]] / [llength $everything]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $everything {lindex $point 1}]] / [llength $everything]}]]
dict for {name inst} $created {
    set position($name) $middle
    set cone_of([$inst getName]) $name
}
for {set round 0} {$round < 40} {incr round} {
    dict for {name inst} $created {
        set points [dict get $anchors $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[info exists endpoint_point([$net getName])]} {
                lappend points $endpoint_point([$net getName])
            }
            foreach other [$net getITerms] {
                set neighbour [[$other getInst] getName]
                if {[info exists cone_of($neighbour)] && $cone_of($neighbour) ne $name} {
                    lappend points $position($cone_of($neighbour))
                }
            }
        }
        if {[llength $points] > 0} {
            set position($name) [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
        }
    }
}

# registers and ports join from the nearest point of their buffer trees
set touched {}
foreach entry $cone_cells {
    lassign $entry name master_name pins
    if {[dict exists $reused $name]} {
        continue
    }
    set inst [dict get $created $name]
    foreach connection $pins {
        lassign $connection pin kind value register_pin
        if {$kind eq "net" && [dict exists $db_value $value]} {
            set kind database
        }
        switch -- $kind {
            database {
                set candidates [polarity_nets {*}[dict get $db_value $value]]
            }
            register {
                set iterm [[find_inst $value] findITerm $register_pin]
                if {$iterm eq "NULL"} {
                    stop "register $value has no pin $register_pin"
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $db_block "eco1_[$iterm getInst]_$register_pin"]
                    $iterm connect $net
                }
                set candidates [buffered_nets $net]
            }
            port {
                set candidates [buffered_nets [[$db_block findBTerm $value] getNet]]
                if {[llength $candidates] > 1} {
                    set candidates [lrange $candidates 1 end]
                }
            }
            default {
                continue
            }
        }
        set net [nearest_net $candidates $position($name)]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
}

# changed registers take the cone's output
set swept_nets {}
foreach entry $endpoints {
    lassign $entry inst pin net
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$old ne "NULL"} {
        lappend swept_nets $old
    }
}

# sweep the gates that the change leaves unread
set removed {}
while {[llength $swept_nets] > 0} {
    set net [lindex $swept_nets 0]
    set swept_nets [lrange $swept_nets 1 end]
    if {[load_count $net] > 0} {
        dict set touched [$net getName] $net
        continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set unread 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
                set unread 0
            }
        }
        if {!$unread || [is_flop $inst] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && ![$iterm isOutputSignal] && ![$input isSpecial]} {
                lappend swept_nets $input
            }
        }
        lappend removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
note $summary "swept: [llength $removed] cells"
foreach line $removed {
    puts $summary "  removed $line"
}

# the new register's clock, from the nearest leaf of the ungated clk tree
proc ungated_clk {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Leaves that clock a port register are passed over, because one more sink
# would move their arrival and with it the port arcs of the timing views.
lassign [port_register_pins] port_pins gate_pins
set port_clock_nets {}
foreach pin [concat $port_pins $gate_pins] {
    set net [[[find_inst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK] getNet]
    if {$net ne "NULL"} {
        dict set port_clock_nets [$net getName] 1
    }
}

foreach name $cone_registers {
    set inst [dict get $created $name]
    set leaves {}
    foreach net [$db_block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_leaf_* [$net getName]]} {
            continue
        }
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]]} {
                incr sinks
            }
        }
        if {$sinks > 0 && ![dict exists $port_clock_nets [$net getName]] && [ungated_clk $net]} {
            lappend leaves $net
        }
    }
    set leaf [nearest_net $leaves $position($name)]
    if {$leaf eq "NULL"} {
        stop "no ungated clk leaf found for $name"
    }
    [$inst findITerm CLK] connect $leaf
    dict set touched [$leaf getName] $leaf
    note $summary "clock: $name on [$leaf getName], one of [llength $leaves] ungated leaves without a port register"
}

# scan: the enable from its nearest buffer, the chain whose link passes nearest
proc segment_distance {point from to} {
    lassign $point x y
    lassign $from x0 y0
    lassign $to x1 y1
    set dx [expr {double($x1 - $x0)}]
    set dy [expr {double($y1 - $y0)}]
    set length [expr {$dx * $dx + $dy * $dy}]
    set t [expr {$length > 0 ? (($x - $x0) * $dx + ($y - $y0) * $dy) / $length : 0.0}]
    set t [expr {min(1.0, max(0.0, $t))}]
    return [expr {hypot($x - ($x0 + $t * $dx), $y - ($y0 + $t * $dy))}]
}

# chains as stitched, from each scan input through buffers and inverters
proc chain_flops {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {$net ne "NULL" && [llength $flops] < 100000} {
        set next ""
        set queue [list $net]
        while {[llength $queue] > 0} {
            set current [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    set next $inst
                } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    lappend queue [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} {
            break
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

set block(eco1_hold_cell) HB2xp67_ASAP7_75t_L
set enable_nets [buffered_nets [[$db_block findBTerm scan_en] getNet]]
foreach name $cone_registers {
    set inst [dict get $created $name]
    set point $position($name)
    set enable [nearest_net [lrange $enable_nets 1 end] $point]
    [$inst findITerm SE] connect $enable
    dict set touched [$enable getName] $enable

    # The chains of the start differ by one flop at most, and the floorplan
    # and scan check holds them so, so the flop joins one of the shortest
    # chains, at the link that passes nearest.
    set shortest 1e9
    set core_chains [expr {$block(chains) - 1}]
    for {set index 0} {$index < $core_chains} {incr index} {
        set chain_members($index) [chain_flops $index]
        set shortest [expr {min($shortest, [llength $chain_members($index)])}]
    }
    set candidates {}
    for {set index 0} {$index < $core_chains} {incr index} {
        if {[llength $chain_members($index)] == $shortest} {
            foreach flop $chain_members($index) {
                dict set candidates $flop $index
            }
        }
    }
    set best_distance 1e18
    foreach flop [dict keys $candidates] {
        set link [[$flop findITerm SI] getNet]
        set driver [driver_of $link]
        set from [expr {$driver eq "NULL" ? [center $flop] : [center [$driver getInst]]}]
        set gap [segment_distance $point $from [center $flop]]
        if {$gap < $best_distance} {
            set best_distance $gap
            set next $flop
        }
    }
    set link [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    dict set touched [$link getName] $link

    # A bare link from a chain neighbour a few microns away missed hold at FF
    # by 1.5 ps (run eco1-1), so the link passes a hold buffer.
    set hold_name "eco1_hold_[llength [dict keys $created]]"
    set hold [odb::dbInst_create $db_block [$db findMaster $block(eco1_hold_cell)] $hold_name]
    set hold_net [odb::dbNet_create $db_block "${hold_name}_net"]
    [$hold findITerm A] connect $link
    [$hold findITerm Y] connect $hold_net
    [$inst findITerm SI] connect $hold_net
    dict set created $hold_name $hold
    set cone_of($hold_name) $hold_name
    set driver [driver_of $link]
    set position($hold_name) [list [expr {([lindex [center [$driver getInst]] 0] + [lindex $point 0]) / 2}] \
        [expr {([lindex [center [$driver getInst]] 1] + [lindex $point 1]) / 2}]]
    dict set touched [$hold_net getName] $hold_net
    set chain [dict get $candidates $next]
    set stitched($chain) [list $inst $next]
    note $summary [format "scan: %s in chain %d ahead of %s, %.1f um from the link" $name $chain [$next getName] [microns $best_distance]]
}

# chain report of the start, with the new flops counted
set channel [open $::env(ECO_START_REPORTS)/scan_chains.txt]
set lines [split [string trimright [read $channel]] \n]
close $channel
set report [open $reports/scan_chains.txt w]
foreach line $lines {
    regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+(\S+) \.\. (\S+)$} $line -> chain clock length first last
    if {[info exists stitched($chain)]} {
        lassign $stitched($chain) inst next
        incr length
        if {[$next getName] eq $first} {
            set first [$inst getName]
        }
    }
    puts $report [format "chain %2d %-5s %5d flops  %s .. %s" $chain $clock $length $first $last]
}
close $report

# placement with every start cell locked
remove_fillers
set fillers_removed 0
foreach name [array names start] {
    if {[find_inst $name] eq "NULL" && [lsearch -exact $block(fillers) [lindex $start($name) 0]] >= 0} {
        incr fillers_removed
    }
}
foreach inst [$db_block getInsts] {
    if {[info exists start([$inst getName])]} {
        $inst setPlacementStatus LOCKED
    }
}
dict for {name inst} $created {
    set master [$inst getMaster]
    lassign $position($name) x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[info exists start($name)]} {
        $inst setPlacementStatus [lindex $start($name) 2]
        if {[$inst getOrigin] ne [lindex $start($name) 1]} {
            stop "start cell $name moved"
        }
    }
}
set moved_most 0
dict for {name inst} $created {
    set moved_most [expr {max($moved_most, [distance [center $inst] $position($name)])}]
}
note $summary [format "placed: %d cells, at most %.1f um from their targets" [dict size $created] [microns $moved_most]]

# every net whose pins changed is routed again
dict for {name net} $cone_nets {
    dict set touched [$net getName] $net
}
dict for {name inst} $created {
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
note $summary "nets routed again: [dict size $touched]"
global_route -end_incremental

set drc_report $reports/eco1.drc.rpt
file delete -force $drc_report
detailed_route -bottom_routing_layer [lindex $tech(signal_layers) 0] \
    -top_routing_layer [lindex $tech(signal_layers) end] -output_drc $drc_report

# A marker can stay against a wire that the router kept. Its nets are torn up
# and routed again, twice at most.
for {set round 1} {$round <= 2 && [file exists $drc_report]} {incr round} {
    set channel [open $drc_report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
    close $channel
    if {$names eq ""} {
        break
    }
    note $summary "route round $round: [llength $names] nets with markers"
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

# Extraction can drop the router's patches, so the database is saved first.
save_stage 5_eco
set added 0
foreach inst [$db_block getInsts] {
    if {![info exists start([$inst getName])]} {
        incr added
    }
}
note $summary "cells: [llength [$db_block getInsts]] after, $added new names, $fillers_removed fillers taken out before placement"

read_extracted $::env(PNR_DIR)/eco1.spef
set_propagated_clock [all_clocks]
report_stage eco1
report_worst_slack -min -digits 1 >> $reports/eco1.summary.txt
report_tns -min -digits 1 >> $reports/eco1.summary.txt
note $summary [format "timing: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
foreach name $cone_registers {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]/D]
    report_checks -to $pin -path_delay max -digits 1 >> $reports/eco1.paths.txt
    report_checks -to $pin -path_delay min -digits 1 >> $reports/eco1.paths.txt
}
close $summary
