# The 1.2 GHz grade's outline script keeps the 1.0 core, macros, rows and
# bands from the sizes in setup.tcl.
source $::env(FLOW_DIR)/e5acq_1200/floorplan.tcl
