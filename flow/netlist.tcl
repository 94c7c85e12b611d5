source $::env(FLOW_DIR)/common.tcl
read_views
read_corner $tech(corner,setup)
read_db $::env(PNR_DIR)/$::env(NETLIST_STAGE).odb

# tap cells have no function and no timing view
write_verilog -remove_cells [list $tech(tap)] $::env(PNR_DIR)/$::env(NETLIST_STAGE).v
