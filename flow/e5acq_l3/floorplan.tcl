set db_block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# Areas after the scan swap. Tie cells count once for each pin that they
# drive, because repair_tie_fanout gives every load its own tie once the
# macros are placed.
foreach {plain scan} $tech(scan_pairs) {
    set scan_twin($plain) [$db findMaster $scan]
}
set tie_masters [list [lindex $tech(tie_high) 0] [lindex $tech(tie_low) 0]]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $tie_masters [$master getName]] >= 0} {
        set net [[$inst getFirstOutput] getNet]
        set loads [expr {$net eq "NULL" ? 1 : max(1, [llength [$net getITerms]] - 1)}]
        set cell_area [expr {$cell_area + $loads * [master_area $master]}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        lappend macros $inst
    } elseif {[info exists scan_twin([$master getName])]} {
        set cell_area [expr {$cell_area + [master_area $scan_twin([$master getName])]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set tap_area [master_area [$db findMaster $tech(tap)]]
set macro_master [$db findMaster $block(macro)]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]

# macro slots by lane and bank
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {lane\D*?(\d+)} $name -> lane] || ![regexp {(u_cur[01]|u_prev[01]|u_diff)} $name -> bank]} {
        stop "macro $name has no lane or bank in its name"
    }
    if {[info exists slot($lane,$bank)]} {
        stop "two macros for lane $lane bank $bank"
    }
    set slot($lane,$bank) $inst
}
set lanes [expr {[llength $macros] / 5}]
if {$lanes * 5 != [llength $macros]} {
    stop "[llength $macros] macros do not make whole lanes of five"
}

proc group_width {banks} {
    global macro_width block
    set count [expr {[llength $banks] / 2}]
    return [expr {$count * $macro_width + ($count - 1) * $block(pin_channel)}]
}

# Groups are spread with equal gaps and flush with both ends of the span, so
# no short row is left beside a macro at the core edge.
proc spread {count width left right} {
    if {$count == 1} {
        return [list $left]
    }
    set gap [expr {($right - $left - $count * $width) / ($count - 1)}]
    set positions {}
    for {set i 0} {$i < $count} {incr i} {
        lappend positions [expr {$left + $i * ($width + $gap)}]
    }
    return $positions
}

# A macro with its pins on the west edge is moved west, a site at a time,
# until an M5 track runs just outside its pin column. With the track over the
# pins, the router reached them from inside the macro and left 30 to 340
# spacing and short markers at each such macro.
proc pin_column_site {x} {
    global tech block
    set m5 [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
    set first [lindex [$m5 getGridX] 0]
    set pitch [expr {[lindex [$m5 getGridX] 1] - $first}]
    set site [um $tech(site_width)]
    set position [um [snap_down $x $tech(site_width)]]
    for {set step 0} {$step < $pitch} {incr step} {
        if {($position - $first) % $pitch == [um $block(pin_track_gap)]} {
            return [microns $position]
        }
        incr position -$site
    }
    stop "no site puts an M5 track beside the macro pins"
}

proc place_group {lane banks x y} {
    global slot macro_width block tech
    foreach {bank orient} $banks {
        set inst $slot($lane,$bank)
        set left [expr {$orient eq "R0" ? [pin_column_site $x] : [snap_down $x $tech(site_width)]}]
        place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $macro_width + $block(pin_channel)}]
    }
}

proc build_outline {core_area} {
    global block tech lanes macro_height
    set margin $block(core_margin)
    set aspect $block(aspect)

    # die of the given aspect around a core of the given area
    set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
    set c [expr {4.0 * $margin * $margin - $core_area}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
    set core_height [snap_down [expr {$die_height - 2.0 * $margin}] $tech(row_height)]
    set die_height [expr {$core_height + 2.0 * $margin}]
    set core_width [snap_down [expr {$aspect * $die_height - 2.0 * $margin}] $tech(site_width)]
    set die_width [expr {$core_width + 2.0 * $margin}]
    initialize_floorplan -site $tech(site) \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    source $tech(tracks)

    # Current banks along the north edge. The APB gap is centred on the
    # boundary of the lanes west of it and the rest, so each lane's current
    # banks stay over its own slice.
    global apb_gap_centre
    set core_right [expr {$margin + $core_width}]
    set north_y [snap_down [expr {$margin + $core_height - $macro_height}] $tech(layer,M4,pitch)]
    set north_width [group_width $block(north_banks)]
    set west_count $block(apb_gap_lanes)
    set east_count [expr {$lanes - $west_count}]
    set apb_gap_centre [expr {$margin + $core_width * $west_count / double($lanes)}]
    set gap_left [expr {$apb_gap_centre - $block(apb_gap) / 2.0}]
    set gap_right [expr {$gap_left + $block(apb_gap)}]
    set positions [spread $west_count $north_width $margin $gap_left]
    if {$east_count == 1} {
        lappend positions [expr {$core_right - $north_width}]
    } else {
        lappend positions {*}[spread $east_count $north_width $gap_right $core_right]
    }
    for {set lane 0} {$lane < $lanes} {incr lane} {
        place_group $lane $block(north_banks) [lindex $positions $lane] $north_y
    }

    # Previous and differential banks along the south edge. A few rows are
    # left under them, because a DEF reader takes the core from the rows and
    # would otherwise start it above this row of macros.
    set south_y [expr {$margin + $block(halo_y) + $block(south_rows) * $tech(row_height)}]
    set south_width [group_width $block(south_banks)]
    set positions [spread $lanes $south_width $margin $core_right]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        place_group $lane $block(south_banks) [lindex $positions $lane] $south_y
    }

    # Rows in the pin channels and in gaps narrower than two halos are cut
    # away, so every row piece that is left is long enough to get taps.
    tapcell -distance $block(tap_distance) -tapcell_master $tech(tap) -endcap_master $tech(tap) \
        -halo_width_x $block(halo_x) -halo_width_y $block(halo_y)
}

proc clear_outline {} {
    global tech
    set db_block [ord::get_db_block]
    foreach inst [$db_block getInsts] {
        if {[[$inst getMaster] getName] eq $tech(tap)} {
            odb::dbInst_destroy $inst
        } elseif {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach row [$db_block getRows] {
        odb::dbRow_destroy $row
    }
    foreach grid [$db_block getTrackGrids] {
        odb::dbTrackGrid_destroy $grid
    }
}

proc tap_count {} {
    global tech
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $tech(tap)} {
            incr count
        }
    }
    return $count
}

# Size the core, then again with the taps and rounding of each outline. The
# row height sets the step, about 0.1% of utilization.
set core_area [expr {($cell_area + $macro_area) / $block(utilization)}]
for {set round 0} {$round < 6} {incr round} {
    if {$round > 0} {
        clear_outline
    }
    build_outline $core_area
    set core [$db_block getCoreArea]
    set built [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set used [expr {$cell_area + $macro_area + [tap_count] * $tap_area}]
    set miss [expr {$used / $built / $block(utilization) - 1.0}]
    puts [format "outline round %d: utilization %.3f%%" $round [expr {100.0 * $used / $built}]]
    if {abs($miss) < 0.002} {
        break
    }
    set core_area [expr {$core_area * (1.0 + $miss)}]
}
puts [format "outline: cells %.1f um2 after scan swap, macros %.1f, taps %d (%.1f), core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area [tap_count] [expr {[tap_count] * $tap_area}] [microns [$core dx]] [microns [$core dy]] [expr {100.0 * $used / $built}]]

repair_tie_fanout [join $tech(tie_high) /]
repair_tie_fanout [join $tech(tie_low) /]

# macro keep-outs
foreach inst $macros {
    $inst setHalo [um $block(halo_x)] [um $block(halo_y)] [um $block(halo_x)] [um $block(halo_y)]
}

# m7 reservation
set m7 [[ord::get_db_tech] findLayer M7]
set grid [$db_block findTrackGrid $m7]
set tracks [$grid getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set reserved [expr {int(ceil($block(m7_period) * $tech(m7_reserved_share)))}]
set die [$db_block getDieArea]
set blocked 0
for {set index 0} {$index < [llength $tracks]} {incr index $block(m7_period)} {
    set last [expr {min($index + $reserved, [llength $tracks]) - 1}]
    set left [expr {max([lindex $tracks $index] - $pitch / 2, [$die xMin])}]
    set right [expr {min([lindex $tracks $last] + $pitch / 2, [$die xMax])}]
    odb::dbObstruction_create $db_block $m7 $left [$die yMin] $right [$die yMax]
    incr blocked [expr {$last - $index + 1}]
}
puts [format "m7 reservation: %d of %d tracks (%.1f%%)" $blocked [llength $tracks] [expr {100.0 * $blocked / [llength $tracks]}]]

