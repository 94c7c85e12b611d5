source $::env(FLOW_DIR)/common.tcl

proc fail {message} {
    puts "FAIL  clock tree report: $message"
    exit 1
}

foreach file [list $::env(CHECK_DEF) $::env(CHECK_SPEF)] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

# both corners in one session, as the flow times them
set ::clock_tree_built 1
set corners [list $tech(corner,setup) $tech(corner,hold)]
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
read_def $::env(CHECK_DEF)
timing_setup
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $::env(CHECK_SPEF)
}

# sinks by kind
set macro_cells [get_cells -hierarchical -filter "ref_name == $block(macro)"]
set macro_pins [get_pins -quiet -of_objects $macro_cells -filter "is_clock"]
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $block(macro)} {
        lappend register_pins $pin
    }
}
if {[llength $register_pins] == 0 || [llength $macro_pins] == 0} {
    fail "[llength $register_pins] register and [llength $macro_pins] macro clock pins found"
}

# Each pin gets the mean of its early and late rising arrival, as the flow's
# own clock report takes it.
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-5s %-6s %-9s %6s %8s %8s %8s %8s  %s" clock corner kind sinks min mean max spread latest]
foreach clock {clk pclk} {
    foreach corner $corners {
        set all {}
        foreach {kind pins} [list registers $register_pins macros $macro_pins] {
            set arrivals {}
            set latest -
            set latest_arrival -1e9
            foreach pin $pins {
                set arrival [clock_arrival $pin $clock $corner]
                if {$arrival eq ""} {
                    continue
                }
                lappend arrivals $arrival
                lappend all $arrival
                if {$arrival > $latest_arrival} {
                    set latest_arrival $arrival
                    set latest [get_full_name $pin]
                }
            }
            if {[llength $arrivals] == 0} {
                puts $report [format "%-5s %-6s %-9s %6d %8s %8s %8s %8s  -" $clock $corner $kind 0 - - - -]
                continue
            }
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            puts $report [format "%-5s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f  %s" \
                $clock $corner $kind [llength $arrivals] $low $mean $high [expr {$high - $low}] $latest]
        }
        if {[llength $all] > 0} {
            set low [tcl::mathfunc::min {*}$all]
            set high [tcl::mathfunc::max {*}$all]
            set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
            puts $report [format "%-5s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f  -" \
                $clock $corner all [llength $all] $low $mean $high [expr {$high - $low}]]
        }
    }
}
close $report
puts "clock tree report: $::env(CLOCK_REPORT)"
