# Setup margins in ps, each at least 20% above the largest loss that
# make check-margins measured on four layouts of this configuration (record
# "Three-lane derivative"): up to 112.7 ps from placement to the tree, 28.5 ps
# from the tree to the first global route, and 15.9 ps from the global routes
# to extraction. The tree and routing margins are the low-power
# configuration's.
set block(place_setup_margin) 136
set block(cts_setup_margin) 65
set block(route_setup_margin) 21
