source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_libraries
read_db $::env(PNR_DIR)/5_eco.odb
layer_setup
run_hook finish

global_connect
supply_check
check_placement -verbose
detailed_route -check_only -output_drc $::env(PNR_DIR)/reports/finish.drc.rpt
set channel [open $::env(PNR_DIR)/reports/finish.drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "finish: $violations routing violations"

# written before extraction, which drops the router's patches
save_stage 6_finish
write_def $::env(PNR_DIR)/$::env(BLOCK)_final.def
write_verilog $::env(PNR_DIR)/$::env(BLOCK)_final.v

read_extracted $::env(PNR_DIR)/$::env(BLOCK)_final.spef
timing_setup
set_propagated_clock [all_clocks]
report_stage finish
report_worst_slack -min -digits 1 >> $::env(PNR_DIR)/reports/finish.summary.txt
report_tns -min -digits 1 >> $::env(PNR_DIR)/reports/finish.summary.txt
clock_report finish
