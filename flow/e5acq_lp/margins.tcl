# Setup margins in ps, each at least 20% above the largest loss that
# make check-margins measured on two layouts of this configuration: 85.3 and
# 62.1 ps from placement to the tree (at cor_ready, whose port buffer comes
# with the tree), 34.0 and 53.8 ps from the tree to the first global route,
# and 11.8 and 16.7 ps from the global routes to extraction (record "Power and
# area recovery").
set block(place_setup_margin) 103
set block(cts_setup_margin) 65
set block(route_setup_margin) 21
