set block(top) e5acq
set block(macro) fakeregfile_128x64

# outline
set block(utilization) 0.52
set block(aspect) 1.4
set block(core_margin) 2.16

# macros
set block(pin_channel) 8.0
set block(halo_x) [expr {$block(pin_channel) / 2.0}]
set block(halo_y) 1.08
set block(apb_gap) 24.0
set block(south_rows) 4
set block(north_banks) {u_cur0 MY u_cur1 R0}
set block(south_banks) {u_prev0 MY u_prev1 R0 u_diff R0}
set block(pin_track_gap) 0.018

# taps
set block(tap_distance) 25

# m7 reservation, in tracks
set block(m7_period) 96

# pins, by edge
set block(pins,west) {cor_valid cor_ready cor_data*}
set block(pins,east) {pk_valid pk_ready pk_data*}
set block(pins,north) {pclk presetn apb_*}
set block(pins,south) {clk rst_n scan_en scan_in* scan_out*}
set block(pin_span,east) 40.0
set block(pin_span,north) 20.0
set block(pin_span,south) 40.0

# scan
set block(chains) 16

# placement
set block(place_density) 0.60

# clock tree
set block(cts_cluster) 24
# The tree's own limit leaves 10 ps of the 30 ps skew limit for what routing
# adds. Built to 30 ps, the tree of the changed netlist ended at 31.4 ps at SS
# on extracted wires.
set block(cts_max_skew) 20
set block(cts_max_slew) 50
set block(macro_clock_offset) 30
set block(cts_hold_margin) 10

# routing
set block(grt_adjust,M2) 0.5
set block(grt_adjust,upper) 0.3
set block(route_hold_margin) 5
set block(fillers) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# eco
set block(eco_setup_margin) 0
# Sign-off read 0.6 ps less hold than the extracted flow on an input port's
# register (run eco-l4-2). Hold at FF is repaired to 10 ps, because the route
# stage's 5 ps left the input ports with 4.2 ps at sign-off once the tree was
# held to 20 ps.
set block(eco_hold_margin) 10
source $::env(FLOW_DIR)/$::env(BLOCK)/margins.tcl
