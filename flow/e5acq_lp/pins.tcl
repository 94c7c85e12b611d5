# pins as the committed 1.0 abstract draws them
source $::env(FLOW_DIR)/e5acq_1200/pins.tcl
