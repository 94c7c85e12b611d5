source $::env(FLOW_DIR)/common.tcl

foreach name {HOLD_DEF HOLD_SPEF_DIR HOLD_MODE HOLD_OUT SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set mode $::env(HOLD_MODE)
set out $::env(HOLD_OUT)
set corners {SS TT FF}

# every input before the long reads, so a missing corner stops at once
foreach file [list $::env(HOLD_DEF) $::env(SDC)] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
foreach corner $corners {
    set spef($corner) $::env(HOLD_SPEF_DIR)/$::env(BLOCK)_$corner.spef
    if {![file readable $spef($corner)]} {
        stop "corner $corner: no SPEF at $spef($corner)"
    }
    foreach vt $tech(vt_used) {
        foreach file $tech(lib,$vt,$corner) {
            if {![file readable $file]} {
                stop "corner $corner: no Liberty at $file"
            }
        }
    }
}

# layout
set ::clock_tree_built 1
read_views
define_corners {*}$corners
foreach corner $corners {
    foreach vt $tech(vt_used) {
        foreach file $tech(lib,$vt,$corner) {
            read_liberty -corner $corner $file
        }
    }
    read_liberty -corner $corner $tech(macro_lib)
}
read_def $::env(HOLD_DEF)
set db_block [ord::get_db_block]

# Hold buffers are found by the names that the repair gives them (holdN) and
# that the ECO gives its own (eco1_hold_N).
set hold_insts {}
set other_masters {}
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[regexp {^(hold\d+|eco\d*_hold_\d+)$} $name]} {
        lappend hold_insts $inst
        set master [[$inst getMaster] getName]
        if {![regexp {^(HB\d|BUFx2_)} $master]} {
            lappend other_masters "$name $master"
        }
    }
}
if {[llength $hold_insts] == 0} {
    stop "no hold buffers in $::env(HOLD_DEF)"
}
if {$other_masters ne ""} {
    stop "hold buffer names on cells that are no hold cells: [lrange $other_masters 0 9]"
}
puts "hold buffers: [llength $hold_insts] in $::env(HOLD_DEF)"
file mkdir $out

foreach corner $corners {
    read_spef -corner $corner $spef($corner)
}

# constraints after the parasitics, as sign-off reads them
timing_setup
set_propagated_clock [all_clocks]

proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL"}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ends that a hold buffer reaches, through buffers and logic, and the driver
# behind it through buffers
set hold_names {}
foreach inst $hold_insts {
    dict set hold_names [$inst getName] 1
}

proc reached_ends {inst} {
    set ends {}
    set queue [list [list [[$inst findITerm Y] getNet] 0]]
    set seen {}
    while {[llength $queue] > 0 && [llength $ends] < 64} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ends "port:[$bterm getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_sequential $load]} {
                lappend ends [pin_name $iterm]
            } elseif {$depth < 12} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [list [$output getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return [lsort -unique $ends]
}

proc driver_behind {inst} {
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port:[$bterm getName]"
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return -
        }
        set cell [$driver getInst]
        if {![regexp {^(HB\d|BUF)} [[$cell getMaster] getName]]} {
            return [pin_name $driver]
        }
        set net [[$cell findITerm A] getNet]
    }
    return -
}

set channel [open $out/buffers.tsv w]
foreach inst $hold_insts {
    lassign [$inst getOrigin] x y
    puts $channel [join [list [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] \
        [driver_behind $inst] [join [reached_ends $inst] " "]] \t]
}
close $channel

# clock arrival at every register, gate and macro clock pin, at FF
proc leaf_arrivals {file} {
    global tech block
    set macros [get_cells -hierarchical -filter "ref_name == $block(macro)"]
    set pins [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */CLK] \
        [get_pins -quiet -of_objects $macros -filter "is_clock"]]
    set channel [open $file w]
    set seen {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        with_output_to_variable text [list report_arrival -scene $tech(corner,hold) -digits 3 $pin]
        if {[regexp {\((\S+) \^\) r (\S+):(\S+)} $text -> clock early late]} {
            puts $channel [join [list $name $clock [format %.3f [expr {($early + $late) / 2.0}]]] \t]
        }
    }
    close $channel
}

# chains as stitched, from each scan input through buffers and inverters
proc chain_flops {index} {
    set bterm [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
        stop "no port scan_in\[$index\]"
    }
    set net [$bterm getNet]
    set flops {}
    while {$net ne "NULL" && [llength $flops] < 100000} {
        set next ""
        set queue [list $net]
        while {[llength $queue] > 0} {
            set current [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    set next $inst
                } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    lappend queue [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} {
            break
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

if {$mode eq "func"} {
    leaf_arrivals $out/leaves.tsv
    set channel [open $out/chains.tsv w]
    for {set index 0} {$index < $block(chains)} {incr index} {
        set position 0
        foreach flop [chain_flops $index] {
            puts $channel [join [list $index $position [$flop getName]] \t]
            incr position
        }
    }
    close $channel
}

# worst hold path to every end, at every corner
proc measure {channel state label} {
    global corners
    foreach corner $corners {
        set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            stop "$state $label: no hold path at $corner"
        }
        set worst 1e9
        foreach path $paths {
            set slack [get_property $path slack]
            set worst [expr {min($worst, $slack)}]
            puts $channel [join [list $state $label $corner [get_full_name [get_property $path endpoint]] \
                [get_full_name [get_property $path startpoint]] [format %.3f $slack]] \t]
        }
        puts [format "%s %s %s: %d ends, worst %.1f ps" $state $label $corner [llength $paths] $worst]
    }
}

# In the functional mode the ends are timed a second time with scan_en
# released, as the repair timed them, because both modes hold it constant and
# leave its own paths untimed.
proc measure_modes {channel state} {
    global mode
    measure $channel $state $mode
    if {$mode eq "func"} {
        release_scan_enable
        measure $channel $state func_scan_en
        hold_scan_enable
    }
}

set channel [open $out/ends.tsv w]
measure_modes $channel extracted

estimate_parasitics -placement
measure_modes $channel estimate

# the buffers taken out of a copy in memory, on the same placement estimate
set names [lmap inst $hold_insts {$inst getName}]
set before [llength [$db_block getInsts]]
remove_buffers {*}$names
set removed [expr {$before - [llength [$db_block getInsts]]}]
set left 0
foreach name $names {
    if {[$db_block findInst $name] ne "NULL"} {
        incr left
    }
}
if {$left > 0 || $removed != [llength $names]} {
    stop "remove_buffers took out $removed cells and left $left of [llength $names] hold buffers in place"
}
puts "bypassed: $removed hold buffers removed"
estimate_parasitics -placement
measure_modes $channel bypassed
close $channel
puts "hold report data: $out"
