source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_corners 4_route
set_propagated_clock [all_clocks]
run_hook eco

# Extraction can drop the router's patches, so the routed database is saved
# first and saved again only after a new detailed route.
save_stage 5_eco

proc extracted_timing {name} {
    global tech
    extract_parasitics -ext_model_file $tech(rcx_rules)
    write_spef $::env(PNR_DIR)/$name.spef
    foreach corner [list $tech(corner,setup) $tech(corner,hold)] {
        read_spef -corner $corner $::env(PNR_DIR)/$name.spef
    }
    report_stage $name
    report_worst_slack -min -digits 1 >> $::env(PNR_DIR)/reports/$name.summary.txt
    report_tns -min -digits 1 >> $::env(PNR_DIR)/reports/$name.summary.txt
}

extracted_timing eco_before
source $::env(FLOW_DIR)/$::env(BLOCK)/eco.tcl
if {$eco_edits > 0} {
    save_stage 5_eco
    extracted_timing eco_after
}
