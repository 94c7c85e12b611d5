source $::env(TECH_SETUP)

# Limits in ps, for each clock at each corner, over the register and macro
# clock pins together.
#
# Synthesis and placement close setup with 30 ps of clock uncertainty set
# aside for the tree, so a tree whose sinks spread over more than that takes
# slack that no earlier stage reserved. FF is held to the same spread, because
# hold is repaired there against the built tree and a wider spread is paid
# for in hold buffers.
set limit(skew) 30.0

# The top balances its own sinks to the block's insertion delay, and with 5%
# early and late derates a path across the boundary loses about a tenth of the
# clock path that its two ends do not share. 250 ps at SS keeps that loss at
# 25 ps, within the setup uncertainty. The tree's FF delay is 0.6 of its SS
# delay, which gives 150 ps at FF.
set limit(insertion,$tech(corner,setup)) 250.0
set limit(insertion,$tech(corner,hold)) 150.0

# A configuration that clocks its macros early on purpose gives the furthest
# that they may lie before the register mean, in ps. The skew limit then holds
# for the registers alone, and no macro may be clocked after the latest
# register.
if {[info exists ::env(CLOCK_MACRO_EARLY)] && $::env(CLOCK_MACRO_EARLY) ne ""} {
    set limit(macro_early) $::env(CLOCK_MACRO_EARLY)
}

set failures 0

proc result {name ok detail} {
    global failures
    puts [format "%s  %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

set report $::env(CLOCK_REPORT)
if {![file exists $report]} {
    result report 0 "$report is missing"
    exit 1
}

set channel [open $report]
gets $channel header
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    set fields [regexp -inline -all {\S+} $line]
    lassign $fields clock corner kind sinks low mean high spread
    if {[llength $fields] != 9 || ![string is integer -strict $sinks]} {
        result report 0 "unread line: $line"
        continue
    }
    set numbers 1
    foreach value [list $low $mean $high $spread] {
        if {![string is double -strict $value]} {
            set numbers 0
        }
    }
    if {$sinks > 0 && !$numbers} {
        result report 0 "unread line: $line"
        continue
    }
    set row($clock,$corner,$kind) [list $sinks $low $mean $high $spread]
}
close $channel

# clk reaches registers and macros, pclk registers only
set expected {clk registers clk macros pclk registers}
foreach corner [list $tech(corner,setup) $tech(corner,hold)] {
    foreach {clock kind} $expected {
        if {![info exists row($clock,$corner,$kind)] || [lindex $row($clock,$corner,$kind) 0] == 0} {
            result sinks 0 "no $kind of $clock at $corner in $report"
        }
    }
    foreach clock {clk pclk} {
        if {![info exists row($clock,$corner,all)]} {
            result sinks 0 "no total for $clock at $corner in $report"
            continue
        }
        lassign $row($clock,$corner,all) sinks low mean high spread
        set insertion [format "%s %-4s %5d sinks, min %6.1f  mean %6.1f  max %6.1f" $clock $corner $sinks $low $mean $high]
        result insertion [expr {$high <= $limit(insertion,$corner)}] \
            "$insertion ps, limit $limit(insertion,$corner)"
        if {![info exists limit(macro_early)] || [lindex $row($clock,$corner,macros) 0] == 0} {
            result skew [expr {$spread <= $limit(skew)}] \
                [format "%s %-4s %5.1f ps, limit %.1f" $clock $corner $spread $limit(skew)]
            continue
        }
        lassign $row($clock,$corner,registers) sinks low mean high spread
        result skew [expr {$spread <= $limit(skew)}] \
            [format "%s %-4s %5.1f ps over the registers, limit %.1f" $clock $corner $spread $limit(skew)]
        lassign $row($clock,$corner,macros) macro_sinks macro_low macro_mean macro_high macro_spread
        set early [expr {$mean - $macro_low}]
        result macro_early [expr {$early <= $limit(macro_early) && $macro_high <= $high}] \
            [format "%s %-4s macros %.1f to %.1f ps, registers mean %.1f and latest %.1f, at most %.1f ps early" \
                $clock $corner $macro_low $macro_high $mean $high $limit(macro_early)]
    }
}

puts "[expr {$failures ? "FAILED" : "passed"}]: $report"
exit [expr {$failures ? 1 : 0}]
