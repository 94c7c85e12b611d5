source $::env(TECH_SETUP)
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)

proc um {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc read_views {} {
    global tech
    read_lef $tech(tech_lef)
    foreach file [concat $tech(cell_lefs) $tech(macro_lefs)] {
        read_lef $file
    }
}

proc read_corner {corner} {
    global tech
    foreach vt $tech(vt_used) {
        foreach file $tech(lib,$vt,$corner) {
            read_liberty $file
        }
    }
    read_liberty $tech(macro_lib)
}

proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        source $::env(FLOW_HOOKS)/$name.tcl
    }
}

proc timing_setup {} {
    global tech
    tee -variable sdc_log [list read_sdc $::env(SDC)]
    set unmatched {}
    foreach line [split $sdc_log \n] {
        if {[regexp {WARNING STA-\d+.*(not found|does nothing)} $line]} {
            lappend unmatched $line
        }
    }
    if {$unmatched ne ""} {
        stop "constraints that match nothing:\n[join $unmatched \n]"
    }
    source $tech(rc)

    # the kit gives M8 and M9 no resistance, which stops the grid analysis
    set_layer_rc -layer M8 -resistance $tech(rc,M8)
    set_layer_rc -layer M9 -resistance $tech(rc,M9)

    set barred {}
    foreach cell $tech(dont_use) {
        if {[get_lib_cells -quiet */$cell] ne ""} {
            lappend barred $cell
        }
    }
    set_dont_use $barred
}

proc layer_setup {} {
    global tech
    set_routing_layers -signal [join $tech(signal_layers) -] -clock [join $tech(clock_layers) -]
}

proc load_stage {name} {
    read_views
    read_corner $::tech(corner,setup)
    read_db $::env(PNR_DIR)/$name.odb
    timing_setup
    layer_setup
}

proc save_stage {name} {
    write_db $::env(PNR_DIR)/$name.odb
    write_def $::env(PNR_DIR)/$name.def
}

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

proc report_stage {name} {
    set reports $::env(PNR_DIR)/reports
    file mkdir $reports
    report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/$name.paths.txt
    report_checks -path_delay max -format end -group_path_count 1000 > $reports/$name.ends.txt
    report_worst_slack -max -digits 1 > $reports/$name.summary.txt
    report_tns -digits 1 >> $reports/$name.summary.txt
    report_design_area >> $reports/$name.summary.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.limits.txt
}

proc supply_check {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        stop "$open supply pins are unconnected"
    }
}

proc constraint_check {} {
    set reports $::env(PNR_DIR)/reports
    file mkdir $reports
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $reports/check_setup.txt
    set channel [open $reports/check_setup.txt]
    set text [read $channel]
    close $channel
    if {[regexp {(\d+) unconstrained endpoint} $text -> count] && $count > 0} {
        stop "$count unconstrained endpoints, see $reports/check_setup.txt"
    }
    if {[regexp -line {^Warning: There (is|are) (\d+) .*$} $text line]} {
        stop "constraint check: $line"
    }
}

# setup and hold corners in one session, from the clock tree on
proc load_corners {name} {
    global tech
    read_views
    define_corners $tech(corner,setup) $tech(corner,hold)
    foreach corner [list $tech(corner,setup) $tech(corner,hold)] {
        foreach vt $tech(vt_used) {
            foreach file $tech(lib,$vt,$corner) {
                read_liberty -corner $corner $file
            }
        }
        read_liberty -corner $corner $tech(macro_lib)
    }
    read_db $::env(PNR_DIR)/$name.odb
    timing_setup
    layer_setup
}
