source $::env(TECH_SETUP)
source $::env(FLOW_DIR)/$::env(FLOW_SETTINGS)/setup.tcl

set failures 0
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]

proc result {name ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-14s %s" $name $detail]
    } else {
        puts [format "FAIL  %-14s %s" $name $detail]
        incr failures
    }
}

# A check that stops with an error counts as failed.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result $name 0 "could not run: $message"
    }
}

# specification targets
set target_utilization 52.0
set utilization_tolerance 0.5
set target_aspect 1.4
set aspect_tolerance 0.01
set chain_count 16
set apb_chain 15
set synchronizer_flops 4
set signal_layers {M2 M7}
set m7_share [expr {1.0 / 3.0}]

read_lef $tech(tech_lef)
foreach file [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $file
}
if {![file exists $::env(CHECK_DEF)]} {
    puts "FAIL  input          $::env(CHECK_DEF) is missing"
    exit 1
}
read_def $::env(CHECK_DEF)
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$db_block getDieArea]
set core [$db_block getCoreArea]

proc area {box} {
    global dbu
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

proc overlap {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# instances by kind
set macros {}
set flops {}
set gates {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
        continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
        lappend flops $inst
    }
    if {[string match ICG* $name]} {
        lappend gates $inst
    }
}

# A speed grade keeps the block's core, so its utilization follows from its
# netlist and only the core itself is held.
check utilization {
    set value [expr {100.0 * ($cell_area + $macro_area) / [area $core]}]
    if {[info exists block(core_width)]} {
        set width [expr {double([$core xMax] - [$core xMin]) / $dbu}]
        set height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
        result core [expr {abs($width - $block(core_width)) < 0.0005 && abs($height - $block(core_height)) < 0.0005}] \
            [format "%.3f x %.3f um, fixed at %.3f x %.3f" $width $height $block(core_width) $block(core_height)]
        result utilization 1 [format "%.2f%% of the fixed core" $value]
    } elseif {$stage eq "global"} {
        result utilization [expr {abs($value - $target_utilization) <= $utilization_tolerance}] \
            [format "%.2f%% of the core, target %.1f +/- %.1f" $value $target_utilization $utilization_tolerance]
    } else {
        result utilization 1 [format "%.2f%% of the core after repair (the target holds at global placement)" $value]
    }
    if {![info exists block(core_width)]} {
        result flow_target [expr {abs(100.0 * $block(utilization) - $target_utilization) < 1e-6}] \
            "flow setting $block(utilization)"
    }
}

check aspect {
    set value [expr {double([$die xMax] - [$die xMin]) / ([$die yMax] - [$die yMin])}]
    result aspect [expr {abs($value - $target_aspect) <= $aspect_tolerance}] [format "die %.3f wide to 1" $value]
}

# macros on the floorplan's grid, the site width across and the M4 pitch up
check macros {
    set faults {}
    set x_step [expr {round($tech(site_width) * $dbu)}]
    set y_step [expr {round($tech(layer,M4,pitch) * $dbu)}]
    if {[llength $macros] == 0} {
        lappend faults "no macro in the layout"
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name outside the core rows"
        }
        if {[$box xMin] % $x_step || [$box yMin] % $y_step} {
            lappend faults "$name off the placement grid"
        }
        if {[lsearch {FIRM FIXED LOCKED COVER} [$inst getPlacementStatus]] < 0} {
            lappend faults "$name is not fixed"
        }
        foreach other $macros {
            if {$other ne $inst && [overlap $box [$other getBBox]]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    result macros [expr {[llength $faults] == 0}] "[llength $macros] macros [join [lrange $faults 0 4] {; }]"
}

check supplies {
    set faults {}
    foreach port {VDD VSS} {
        if {[$db_block findBTerm $port] eq "NULL"} {
            lappend faults "no $port port"
        }
    }
    set pins 0
    foreach inst [$db_block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            incr pins
            set net [$iterm getNet]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {$net eq "NULL"} {
                lappend faults "$pin is unconnected"
            } elseif {[$net getSigType] ne $type} {
                lappend faults "$pin is on [$net getName]"
            }
        }
    }
    result supplies [expr {[llength $faults] == 0}] \
        "$pins supply pins, [llength $faults] wrong [join [lrange $faults 0 4] {; }]"
}

check orientation {
    set faults {}
    foreach inst $macros {
        set name [string map {\\ ""} [$inst getName]]
        set orient [$inst getOrient]
        set expected R0
        foreach {bank wanted} [concat $block(north_banks) $block(south_banks)] {
            if {[string match *$bank* $name]} {
                set expected $wanted
            }
        }
        if {$orient ne $expected} {
            lappend faults "$name is $orient, planned $expected"
        }
    }
    result orientation [expr {[llength $faults] == 0}] [join [lrange $faults 0 4] {; }]
}

check keep-outs {
    set faults {}
    set missing {}
    foreach inst $macros {
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            lappend missing [$inst getName]
            continue
        }
        set box [$inst getBBox]
        set zone [odb::Rect]
        $zone init [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
        set keep_out([$inst getName]) $zone
    }
    foreach inst [$db_block getInsts] {
        if {$stage eq "global" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach {name zone} [array get keep_out] {
            if {[$zone xMin] < [$box xMax] && [$box xMin] < [$zone xMax] && [$zone yMin] < [$box yMax] && [$box yMin] < [$zone yMax]} {
                lappend faults "[$inst getName] in the keep-out of $name"
            }
        }
    }
    result keep-outs [expr {[llength $missing] == 0 && [llength $faults] == 0}] \
        "[llength $missing] macros without a halo, [llength $faults] cells inside [join [lrange $faults 0 2] {; }]"
}

check pins {
    set faults {}
    set checked 0
    foreach {edge} {west east north south} {
        foreach bterm [$db_block getBTerms] {
            set name [$bterm getName]
            set found 0
            foreach pattern $block(pins,$edge) {
                if {[string match $pattern $name]} {
                    set found 1
                }
            }
            if {!$found} {
                continue
            }
            incr checked
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    set ok [switch $edge {
                        west {expr {[$box xMin] == [$die xMin]}}
                        east {expr {[$box xMax] == [$die xMax]}}
                        north {expr {[$box yMax] == [$die yMax]}}
                        south {expr {[$box yMin] == [$die yMin]}}
                    }]
                    set layer [[$box getTechLayer] getName]
                    set level [[$box getTechLayer] getRoutingLevel]
                    if {!$ok} {
                        lappend faults "$name is not on the $edge edge"
                    }
                    if {$level < 2 || $level > 7} {
                        lappend faults "$name is on $layer"
                    }
                }
            }
        }
    }
    set total [llength [$db_block getBTerms]]
    set supplies 0
    foreach bterm [$db_block getBTerms] {
        if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
            incr supplies
        }
    }
    if {$checked + $supplies != $total} {
        lappend faults "[expr {$total - $supplies - $checked}] signal ports belong to no edge"
    }
    result pins [expr {[llength $faults] == 0}] "$checked ports [join [lrange $faults 0 4] {; }]"
}

check layers {
    result layer_setup [expr {$tech(signal_layers) eq $signal_layers}] "signals on [join $tech(signal_layers) -]"
    set high 0
    foreach net [$db_block getNets] {
        if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            while {[set token [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                set layer [$decoder getLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
                    incr high
                }
            }
        }
    }
    result signal_wires [expr {$high == 0}] "$high signal wire segments above M7"
}

# Tracks whose centre lies in an M7 obstruction that spans the die count as
# reserved.
check m7 {
    set m7 [[ord::get_db_tech] findLayer M7]
    set bands {}
    foreach obstruction [$db_block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            lappend bands [list [$box xMin] [$box xMax]]
        }
    }
    set grid [$db_block findTrackGrid $m7]
    set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
    set reserved 0
    foreach x $tracks {
        foreach band $bands {
            if {$x > [lindex $band 0] && $x < [lindex $band 1]} {
                incr reserved
                break
            }
        }
    }
    set share [expr {[llength $tracks] ? double($reserved) / [llength $tracks] : 0.0}]
    result m7_reserved [expr {$share >= $m7_share - 1e-9}] \
        [format "%d of %d tracks (%.1f%%) in %d bands" $reserved [llength $tracks] [expr {100.0 * $share}] [llength $bands]]

    set crossing 0
    foreach net [$db_block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $m7} {
                    continue
                }
                foreach band $bands {
                    if {[$wire xMin] < [lindex $band 1] && [lindex $band 0] < [$wire xMax]} {
                        incr crossing
                    }
                }
            }
        }
    }
    result m7_grid [expr {$crossing == 0}] "$crossing supply shapes on M7 inside the reserved bands"
}

check dont_use {
    set channel [open [file dirname $::env(TECH_SETUP)]/dont_use.txt]
    set barred [lsearch -all -inline -not -exact [lmap line [split [read $channel] \n] {lindex $line 0}] {}]
    close $channel
    set wrong {}
    foreach cell [concat $barred $tech(dont_use)] {
        if {[string match SDF* $cell] || [string match ICG* $cell]} {
            lappend wrong $cell
        }
    }
    set wrong [lsort -unique $wrong]
    result dont_use [expr {[llength $wrong] == 0 && [llength $barred] > 0}] \
        "[join [concat [llength $barred] {cells barred,} [llength $wrong] {of them scan flops or clock gates} [lrange $wrong 0 4]] { }];\
         the kit's list is judged by check-kit-bar"
}

proc driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# input pin of a buffer or inverter, or NULL for any other cell
proc through_pin {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        return [$inst findITerm A]
    }
    return NULL
}

proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            return ""
        }
        set inst [$iterm getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL" || [$inst findITerm QN] ne "NULL"} {
            set input [through_pin $inst]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# a flop whose data comes from a flop of the other clock
proc first_stage {inst domain_name} {
    upvar $domain_name domain
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            return 0
        }
        set source [$iterm getInst]
        if {[info exists domain([$source getName])]} {
            return [expr {$domain([$source getName]) ne $domain([$inst getName])}]
        }
        set input [through_pin $source]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

check scan {
    set plain {}
    set scan_flops {}
    foreach inst $flops {
        if {[$inst findITerm SI] ne "NULL"} {
            lappend scan_flops $inst
            set domain([$inst getName]) [source_port [[$inst findITerm CLK] getNet]]
        } else {
            lappend plain $inst
        }
    }
    set faults {}
    foreach inst $plain {
        if {[$inst findITerm RESETN] eq "NULL" && [$inst findITerm SETN] eq "NULL"} {
            lappend faults "[$inst getName] is neither a scan flop nor a synchronizer flop"
        }
    }
    result scan_flops [expr {[llength $plain] == $synchronizer_flops && [llength $faults] == 0}] \
        "[llength $scan_flops] scan flops, [llength $plain] left out [join [lrange $faults 0 2] {; }]"

    # chains from scan_in to scan_out
    set chained 0
    set lengths {}
    set faults {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set input [$db_block findBTerm "scan_in\[$index\]"]
        set output [$db_block findBTerm "scan_out\[$index\]"]
        if {$input eq "NULL" || $output eq "NULL"} {
            lappend faults "chain $index has no ports"
            continue
        }
        set end_net [$output getNet]
        set clocks {}
        set length 0
        set net [$input getNet]
        set last ""
        while {$net ne "NULL" && $length <= [llength $scan_flops]} {
            set next ""
            set queue [list $net]
            while {$queue ne ""} {
                set current [lindex $queue 0]
                set queue [lrange $queue 1 end]
                foreach iterm [$current getITerms] {
                    if {[$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        set next $inst
                    } elseif {[through_pin $inst] eq $iterm} {
                        lappend queue [[$inst getFirstOutput] getNet]
                    }
                }
            }
            if {$next eq ""} {
                break
            }
            incr length
            set last $next
            set seen([$next getName]) $index
            lappend clocks $domain([$next getName])
            set net [[$next findITerm QN] getNet]
        }
        set reaches 0
        if {$last ne ""} {
            set check_net [[$last findITerm QN] getNet]
            set queue [list $check_net]
            while {$queue ne ""} {
                set current [lindex $queue 0]
                set queue [lrange $queue 1 end]
                if {$current eq $end_net} {
                    set reaches 1
                }
                foreach iterm [$current getITerms] {
                    set inst [$iterm getInst]
                    if {![$iterm isOutputSignal] && [through_pin $inst] eq $iterm} {
                        lappend queue [[$inst getFirstOutput] getNet]
                    }
                }
            }
        }
        if {!$reaches} {
            lappend faults "chain $index does not reach scan_out\[$index\]"
        }
        if {$last ne "" && [first_stage $last domain]} {
            lappend faults "chain $index ends on the synchronizer stage [$last getName]"
        }
        set kinds [lsort -unique $clocks]
        set wanted [expr {$index == $apb_chain ? "pclk" : "clk"}]
        if {$length > 0 && $kinds ne $wanted} {
            lappend faults "chain $index holds flops of [join $kinds {, }]"
        }
        if {$index != $apb_chain} {
            lappend lengths $length
        }
        incr chained $length
    }
    set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
    if {$spread > 1} {
        lappend faults "clk chains range from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
    }
    if {$chained != [llength $scan_flops]} {
        lappend faults "$chained of [llength $scan_flops] scan flops are on a chain"
    }
    result chains [expr {[llength $faults] == 0}] "$chain_count chains, $chained flops [join [lrange $faults 0 3] {; }]"

    set open {}
    foreach inst $gates {
        if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
            lappend open [$inst getName]
        }
    }
    result clock_gates [expr {[llength $gates] > 0 && [llength $open] == 0}] \
        "[llength $gates] clock gates, [llength $open] without scan_en on SE"
}

puts "[expr {$failures ? "FAILED" : "passed"}]: $::env(CHECK_DEF)"
exit [expr {$failures ? 1 : 0}]
