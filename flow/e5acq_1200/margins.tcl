# Setup margins in ps. The placement and clock tree losses are wire and
# latency effects in ps that do not shrink with the period, so the 1.0
# margins carry over (plan, speed grade at 1.2 GHz).
set block(place_setup_margin) 85
set block(cts_setup_margin) 40

# Most endpoints gain from the global route estimate to extraction, but a few
# long wires driven by delay cells lose up to 26.1 ps (run g1200-5, a scan
# input chain of four HB1xp67 over 90 um), so the margin is 20% above that.
set block(route_setup_margin) 32
