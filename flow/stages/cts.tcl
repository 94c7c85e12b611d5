source $::env(FLOW_DIR)/common.tcl
load_corners 2_place
run_hook cts

# Every port that switches gets a buffer of its own between it and the logic.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement

source [settings_file clock.tcl]
estimate_parasitics -placement
set macro_offset [clock_report cts_tree]
if {abs($macro_offset) > $block(macro_clock_offset)} {
    stop "a macro clock pin is [format %.1f $macro_offset] ps from the register mean"
}
save_stage 3_1_tree

# repair
release_scan_enable
repair_timing -setup -setup_margin $block(cts_setup_margin)
if {[hold_repair_stage cts]} {
    repair_timing -hold -hold_margin $block(cts_hold_margin)
}
hold_scan_enable
detailed_placement
check_placement -verbose
global_connect
supply_check

estimate_parasitics -placement
constraints_on_parasitics
report_stage cts
report_worst_slack -min -digits 1 >> $::env(PNR_DIR)/reports/cts.summary.txt
report_tns -min -digits 1 >> $::env(PNR_DIR)/reports/cts.summary.txt
clock_report cts
report_clock_skew > $::env(PNR_DIR)/reports/cts.skew.txt
save_stage 3_cts
