source $::env(TECH_SETUP)
source $::env(FLOW_DIR)/$::env(FLOW_SETTINGS)/setup.tcl

proc fail {message} {
    puts "FAIL  slvt_share     $message"
    exit 1
}

set def $::env(VT_DEF)
if {![file exists $def]} {
    fail "$def is missing"
}

# Fill and tap cells carry no logic and the macros are not standard cells,
# so the share is taken over the other instances, which is also how the run
# records count cells.
set skipped [concat $block(fillers) $tech(tap) $block(macro)]
foreach flavour {SLVT LVT RVT} {
    set count($flavour) 0
}
set suffix(SL) SLVT
set suffix(L) LVT
set suffix(R) RVT

set channel [open $def]
set declared -1
set read 0
set left 0
set unknown {}
while {[gets $channel line] >= 0} {
    if {$declared < 0} {
        regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared
        continue
    }
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        continue
    }
    incr read
    if {$master in $skipped} {
        incr left
        continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        incr count($suffix($flavour))
    } else {
        lappend unknown $master
    }
}
close $channel

if {$declared < 0} {
    fail "no COMPONENTS section in $def"
}
if {$read != $declared} {
    fail "$read of $declared components read from $def"
}
if {$unknown ne ""} {
    fail "cells of no known flavour: [lrange [lsort -unique $unknown] 0 9]"
}

set cells [expr {$count(SLVT) + $count(LVT) + $count(RVT)}]
if {$cells == 0} {
    fail "no standard cells in $def"
}
puts "counted: standard cells without fill, tap cells or macros, $cells of $declared instances in $def"
foreach flavour {SLVT LVT RVT} {
    puts [format "  %-5s %6d  %5.1f%%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
}
set share [expr {double($count(SLVT)) / $cells}]
set limit $tech(slvt_max_share)
set detail [format "%.1f%% SLVT (%d cells), limit %.0f%%" [expr {100.0 * $share}] $count(SLVT) [expr {100.0 * $limit}]]
if {$share > $limit} {
    fail $detail
}
puts "PASS  slvt_share     $detail"
