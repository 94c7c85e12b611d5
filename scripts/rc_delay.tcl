source $::env(FLOW_DIR)/common.tcl
set out $::env(CORR_OUT)
file mkdir $out

set ::clock_tree_built 1
load_stage 6_finish
set_propagated_clock [all_clocks]
tee -quiet -file $out/flow_rc.txt {report_layer_rc}
source $::env(RC_TABLE)

# Delay runs from the launching clock pin, or from the port's arrival, to the
# endpoint, so that the clock tree's own estimate stays out of it.
proc write_paths {file} {
    set channel [open $file w]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} {
            set launch [get_property [lindex [get_property $path points] 0] arrival]
        } else {
            set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter is_clock]
            set launch [get_property [lindex $clock_pin 0] arrival_max_rise]
        }
        puts $channel [format "%s %.3f %.3f" [get_full_name [get_property $path endpoint]] \
            [get_property $path slack] [expr {[get_property $path arrival] - $launch}]]
    }
    close $channel
}

estimate_parasitics -global_routing
write_paths $out/paths_global.txt

read_spef $::env(CORR_SPEF)
write_paths $out/paths_extracted.txt
