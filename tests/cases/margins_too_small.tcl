set block(place_setup_margin) 85
set block(cts_setup_margin) 10
set block(route_setup_margin) 10
