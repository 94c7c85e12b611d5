set slack_dir $::env(MARGIN_DIR)
set reports $::env(PNR_DIR)/reports
set endpoint_count 1000
set failures 0
set lines {}

proc say {text} {
    lappend ::lines $text
}

proc result {name ok detail} {
    if {!$ok} {
        incr ::failures
    }
    say [format "%s  %-8s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc finish {} {
    set channel [open $::env(MARGIN_RECORD) w]
    puts $channel [join $::lines \n]
    close $channel
    puts [join $::lines \n]
    exit [expr {$::failures > 0}]
}

proc read_slacks {stage} {
    global slack_dir
    set channel [open $slack_dir/$stage.txt]
    set header [gets $channel]
    if {![regexp {^worst (\S+)$} $header -> worst]} {
        error "$slack_dir/$stage.txt has no worst slack"
    }
    set slacks {}
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "$slack_dir/$stage.txt: unreadable line: $line"
        }
        dict set slacks {*}$line
    }
    close $channel
    return [list $worst $slacks]
}

proc reported_worst {name} {
    set channel [open $::reports/$name.summary.txt]
    set text [read $channel]
    close $channel
    if {![regexp -line {^worst slack max (\S+)} $text -> worst]} {
        error "$::reports/$name.summary.txt gives no worst setup slack"
    }
    return $worst
}

# margins under test, and the ones that the block setup gives the flow
if {[catch {
    source $::env(MARGINS)
    array set table [array get block]
    array unset block
    source $::env(FLOW_DIR)/$::env(FLOW_SETTINGS)/setup.tcl
} message]} {
    result input 0 "margins: $message"
    finish
}

# Views of stage ends must repeat the slack that their stage reported. A
# database reloaded after global routing reads up to 1.2 ps off the stage's
# own session (run g1200-7), so 2 ps are allowed.
set views {place place tree {} cts cts global_start {} global global extracted eco_before}
if {[catch {
    foreach {view report} $views {
        lassign [read_slacks $view] worst slacks($view)
        if {$report ne ""} {
            set flow_worst [reported_worst $report]
            if {abs($worst - $flow_worst) > 2.0} {
                error "the $view view gives $worst ps, the stage reported $flow_worst ps"
            }
        }
        set worst_slack($view) $worst
    }
} message]} {
    result input 0 $message
    finish
}

say "Setup slack lost from the end of a stage to the start of the next, before its repair,"
say "by the $endpoint_count worst endpoints at the end of the stage, in ps"
say ""
say [format "%-6s %-20s %6s %8s %8s %8s %8s %8s" margin views value largest 95% median before after]
set verdicts {}
foreach {name from to stage} {place place tree place cts cts global_start cts route global extracted route} {
    set key ${name}_setup_margin
    if {![info exists table($key)]} {
        lappend verdicts [list $name 0 "no block($key) in $::env(MARGINS)"]
        continue
    }
    set margin $table($key)

    # loss
    set ends [lrange [lsort -stride 2 -index 1 -real $slacks($from)] 0 [expr {2 * $endpoint_count - 1}]]
    set losses {}
    set missing 0
    foreach {endpoint slack} $ends {
        if {![dict exists $slacks($to) $endpoint]} {
            incr missing
            continue
        }
        lappend losses [list [expr {$slack - [dict get $slacks($to) $endpoint]}] $endpoint]
    }
    if {[llength $ends] < 2 * $endpoint_count || $missing > 0} {
        lappend verdicts [list $name 0 "[expr {[llength $ends] / 2}] endpoints at $from, $missing of them not timed at $to"]
    } else {
        set losses [lsort -real -decreasing -index 0 $losses]
        lassign [lindex $losses 0] largest endpoint
        set high [lindex $losses [expr {$endpoint_count / 20}] 0]
        set median [lindex $losses [expr {$endpoint_count / 2}] 0]
        say [format "%-6s %-20s %6.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $name $from/$to $margin $largest $high $median \
            $worst_slack($from) $worst_slack($to)]
        lappend verdicts [list $name [expr {$largest <= $margin}] \
            [format "largest loss %.1f ps (%s), margin %s ps" $largest $endpoint $margin]]
    }

    # the margin that the flow repairs to
    set given [expr {[info exists block($key)] ? "$block($key) ps" : "none"}]
    lappend verdicts [list $name [expr {[info exists block($key)] && $block($key) == $margin}] \
        "block setup gives the flow $given"]
    set channel [open $::env(FLOW_DIR)/stages/$stage.tcl]
    set text [read $channel]
    close $channel
    set repairs [regexp -all -line {^\s*repair_timing -setup\M.*$} $text]
    set wired [regexp -all -line "^\\s*repair_timing -setup -setup_margin \\\$block\\(${key}\\)\\s*\$" $text]
    lappend verdicts [list $name [expr {$repairs > 0 && $wired == $repairs}] \
        "stages/$stage.tcl passes block($key) to $wired of $repairs setup repairs"]
}
say ""
foreach verdict $verdicts {
    result {*}$verdict
}

finish
