source $::env(FLOW_DIR)/common.tcl
set corner SS
read_views
read_corner $corner
read_db $::env(PNR_DIR)/6_finish.odb
set ::clock_tree_built 1

# the view stage's own session, on the hand-off parasitics in place of a new extraction
read_spef $::env(TRACE_SPEF)
timing_setup
set_propagated_clock [all_clocks]
if {[info exists ::env(TRACE_HOOK)]} {
    source $::env(FLOW_HOOKS)/$::env(TRACE_HOOK).tcl
}
write_timing_model -library_name $::env(BLOCK)_$corner $::env(TRIAL_VIEW)
