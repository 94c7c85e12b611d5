source $::env(FLOW_DIR)/common.tcl
load_corners 4_route
run_hook finish

set fillers {}
foreach cell $tech(layout_only) {
    if {[string match FILLER*_L $cell]} {
        lappend fillers $cell
    }
}
filler_placement $fillers
global_connect
supply_check
check_placement -verbose

extract_parasitics -ext_model_file $tech(rcx_rules)
report_stage finish
save_stage 5_finish
write_def $::env(PNR_DIR)/$::env(BLOCK)_final.def
write_verilog $::env(PNR_DIR)/$::env(BLOCK)_final.v
