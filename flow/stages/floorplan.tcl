source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/scan.tcl

read_views
read_corner $tech(corner,setup)
read_verilog $::env(NETLIST)
link_design $block(top)
timing_setup
run_hook floorplan

source $::env(FLOW_DIR)/$::env(BLOCK)/floorplan.tcl
layer_setup
scan_swap
source $::env(FLOW_DIR)/$::env(BLOCK)/pins.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/pdn.tcl

# supplies
supply_check
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 1_floorplan
