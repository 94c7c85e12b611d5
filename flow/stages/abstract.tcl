source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage 6_finish
set_propagated_clock [all_clocks]
run_hook abstract

set lef_file $::env(HANDOFF_DIR)/$::env(BLOCK).lef
write_abstract_lef -bloat_occupied_layers $lef_file
write_verilog -remove_cells $block(fillers) $::env(HANDOFF_DIR)/$::env(BLOCK).v

# m7 between the reserved bands
# The top routes over the bands, so M7 is obstructed only from the edge of the
# block's first own track beside a band to the last one before the next band.
set db_block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set edge_gap [expr {([$m7 getPitch] - [$m7 getWidth]) / 2}]
set die [$db_block getDieArea]
set bands {}
foreach obstruction [$db_block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend bands [list [$box xMin] [$box xMax]]
    }
}
if {$bands eq ""} {
    error "no M7 reservation bands in the database"
}

set rects {}
set left [$die xMin]
set left_gap 0
foreach band [lsort -integer -index 0 $bands] {
    lassign $band band_left band_right
    if {$band_left - $edge_gap > $left + $left_gap} {
        lappend rects [list [expr {$left + $left_gap}] [expr {$band_left - $edge_gap}]]
    }
    set left $band_right
    set left_gap $edge_gap
}
if {[$die xMax] > $left + $left_gap} {
    lappend rects [list [expr {$left + $left_gap}] [$die xMax]]
}

# The strips are given the design rule width of a plain wire, because the
# block keeps its wide straps clear of the bands by more than the wide spacing
# and the top's wires on a band's edge tracks would otherwise see wide metal.
set m7_obstruction [format "    LAYER M7 DESIGNRULEWIDTH %.3f ;\n" [microns [$m7 getWidth]]]
foreach rect $rects {
    lassign $rect x_low x_high
    append m7_obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
        [microns $x_low] [microns [$die yMin]] [microns $x_high] [microns [$die yMax]]]
}

set channel [open $lef_file]
set lef [read $channel]
close $channel
set obs_start [string first "\n  OBS\n" $lef]
if {$obs_start < 0} {
    error "no OBS section in $lef_file"
}
set obs [string range $lef $obs_start end]
if {[regsub {    LAYER M7 ;\n(     RECT [^\n]*\n)+} $obs $m7_obstruction obs] != 1} {
    error "no single M7 obstruction in $lef_file"
}
# the committed view names the target that writes it
set lef [string range $lef 0 [expr {$obs_start - 1}]]$obs
regsub {\A#[^\n]*\n} $lef "" lef
set channel [open $lef_file w]
puts $channel "# $::env(BLOCK) abstract, written by make views (flow/stages/abstract.tcl), not edited by hand"
puts -nonewline $channel $lef
close $channel
puts [format "abstract: M7 obstructed in %d strips between %d reserved bands" [llength $rects] [llength $bands]]
