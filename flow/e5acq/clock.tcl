# The kit's clock wire estimate is far above M5, where the trunks run.
set_wire_rc -clock -layer M5

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists.
clock_tree_synthesis -buf_list $tech(clock_buffers) -root_buf [lindex $tech(clock_buffers) end] \
    -sink_clustering_size 24 -max_skew 30
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
