source $::env(FLOW_DIR)/common.tcl
source [settings_file scan.tcl]

read_views
read_corner $tech(corner,setup)
read_verilog $::env(NETLIST)
link_design $block(top)
timing_setup
run_hook floorplan

source [settings_file floorplan.tcl]
layer_setup
scan_swap
source [settings_file pins.tcl]
source [settings_file pdn.tcl]

# supplies
supply_check
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 1_floorplan
