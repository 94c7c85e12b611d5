source $::env(FLOW_DIR)/common.tcl
load_corners 2_place
run_hook cts

source $::env(FLOW_DIR)/$::env(BLOCK)/clock.tcl

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect
supply_check

estimate_parasitics -placement
report_stage cts
report_clock_skew > $::env(PNR_DIR)/reports/cts.skew.txt
save_stage 3_cts
