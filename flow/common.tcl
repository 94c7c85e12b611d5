source $::env(TECH_SETUP)

# A configuration's settings folder holds the files in which it differs from
# the block's own folder, so a speed grade reuses the rest unchanged.
if {![info exists ::env(FLOW_SETTINGS)]} {
    set ::env(FLOW_SETTINGS) $::env(BLOCK)
}

proc settings_file {name} {
    set own $::env(FLOW_DIR)/$::env(FLOW_SETTINGS)/$name
    if {[file exists $own]} {
        return $own
    }
    return $::env(FLOW_DIR)/$::env(BLOCK)/$name
}

source [settings_file setup.tcl]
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

    # a configuration may carry a table fitted to its own routed layout
    set rc_table $::env(FLOW_DIR)/$::env(FLOW_SETTINGS)/asap7_rc.tcl
    if {![file exists $rc_table]} {
        set rc_table $::env(FLOW_DIR)/asap7_rc.tcl
    }
    source $rc_table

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

# options of repair_design that a configuration may set
proc design_repair_options {} {
    global block
    set options {}
    if {[info exists block(max_wire_length)]} {
        lappend options -max_wire_length $block(max_wire_length)
    }
    return $options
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
proc load_libraries {} {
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
}

proc load_corners {name} {
    load_libraries
    read_db $::env(PNR_DIR)/$name.odb
    timing_setup
    layer_setup
}

# With block(report_on_parasitics), a stage's report and a view that repeats
# it read the constraints again on the parasitics that they time, as sign-off
# does, so that both take the port budgets' reference register from the same
# clock arrivals.
proc report_on_parasitics {} {
    global block
    return [expr {[info exists block(report_on_parasitics)] && $block(report_on_parasitics)}]
}

proc constraints_on_parasitics {} {
    if {[report_on_parasitics]} {
        read_sdc $::env(SDC)
        set_propagated_clock [all_clocks]
    }
}

# The port budgets' reference register is chosen on the clock arrivals known
# when the constraints are read. Sign-off reads them after its parasitics, so
# stages that time extracted wires read the constraints after this.
proc read_extracted {spef} {
    global tech
    extract_parasitics -ext_model_file $tech(rcx_rules)
    write_spef $spef
    foreach corner [list $tech(corner,setup) $tech(corner,hold)] {
        read_spef -corner $corner $spef
    }
}

# The functional SDC holds scan_en at 0, which leaves the enable's own paths
# untimed. Repair releases it so that its hold at the SE pins is mended as the
# shift mode needs it, and drops its setup, which the 100 MHz shift clock
# never binds.
proc release_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# A configuration may leave hold to the stages that it lists, such as the ECO
# stage alone, which repairs it on extracted wires.
proc hold_repair_stage {stage} {
    global block
    return [expr {![info exists block(hold_stages)] || $stage in $block(hold_stages)}]
}

proc hold_scan_enable {} {
    set_case_analysis 0 [get_ports scan_en]
}

proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# clock pins of the registers and clock gates that start or end a port path
proc port_register_pins {} {
    set pins {port {} gate {}}
    set paths [concat \
        [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint] \
        [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 20000 -endpoint_path_count 1]]
    foreach path $paths {
        foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
            if {[get_property $point is_port]} {
                continue
            }
            set inst [get_full_name [get_cells -of_objects $point]]
            set clock_pin [get_pins -quiet $inst/CLK]
            if {$clock_pin ne ""} {
                set kind [expr {[get_pins -quiet $inst/GCLK] eq "" ? "port" : "gate"}]
                dict set pins $kind [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    return [list [dict values [dict get $pins port]] [dict values [dict get $pins gate]]]
}

# arrivals against the mean of each clock, at each corner, and clock pin slew
proc clock_report {name} {
    global tech block
    file mkdir $::env(PNR_DIR)/reports
    set report [open $::env(PNR_DIR)/reports/$name.clocks.txt w]
    lassign [port_register_pins] port_pins gate_pins
    set macro_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name == $block(macro)"] -filter "is_clock"]
    set worst_macro 0.0
    foreach clock {clk pclk} {
        foreach corner [list $tech(corner,setup) $tech(corner,hold)] {
            set mean [mean_clock_arrival $clock $corner]
            foreach {kind pins} [list port $port_pins gate $gate_pins macro $macro_pins] {
                set worst 0.0
                set worst_pin -
                set count 0
                foreach pin $pins {
                    set arrival [clock_arrival $pin $clock $corner]
                    if {$arrival eq ""} {
                        continue
                    }
                    incr count
                    if {abs($arrival - $mean) > abs($worst)} {
                        set worst [expr {$arrival - $mean}]
                        set worst_pin [get_full_name $pin]
                    }
                }
                if {$kind eq "macro" && abs($worst) > abs($worst_macro)} {
                    set worst_macro $worst
                }
                puts $report [format "%-5s %-3s mean %6.1f  %-5s registers %5d  worst %+6.1f  %s" \
                    $clock $corner $mean $kind $count $worst $worst_pin]
            }
        }
    }
    set slew 0.0
    foreach pin [all_registers -clock_pins] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts $report [format "largest clock pin slew %.1f" $slew]
    close $report
    return $worst_macro
}
