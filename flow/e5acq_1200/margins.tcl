# Setup margins in ps. The losses that the 1.0 margins cover are wire and
# latency effects in ps that do not shrink with the period, so they carry
# over (plan, speed grade at 1.2 GHz).
set block(place_setup_margin) 85
set block(cts_setup_margin) 40
set block(route_setup_margin) 10
