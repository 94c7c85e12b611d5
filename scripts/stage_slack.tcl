source $::env(FLOW_DIR)/common.tcl
set stage $::env(MARGIN_STAGE)

# Each view times a saved database as its stage did, the ends of stages after
# their repair and the starts before it. From the tree on the stages load both
# corners, and so must the views, because the port budgets take their
# reference pin from the corners loaded.
switch $stage {
    place {
        load_stage 2_place
        estimate_parasitics -placement
    }
    tree - cts {
        set ::clock_tree_built 1
        load_corners [dict get {tree 3_1_tree cts 3_cts} $stage]
        set_wire_rc -clock -layer M5
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        constraints_on_parasitics
    }
    global_start - global {
        set ::clock_tree_built 1
        set global [expr {[report_on_parasitics] ? "4_2_repaired" : "4_route"}]
        load_corners [dict get [list global_start 4_1_global global $global] $stage]
        set_propagated_clock [all_clocks]
        estimate_parasitics -global_routing
        constraints_on_parasitics
    }
    extracted {
        set ::clock_tree_built 1
        load_corners 4_route
        set_propagated_clock [all_clocks]
        foreach corner [list $tech(corner,setup) $tech(corner,hold)] {
            read_spef -corner $corner $::env(PNR_DIR)/eco_before.spef
        }
        constraints_on_parasitics
    }
    default {
        stop "unknown stage $stage"
    }
}

set channel [open $::env(MARGIN_OUT) w]
puts $channel [format "worst %.1f" [worst_slack -max]]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    puts $channel [format "%s %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $channel
