# pins by edge
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

set die [[ord::get_db_block] getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set middle_x [expr {$die_width / 2.0}]
set middle_y [expr {$die_height / 2.0}]

# The correlator stream is spread evenly over the west edge, alternating
# between M4 and M6, to keep the pin density low where 258 pins come in.
set west [lsort -dictionary [port_names $block(pins,west)]]
set corner 4.0
set step [expr {($die_height - 2.0 * $corner) / [llength $west]}]
set index 0
foreach name $west {
    set layer [lindex {M4 M6} [expr {$index % 2}]]
    place_pin -pin_name $name -layer $layer -location [list 0 [expr {$corner + ($index + 0.5) * $step}]] -force_to_die_boundary
    incr index
}
set_io_pin_constraint -pin_names [port_names $block(pins,east)] \
    -region right:[expr {$middle_y - $block(pin_span,east) / 2}]-[expr {$middle_y + $block(pin_span,east) / 2}]

# the APB pins over the gap in the north row
set_io_pin_constraint -pin_names [port_names $block(pins,north)] \
    -region top:[expr {$apb_gap_centre - $block(pin_span,north) / 2}]-[expr {$apb_gap_centre + $block(pin_span,north) / 2}]
set_io_pin_constraint -pin_names [port_names $block(pins,south)] \
    -region bottom:[expr {$middle_x - $block(pin_span,south) / 2}]-[expr {$middle_x + $block(pin_span,south) / 2}]
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 4
