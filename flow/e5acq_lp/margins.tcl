# Setup margins in ps, as for 1.0, until this configuration's own stage
# losses are measured.
set block(place_setup_margin) 85
set block(cts_setup_margin) 40
set block(route_setup_margin) 10
