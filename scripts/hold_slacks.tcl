source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1

# the finished layout timed as the finish stage times it, both corners loaded
load_libraries
read_db $::env(PNR_DIR)/6_finish.odb
foreach corner [list $tech(corner,setup) $tech(corner,hold)] {
    read_spef -corner $corner $::env(PNR_DIR)/$::env(BLOCK)_final.spef
}
timing_setup
set_propagated_clock [all_clocks]

set channel [open $::env(HOLD_SLACKS) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack \
        -scene $tech(corner,hold)] {
    puts $channel [format "%s\t%.6f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
}
close $channel
puts "hold slacks: $count ends at $tech(corner,hold)"
