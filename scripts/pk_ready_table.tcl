# Each reading's log of scripts/pk_ready_trace.tcl is named on the command
# line: the flat timer's first, then the router's own readings.
set tolerance 0.05
set sides {}
set failed 0

foreach file $argv {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        switch -- [lindex $line 0] {
            register {
                lassign $line - side check edge register arrival clock margin figure through
                dict set figure_of $side $check $edge $register $figure
                dict set through_of $side $check $edge $register $through
                if {$side ni $sides} {
                    lappend sides $side
                }
            }
            view {
                lassign $line - side check edge value
                dict set view_of $check $edge $value
            }
            tied {
                if {$file eq [lindex $argv 0]} {
                    lappend tied [lrange $line 2 end]
                }
            }
        }
    }
    close $channel
}
if {[llength $sides] < 2 || ![info exists view_of]} {
    puts "FAIL  trace logs without registers or view: $argv"
    exit 1
}
set flat [lindex $sides 0]

proc short {register} {
    regsub {\$_.*$} $register "" register
    return $register
}

# gates with two inputs on one signal
puts "gates in the cone with two inputs on one signal: [expr {[info exists tied] ? [llength $tied] : 0}]"
if {[info exists tied]} {
    foreach gate [lsort -index 0 $tied] {
        puts [format "  %-10s %-24s %s" {*}$gate]
    }
}
puts ""

# worst register of each reading against the view
foreach check {setup hold} {
    foreach edge {rise fall} {
        if {![dict exists $view_of $check $edge]} {
            puts "FAIL  $check $edge: no value in the view"
            incr failed
            continue
        }
        set view [dict get $view_of $check $edge]
        set line [format "%-5s %-4s view %8.2f" $check $edge $view]
        foreach side $sides {
            if {![dict exists $figure_of $side $check $edge]} {
                puts "FAIL  $check $edge: no registers in the $side reading"
                incr failed
                continue
            }
            set worst ""
            dict for {register figure} [dict get $figure_of $side $check $edge] {
                if {$worst eq "" || $figure > $best} {
                    set worst $register
                    set best $figure
                }
            }
            dict set worst_of $side $check $edge $worst
            append line [format "  %s %8.2f %-22s" $side $best [short $worst]]
            if {$side eq $flat} {
                set flat_best $best
            }
            if {$side eq "router"} {
                set router_best $best
            }
        }
        append line [format "  view - %s %+6.2f" $flat [expr {$view - $flat_best}]]
        if {![info exists router_best] || abs($view - $router_best) > $tolerance} {
            puts "FAIL  $line"
            incr failed
        } else {
            puts "PASS  $line"
        }
        unset -nocomplain router_best
    }
}
puts ""

# every register, with the worst of each reading marked
foreach check {setup hold} {
    foreach edge {rise fall} {
        set flat_figures [dict get $figure_of $flat $check $edge]
        puts [format "%-5s %-4s %-30s %s  %-8s %s" $check $edge register \
            [join [lmap side $sides {format %8s $side}] " "] "router-$flat" "such gates on the router's path"]
        set rows {}
        dict for {register figure} $flat_figures {
            set cells {}
            foreach side $sides {
                if {![dict exists $figure_of $side $check $edge $register]} {
                    puts "FAIL  $register has no $check $edge figure in the $side reading"
                    incr failed
                    set cells {}
                    break
                }
                set value [dict get $figure_of $side $check $edge $register]
                lappend cells [format "%7.2f%s" $value \
                    [expr {[dict get $worst_of $side $check $edge] eq $register ? "*" : " "}]]
            }
            if {$cells eq ""} {
                continue
            }
            set difference [expr {[dict get $figure_of router $check $edge $register] - $figure}]
            set through [dict get $through_of router $check $edge $register]
            lappend rows [list [dict get $figure_of router $check $edge $register] \
                [format "%-10s %-30s %s  %+7.2f  %s" "" [short $register] [join $cells " "] $difference $through]]
        }
        foreach row [lsort -real -decreasing -index 0 $rows] {
            puts [lindex $row 1]
        }
        puts ""
    }
}

puts "pk_ready trace: $failed failed"
exit [expr {$failed > 0}]
