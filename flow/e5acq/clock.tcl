# Trunks run on M5 and M6, and the kit's clock wire estimate is far above those.
set_wire_rc -clock -layer M5

# The tree builder takes the macros' clock pins as ordinary sinks beside the
# registers, so they stay connected. The clock report below stops the stage
# if one of them lands further from the register mean than a port register
# may.
clock_tree_synthesis -buf_list $tech(clock_buffers) -root_buf [lindex $tech(clock_buffers) end] \
    -sink_clustering_size $block(cts_cluster) -max_skew $block(cts_max_skew) -max_sink_slew $block(cts_max_slew)
set_propagated_clock [all_clocks]

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
