source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_libraries
read_db $::env(PNR_DIR)/4_route.odb

# Extraction can drop the router's patches, so the routed database is saved
# first and saved again only after a new detailed route.
save_stage 5_eco

read_extracted $::env(PNR_DIR)/eco_before.spef
timing_setup
layer_setup
set_propagated_clock [all_clocks]
run_hook eco

proc extracted_report {name} {
    report_stage $name
    report_worst_slack -min -digits 1 >> $::env(PNR_DIR)/reports/$name.summary.txt
    report_tns -min -digits 1 >> $::env(PNR_DIR)/reports/$name.summary.txt
}

extracted_report eco_before
source [settings_file eco.tcl]
if {$eco_edits > 0} {
    save_stage 5_eco
    read_extracted $::env(PNR_DIR)/eco_after.spef
    extracted_report eco_after
}
