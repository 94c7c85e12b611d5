source $::env(FLOW_DIR)/e5acq/setup.tcl

# outline
# The 1.0 core and pins, so that the abstract equals 1.0's.
set block(core_width) 174.474
set block(core_height) 123.39
set block(pin_abstract) views/e5acq.lef

# clock tree
# Gated groups of registers spread over the lane were cut into leaf clusters
# of 9 to 12 sinks by their span. 40 um lets a cluster fill up to the 24
# sinks and the slew limit.
set block(cts_cluster_diameter) 40

# The tree of 24-sink leaves ended at 16 to 29 ps of skew against the 30 ps
# limit with 582 to 737 buffers; 30 sinks a leaf built 493 buffers with the
# largest clock pin slew at 33.2 ps against the 50 ps limit (run lp-26).
set block(cts_cluster) 30

# The register files are clocked early, against the registers that launch
# into them (clock.tcl). The target is at FF, and the stage stops if a macro
# pin lies further than 100 ps from the register mean at either corner.
set block(macro_clock_early) 40
set block(macro_clock_buffer_delay) 12
set block(macro_clock_ps_per_um) 0.5
set block(macro_clock_buffer_gap) 3.0
set block(macro_clock_min_gain) 2
set block(macro_clock_offset) 100

# hold
# Hold is repaired once, in the ECO stage on extracted wires. The placement
# estimate read FF hold from 29 ps below to 46 ps above extraction, around a
# median of +0.5 ps, so a buffer placed on it was as often missing as surplus.
set block(hold_stages) {eco}
set block(eco_rounds) 3

# The flow read FF hold up to 3.85 ps above sign-off on the 1,000 worst hold
# ends of the first finished layout of this configuration, and the margin
# covers that (record "Power and area recovery", section Hold margin).
set block(eco_hold_margin) 3.9

# The plan leaves 6 ps of hold at sign-off for a top that times the block
# flat, where the loads at the boundary differ from the views (plan, "Hold
# target"). The port paths are repaired to that and to the 6.18 ps by which
# the flow read them above sign-off on signoff-16, on top of each other.
set block(port_hold_margin) 12.2

# A cell that the repair moves to another threshold keeps its pins and place.
set block(threshold_suffix) {_ASAP7_75t_(L|R|SL)$}

source $::env(FLOW_DIR)/e5acq_lp/margins.tcl
