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
# target"). The port paths are repaired to it on top of the margin.
set block(port_hold_allowance) 6

# power
# The ECO stage hands the setup slack above this margin to power. Sign-off
# read 7.2 to 10.4 ps more setup slack than the flow on two trial layouts of
# this configuration.
set block(eco_power_setup_margin) 20

# thresholds
# RVT is read by every stage but offered only to the ECO stage, on extracted
# wires. Offered to placement, the repair turned 28,649 cells to RVT and bought
# the setup back with 644 buffers and 3,813 SLVT cells.
set tech(vt_used) {LVT SLVT RVT}
set block(eco_cells) {*_ASAP7_75t_R}
if {[info exists tech(dont_use)]} {
    set block(dont_use) $tech(dont_use)
    lappend tech(dont_use) {*}$block(eco_cells)
}
lappend block(fillers) FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
set block(threshold_suffix) {_ASAP7_75t_(L|R|SL)$}

# Scan flops whose worst setup slack at SS is at least this take their RVT
# twin in the ECO stage, 7 ps slower from clock to QN at FF.
set block(flop_pattern) SDFH*_ASAP7_75t_L
set block(flop_twin_from) {_L$}
set block(flop_twin_to) _R
set block(flop_twin_slack) 60

source $::env(FLOW_DIR)/e5acq_lp/margins.tcl
