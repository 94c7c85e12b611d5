source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage 6_finish
set_propagated_clock [all_clocks]
run_hook abstract

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(BLOCK).lef
write_verilog -remove_cells $block(fillers) $::env(HANDOFF_DIR)/$::env(BLOCK).v
