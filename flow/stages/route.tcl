source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_corners 3_cts
set_propagated_clock [all_clocks]
run_hook route

# global route
set_global_routing_layer_adjustment M2 $block(grt_adjust,M2)
set_global_routing_layer_adjustment M3-M7 $block(grt_adjust,upper)
global_route -congestion_report_file $::env(PNR_DIR)/reports/congestion.rpt -congestion_iterations 100
save_stage 4_1_global
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "global"} {
    estimate_parasitics -global_routing
    constraints_on_parasitics
    report_stage global
    report_worst_slack -min -digits 1 >> $::env(PNR_DIR)/reports/global.summary.txt
    exit
}

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
release_scan_enable
repair_design {*}[design_repair_options]
repair_timing -setup -setup_margin $block(route_setup_margin)
if {[hold_repair_stage route]} {
    repair_timing -hold -hold_margin $block(route_hold_margin)
}
hold_scan_enable
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(PNR_DIR)/reports/congestion_repaired.rpt

estimate_parasitics -global_routing
constraints_on_parasitics
report_stage global
report_worst_slack -min -digits 1 >> $::env(PNR_DIR)/reports/global.summary.txt
report_tns -min -digits 1 >> $::env(PNR_DIR)/reports/global.summary.txt

# The repaired global routes are saved for the stage margin check to time
# them as reported.
if {[report_on_parasitics]} {
    save_stage 4_2_repaired
}

# The kit's technology LEF has no antenna rules, so this only records that
# nothing is checked.
check_antennas -report_file $::env(PNR_DIR)/reports/antenna.txt

# detailed route
detailed_route -bottom_routing_layer [lindex $tech(signal_layers) 0] \
    -top_routing_layer [lindex $tech(signal_layers) end] \
    -output_drc $::env(PNR_DIR)/reports/route.drc.rpt

# fill
filler_placement $block(fillers)
global_connect
supply_check
check_placement -verbose

save_stage 4_route
