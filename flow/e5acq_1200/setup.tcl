source $::env(FLOW_DIR)/e5acq/setup.tcl

# outline
# The 1.0 core, kept so that the grade's abstract equals 1.0's.
set block(core_width) 174.474
set block(core_height) 123.39
set block(pin_abstract) views/e5acq.lef

# repair
# Correlator inputs run up to 130 um from the west edge to their lane, and
# repair drove such wires from single INVx1 cells, whose delay then grew by
# up to 45 ps from the global route estimate to extraction (runs g1200-2 and
# g1200-3). Buffers at least every 40 um keep each segment's load small.
set block(max_wire_length) 40

# reports
# The worst paths of the grade are port paths, whose budgets take their
# reference register from the clock arrivals when the constraints are read,
# so the stage reports read them again on their parasitics (run g1200-4).
set block(report_on_parasitics) 1

# hold
# Repaired to 7 ps, not 10, because every delay cell can sit on a setup path.
# That covers the 0.8 ps by which the flow reads more than sign-off and keeps
# 6 ps for a top that times the block flat (plan, speed grade at 1.2 GHz).
set block(cts_hold_margin) 7
set block(eco_hold_margin) 7

source $::env(FLOW_DIR)/e5acq_1200/margins.tcl
