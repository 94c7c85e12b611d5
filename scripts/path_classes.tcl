source $::env(FLOW_DIR)/common.tcl

foreach name {PNR_DIR CLASS_STAGE SDC CLASS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set stage $::env(CLASS_STAGE)
set database $::env(PNR_DIR)/$stage.odb
set spef ""
if {[info exists ::env(CLASS_SPEF)]} {
    set spef $::env(CLASS_SPEF)
}
foreach file [concat $database $::env(SDC) $spef] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

# timing as the stage saw it
set stages {
    2_1_global {placement 0} 2_place {placement 0}
    3_1_tree {placement 1} 3_cts {placement 1}
    4_1_global {global_routing 1} 4_2_repaired {global_routing 1} 4_route {global_routing 1}
    5_eco {extracted 1} 6_finish {extracted 1}
}
if {![dict exists $stages $stage]} {
    stop "unknown stage $stage, expected one of [dict keys $stages]"
}
lassign [dict get $stages $stage] estimate tree
if {$estimate eq "extracted" && $spef eq ""} {
    stop "$stage is routed and extracted, so CLASS_SPEF must name its parasitics"
}
set scene_option {}
if {$tree} {
    set ::clock_tree_built 1
    set scene_option [list -scenes $tech(corner,setup)]
}

if {$spef ne ""} {
    if {$tree} {
        load_libraries
    } else {
        read_views
        read_corner $tech(corner,setup)
    }
    read_db $database
    layer_setup
    if {$tree} {
        foreach corner [list $tech(corner,setup) $tech(corner,hold)] {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
    # constraints after the parasitics, so the port budgets take their
    # reference register as sign-off does
    timing_setup
    if {$tree} {
        set_propagated_clock [all_clocks]
    }
} elseif {$tree} {
    load_corners $stage
    if {[string match 3_* $stage]} {
        set_wire_rc -clock -layer M5
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -$estimate
} else {
    load_stage $stage
    estimate_parasitics -$estimate
}

# endpoints of the functional clock
set limit 1000000
set paths [find_timing_paths -path_delay max -path_group clk {*}$scene_option \
    -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    stop "no setup path of clk"
}
if {[llength $paths] >= $limit} {
    stop "more than $limit clk endpoints, the list is cut short"
}

# the bounded crossings and the reset recovery checks time in groups of their own
set crossing_paths {}
foreach group {{path delay} asynchronous} {
    set found [find_timing_paths -path_delay max -path_group [list $group] {*}$scene_option \
        -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
    if {[llength $found] == 0} {
        stop "no setup path in the group $group"
    }
    lappend crossing_paths {*}$found
}
set crossing_paths [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $crossing_paths]

proc cell_of {pin} {
    return [get_cells -of_objects $pin]
}

proc is_macro {pin} {
    return [expr {![get_property $pin is_port] && [get_property [cell_of $pin] ref_name] eq $::block(macro)}]
}

# classes are tried in this order, so a port or memory path never counts to
# the unit that holds its register
proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $start is_port] || [get_property $end is_port]} {
        return ports
    }
    if {[is_macro $start]} {
        return ram_read
    }
    set name [get_full_name [cell_of $end]]
    if {[is_macro $end] || [regexp {^g_lane\[\d+\]\.u_lane\.(input|slice)_(slot|flags)\[} $name]} {
        return stream
    }
    foreach {class pattern} {
        acq_diff {\.u_diff_path\.}
        acq_coh {\.u_coh\.}
        peak {\.u_peak\.|^u_merge\.}
    } {
        if {[regexp $pattern $name]} {
            return $class
        }
    }
    return rest
}

set classes {acq_diff acq_coh peak stream ram_read ports rest crossing}
foreach class $classes {
    set count($class) 0
    set failing($class) 0
    set worst($class) ""
}
set seen [dict create]
foreach path [concat $paths $crossing_paths] {
    set end [get_full_name [get_property $path endpoint]]
    if {$end eq ""} {
        stop "a clk path without an endpoint name"
    }
    set class [expr {$path in $crossing_paths ? "crossing" : [path_class $path]}]
    set key [expr {$class eq "crossing" ? "crossing $end" : $end}]
    if {[dict exists $seen $key]} {
        stop "$end is counted twice"
    }
    dict set seen $key 1
    incr count($class)
    if {[get_property $path slack] < 0} {
        incr failing($class)
    }
    if {$worst($class) eq ""} {
        set worst($class) $path
    }
}
foreach class $classes {
    if {$count($class) == 0} {
        stop "no endpoint falls in class $class, so the instance names do not match"
    }
}

# each point of a path carries its arrival, so the step to an output pin is
# the cell's delay and the step to an input pin the wire's
proc contributors {path} {
    set points [get_property $path points]
    set first [get_property [lindex $points 0] pin]
    set start_arrival [get_property [lindex $points 0] arrival]
    if {[get_property $first is_port]} {
        set launch $start_arrival
        set first_cell 0.0
    } else {
        # the macro has a read and a write clock, so take the one that drives the pin
        set launch ""
        foreach clock_pin [get_pins -of_objects [cell_of $first] -filter "is_clock"] {
            if {[llength [get_timing_edges -from $clock_pin -to $first]] > 0} {
                set launch [get_property $clock_pin arrival_max_rise]
            }
        }
        if {$launch eq ""} {
            stop "no clock pin drives [get_full_name $first]"
        }
        set first_cell [expr {$start_arrival - $launch}]
    }
    set cells 0.0
    set wires 0.0
    set previous $start_arrival
    foreach point [lrange $points 1 end] {
        set arrival [get_property $point arrival]
        if {[get_property [get_property $point pin] direction] eq "output"} {
            set cells [expr {$cells + $arrival - $previous}]
        } else {
            set wires [expr {$wires + $arrival - $previous}]
        }
        set previous $arrival
    }
    set capture [expr {[$path target_clk_delay] * 1e12}]
    set crpr [expr {[$path check_crpr] * 1e12}]
    set margin [expr {[$path margin] * 1e12}]
    set required [get_property $path required]
    set uncertainty [expr {[$path target_clk_time] * 1e12 + $capture + $crpr - $margin - $required}]
    return [list $launch $first_cell $cells $wires $capture $crpr $uncertainty $margin [get_property $path slack]]
}

set period [get_property [get_clocks clk] period]
set report [open $::env(CLASS_OUT) w]
puts $report "stage $stage, parasitics [expr {$spef eq "" ? "$estimate estimate" : [file tail $spef]}], constraints [file tail $::env(SDC)]"
puts $report [format "clk period %.1f ps, setup at %s" $period $tech(corner,setup)]
puts $report [format "wns %.1f ps, tns %.1f ps, all path groups" [worst_slack -max] [total_negative_slack -max]]
set total 0
set total_failing 0
foreach class $classes {
    incr total $count($class)
    incr total_failing $failing($class)
}
puts $report [format "clk endpoints %d, failing %d" $total $total_failing]
puts $report ""

puts $report [format "%-9s %9s %8s %8s  %s" class endpoints failing worst "start -> end"]
foreach class $classes {
    set path $worst($class)
    puts $report [format "%-9s %9d %8d %8.1f  %s -> %s" $class $count($class) $failing($class) \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report ""

puts $report "worst path of each class, ps"
puts $report [format "%-9s %8s %8s %8s %8s %8s %8s %6s %6s %6s %8s" \
    class launch "to out" cells wires capture skew crpr uncert setup slack]
foreach class $classes {
    lassign [contributors $worst($class)] launch first_cell cells wires capture crpr uncertainty margin slack
    set skew -
    if {![get_property [get_property $worst($class) startpoint] is_port]} {
        set skew [format %.1f [expr {$launch - $capture}]]
    }
    puts $report [format "%-9s %8.1f %8.1f %8.1f %8.1f %8.1f %8s %6.1f %6.1f %6.1f %8.1f" \
        $class $launch $first_cell $cells $wires $capture $skew $crpr $uncertainty $margin $slack]
}
puts $report ""

# port groups
puts $report [format "%-12s %8s %8s  %s" ports worst failing "start -> end"]
foreach {label option pattern} {
    cor_data -from {cor_data*} cor_valid -from {cor_valid} pk_ready -from {pk_ready}
    scan_in -from {scan_in* scan_en} cor_ready -to {cor_ready} pk_out -to {pk_valid pk_data*}
    scan_out -to {scan_out*}
} {
    set found [find_timing_paths -path_delay max -path_group clk {*}$scene_option $option [get_ports $pattern] \
        -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
    if {[llength $found] == 0} {
        stop "no clk path at the ports $pattern"
    }
    set failed 0
    foreach path $found {
        if {[get_property $path slack] < 0} {
            incr failed
        }
    }
    set path [lindex $found 0]
    puts $report [format "%-12s %8.1f %8d  %s -> %s" $label [get_property $path slack] $failed \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report ""

# cells within reach of failing, by threshold voltage
set windows {0 10 20 30 50}
foreach window $windows {
    set near($window) 0
    set near_slvt($window) 0
}
set cells 0
set skipped [concat $block(fillers) $tech(tap) $block(macro)]
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {$master in $skipped} {
        continue
    }
    incr cells
    set slack 1e30
    foreach pin [get_pins -of_objects $inst] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    foreach window $windows {
        if {$slack < $window} {
            incr near($window)
            if {[string match *_SL $master]} {
                incr near_slvt($window)
            }
        }
    }
}
if {$cells == 0} {
    stop "no standard cells found"
}
puts $report [format "%-22s %8s %8s %8s" "cells below slack" cells share "of them SLVT"]
foreach window $windows {
    puts $report [format "%-22s %8d %7.1f%% %8d" "$window ps" $near($window) [expr {100.0 * $near($window) / $cells}] $near_slvt($window)]
}
puts $report "standard cells $cells"
close $report
puts "path classes: $::env(CLASS_OUT)"
