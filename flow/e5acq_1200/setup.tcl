source $::env(FLOW_DIR)/e5acq/setup.tcl

# outline
# The 1.0 core, kept so that the grade's abstract equals 1.0's.
set block(core_width) 174.474
set block(core_height) 123.39

# hold
# Repaired to 7 ps, not 10, because every delay cell can sit on a setup path
# and a flat top reads the block's hold up to 6 ps worse (plan, speed grade).
set block(cts_hold_margin) 7
set block(eco_hold_margin) 7

source $::env(FLOW_DIR)/e5acq_1200/margins.tcl
