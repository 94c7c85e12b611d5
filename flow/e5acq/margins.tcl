# Setup margins in ps, to which each stage repairs. Each covers the largest
# slack that one of the stage's 1,000 worst endpoints lost before the next
# stage's repair (record "Stage margins").

# Placement times ideal clocks and bare ports. The tree brings 5% derates on
# about 200 ps of latency at both ends of each path, and the clock tree stage
# buffers every port (69.1 ps).
set block(place_setup_margin) 85

# The placement estimate misses the detours of the lane buses on M5 and M6
# over the macro pins, where M7 is reserved (33.2 ps).
set block(cts_setup_margin) 40

# The global route estimate reads pessimistic against extraction on median,
# and a few registers of the differential path lose to it (6.9 ps).
set block(route_setup_margin) 10
