source $::env(FLOW_DIR)/e5acq/setup.tcl

# outline
# Three lane slices from west to east. With three lanes the die's centre is
# the middle of lane 1's slice, so the APB gap in the north row stands on the
# boundary of lanes 1 and 2. There the placer puts the register file, the sign
# sequencer and the merge beside the APB interface; with the gap between lanes
# 0 and 1 it left the interface alone under the pins, 48 um from the register
# file (runs l3-6 and l3-12).
set block(apb_gap_lanes) 2

# clock tree
set block(cts_cluster_diameter) 40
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
# Hold is repaired once, in the ECO stage on extracted wires.
set block(hold_stages) {eco}
set block(eco_rounds) 3

# Every path keeps the plan's 6 ps for a top that times the block flat, on
# top of the largest amount by which the flow read hold above sign-off: 3.9 ps
# on the 1,000 worst ends of this configuration and of the low-power one, and
# 7.53 ps on the port paths of this configuration (record "Three-lane
# derivative").
set block(eco_hold_margin) 9.9
set block(port_hold_margin) 13.6

# A cell that the repair moves to another threshold keeps its pins and place.
set block(threshold_suffix) {_ASAP7_75t_(L|R|SL)$}

source $::env(FLOW_DIR)/e5acq_l3/margins.tcl
