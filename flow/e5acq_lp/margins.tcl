# Setup margins in ps. Two layouts of this configuration lost up to 85.3 and
# 62.1 ps from placement to the tree (at cor_ready, whose port buffer comes
# with the tree), 34.0 and 53.8 ps from the tree to the first global route,
# and 11.8 and 16.7 ps from the global routes to extraction. Each margin lies
# above the larger loss (record "Power and area recovery").
set block(place_setup_margin) 95
set block(cts_setup_margin) 60
set block(route_setup_margin) 20
