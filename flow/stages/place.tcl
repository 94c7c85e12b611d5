source $::env(FLOW_DIR)/common.tcl
source [settings_file scan.tcl]
load_stage 1_floorplan
run_hook place

# Global placement leaves the netlist as synthesized, so that the core keeps
# the utilization that it was sized for. Repair comes after the stitch.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $block(place_density)
scan_stitch
constraint_check
save_stage 2_1_global
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "global"} {
    exit
}

# repair and legalize
estimate_parasitics -placement
repair_design {*}[design_repair_options]
repair_timing -setup -setup_margin $block(place_setup_margin)
detailed_placement
check_placement -verbose
optimize_mirroring
global_connect
supply_check

estimate_parasitics -placement
report_stage place
save_stage 2_place
