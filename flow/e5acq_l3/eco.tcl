source $::env(FLOW_DIR)/e5acq_lp/eco.tcl
