source $::env(FLOW_DIR)/common.tcl
set corner $::env(VIEW_CORNER)
read_views
read_corner $corner
read_db $::env(PNR_DIR)/6_finish.odb
set ::clock_tree_built 1

# parasitics ahead of the constraints, which choose their port reference on them
set spef $::env(HANDOFF_DIR)/$::env(BLOCK)_$corner.spef
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $spef
read_spef $spef
timing_setup
set_propagated_clock [all_clocks]
run_hook timing_view

set view $::env(HANDOFF_DIR)/$::env(BLOCK)_$corner.lib
write_timing_model -library_name $::env(BLOCK)_$corner $view

# the committed view names the target that writes it
set channel [open $view]
set liberty [read $channel]
close $channel
regsub {\A/\*[^\n]*\*/\n} $liberty "" liberty
set channel [open $view w]
puts $channel "/* $::env(BLOCK) timing view at $corner, written by make views (flow/stages/timing_view.tcl), not edited by hand */"
puts -nonewline $channel $liberty
close $channel
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
