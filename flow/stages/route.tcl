source $::env(FLOW_DIR)/common.tcl
load_corners 3_cts
run_hook route

global_route -congestion_report_file $::env(PNR_DIR)/reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route

detailed_route -bottom_routing_layer [lindex $tech(signal_layers) 0] \
    -top_routing_layer [lindex $tech(signal_layers) end] \
    -output_drc $::env(PNR_DIR)/reports/route.drc.rpt

save_stage 4_route
