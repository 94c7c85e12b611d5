source $::env(FLOW_DIR)/common.tcl
set out $::env(CORR_OUT)
file mkdir $out

set ::clock_tree_built 1
load_stage 6_finish

# Extraction takes via resistance from set_layer_rc, so the kit's values are
# restored first, as sign-off uses them.
source $tech(platform)/setRC.tcl
tee -quiet -file $out/extraction_rc.txt {report_layer_rc}

# the wiring is written before extraction, which drops the router's patches
write_def $out/routed.def
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $out/extracted.spef
