# Trunks run on M5 and M6, and the kit's clock wire estimate is far above those.
set_wire_rc -clock -layer M5

clock_tree_synthesis -buf_list $tech(clock_buffers) -root_buf [lindex $tech(clock_buffers) end] \
    -sink_clustering_size $block(cts_cluster) -sink_clustering_max_diameter $block(cts_cluster_diameter) \
    -max_skew $block(cts_max_skew) -max_sink_slew $block(cts_max_slew)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# The register file holds its inputs 50 ps after its clock at every corner,
# and the registers that launch into it sit on the same leaves. Each macro
# clock pin is therefore moved to the tree net near it, behind the same clock
# gate, that clocks it closest to block(macro_clock_early) ps before the
# register mean at FF. The tree gives each macro pin a buffer of its own,
# whose input moves; a pin that shares its net gets a new buffer. The write
# paths keep 545 ps of setup slack at SS and the read paths 131 ps of hold at
# FF (signoff-18), so nothing else binds.
set db_block [ord::get_db_block]
set hold_corner $tech(corner,hold)
set target [expr {[mean_clock_arrival clk $hold_corner] - $block(macro_clock_early)}]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the clock gate above a tree net, or the root of its clock
proc clock_domain {net} {
    while {[set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [$inst getName]
        }
        set net [$input getNet]
    }
    # the root of each clock is a domain of its own
    set ports [$net getBTerms]
    return [expr {[llength $ports] > 0 ? "root [[lindex $ports 0] getName]" : "root"}]
}

proc pin_arrival {iterm} {
    return [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] clk $::hold_corner]
}

set macro_iterms {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] eq $block(macro)} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend macro_iterms $iterm
            }
        }
    }
}
set macro_nets [lsort -unique [lmap iterm $macro_iterms {$iterm getNet}]]

# tree nets by clock gate, with their position and arrival
set drivers {}
foreach inst [$db_block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $tech(clock_buffers)} {
        set output [$inst findITerm Y]
    } elseif {[string match ICG* $master]} {
        set output [$inst findITerm GCLK]
    } else {
        continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || $net in $macro_nets} {
        continue
    }
    set arrival [pin_arrival $output]
    if {$arrival ne ""} {
        lassign [$inst getLocation] x y
        dict lappend drivers [clock_domain $net] [list $net [microns $x] [microns $y] $arrival]
    }
}

proc tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {$master in $::tech(clock_buffers) || [string match ICG* $master]}]
}

proc input_term {inst} {
    foreach name {A CLK} {
        set term [$inst findITerm $name]
        if {$term ne "NULL"} {
            return $term
        }
    }
    return ""
}

proc output_term {inst} {
    foreach name {Y GCLK} {
        set term [$inst findITerm $name]
        if {$term ne "NULL"} {
            return $term
        }
    }
    return ""
}

# the nets below a tree cell, if they reach macro clock pins alone
proc macro_cone {inst} {
    set nets [list [[output_term $inst] getNet]]
    set cone {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend cone $net
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] || $term in $::macro_iterms} {
                continue
            }
            set load [$term getInst]
            if {![tree_cell $load] || $term ne [input_term $load]} {
                return ""
            }
            lappend nets [[output_term $load] getNet]
        }
    }
    return $cone
}

# The highest tree cell above each macro pin whose cone holds macro pins
# alone moves; a pin on a shared net gets a buffer of its own.
set nodes {}
set bare {}
foreach iterm $macro_iterms {
    set node ""
    set driver [net_driver [$iterm getNet]]
    while {$driver ne "" && [tree_cell [$driver getInst]]} {
        set inst [$driver getInst]
        if {[macro_cone $inst] eq ""} {
            break
        }
        set node $inst
        set driver [net_driver [[input_term $inst] getNet]]
    }
    if {$node eq ""} {
        lappend bare $iterm
    } else {
        dict set nodes [$node getName] $node
    }
}

proc best_net {domain exclude stage x0 y0} {
    global drivers target block
    set best ""
    set best_cost 1e9
    foreach candidate [expr {[dict exists $drivers $domain] ? [dict get $drivers $domain] : {}}] {
        lassign $candidate net x y arrival
        if {$net in $exclude} {
            continue
        }
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        set cost [expr {abs($arrival + $stage - $target) + $block(macro_clock_ps_per_um) * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $candidate
        }
    }
    return $best
}

set moved 0
set kept 0
foreach node [dict values $nodes] {
    set cone [macro_cone $node]
    set arrivals {}
    foreach net $cone {
        foreach term [$net getITerms] {
            if {$term in $macro_iterms} {
                lappend arrivals [pin_arrival $term]
            }
        }
    }
    set now [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set input [input_term $node]
    set stage [expr {$now - [pin_arrival $input]}]
    lassign [$node getLocation] x y
    set best [best_net [clock_domain [$input getNet]] $cone $stage [microns $x] [microns $y]]
    if {$best eq "" || [lindex $best 3] + $stage > $now - $block(macro_clock_min_gain)} {
        incr kept
        continue
    }
    $input disconnect
    $input connect [lindex $best 0]
    incr moved
}

set buffer_master [[ord::get_db] findMaster [lindex $tech(clock_buffers) 0]]
set added 0
foreach iterm $bare {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [microns $pin_x]
    set pin_y [microns $pin_y]
    set net [$iterm getNet]
    set now [pin_arrival $iterm]
    set best [best_net [clock_domain $net] [list $net] $block(macro_clock_buffer_delay) $pin_x $pin_y]
    if {$best eq "" || [lindex $best 3] + $block(macro_clock_buffer_delay) > $now - $block(macro_clock_min_gain)} {
        incr kept
        continue
    }
    set buffer [odb::dbInst_create $db_block $buffer_master macro_clock_buffer_$added]
    set new_net [odb::dbNet_create $db_block macro_clock_$added]
    $new_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect [lindex $best 0]
    [$buffer findITerm Y] connect $new_net
    $iterm connect $new_net
    $buffer setLocation [um [expr {$pin_x - $block(macro_clock_buffer_gap)}]] [um $pin_y]
    $buffer setPlacementStatus PLACED
    incr added
}
puts [format "macro clocks: %d tree cells moved up, %d buffers added, %d kept, target %.1f ps at %s" \
    $moved $added $kept $target $hold_corner]

# Chains were stitched by place before the tree existed, so a link often
# joins flops on two leaves, whose clocks differ by up to 17 ps at FF, and
# such a link needs a hold buffer. Each chain keeps its flops, its first and
# its last, and takes the others leaf by leaf, nearest first.
proc scan_driver {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return port
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc place_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {from candidates} {
    lassign $from x0 y0
    set best ""
    set best_distance 1e18
    foreach inst $candidates {
        lassign [place_of $inst] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    return [list $best $best_distance]
}

set successor {}
set starts {}
foreach inst [$db_block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set before [scan_driver [[$inst findITerm SI] getNet]]
    if {$before eq "port"} {
        lappend starts $inst
    } elseif {$before ne ""} {
        dict set successor [$before getName] $inst
    } else {
        stop "scan input of [$inst getName] comes from no flop or port"
    }
}

set relinked 0
foreach first $starts {
    set chain [list $first]
    while {[dict exists $successor [[lindex $chain end] getName]]} {
        lappend chain [dict get $successor [[lindex $chain end] getName]]
    }
    set last [lindex $chain end]
    set middle [lrange $chain 1 end-1]

    # leaf by leaf, each leaf nearest first
    set leaves {}
    foreach inst $middle {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order {}
    set here [place_of $first]
    while {[dict size $leaves] > 0} {
        set best_leaf ""
        set best_distance 1e18
        dict for {leaf members} $leaves {
            lassign [nearest $here $members] inst distance
            if {$distance < $best_distance} {
                set best_distance $distance
                set best_leaf $leaf
            }
        }
        set members [dict get $leaves $best_leaf]
        dict unset leaves $best_leaf
        while {[llength $members] > 0} {
            set inst [lindex [nearest $here $members] 0]
            lappend order $inst
            set members [lsearch -all -inline -not -exact $members $inst]
            set here [place_of $inst]
        }
    }
    lappend order $last

    set previous $first
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        set output [[$previous findITerm QN] getNet]
        if {[$scan_input getNet] ne $output} {
            $scan_input disconnect
            $scan_input connect $output
            incr relinked
        }
        set previous $inst
    }
}

# buffers left with no load after the links moved
set removed 1
set unloaded 0
while {$removed > 0} {
    set removed 0
    foreach inst [$db_block getInsts] {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$inst findITerm A] eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            incr unloaded
        }
    }
}
puts "scan links: [llength $starts] chains, $relinked links moved, $unloaded buffers left without load removed"

# port budgets count from the mean arrival of the built tree
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
