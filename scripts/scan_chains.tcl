source $::env(TECH_SETUP)
source $::env(FLOW_DIR)/$::env(FLOW_SETTINGS)/setup.tcl

proc fail {message} {
    puts "FAIL  scan chains: $message"
    exit 1
}

foreach file [list $::env(SCAN_NETLIST) $::env(SCAN_REPORT)] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

# chain lengths as the flow stitched them
set channel [open $::env(SCAN_REPORT)]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+) flops} $line -> chain clock length]} {
        fail "unread line in $::env(SCAN_REPORT): $line"
    }
    set reported($chain) $length
}
close $channel
for {set chain 0} {$chain < $block(chains)} {incr chain} {
    if {![info exists reported($chain)]} {
        fail "chain $chain is not in $::env(SCAN_REPORT)"
    }
}

# instances and their connections
set channel [open $::env(SCAN_NETLIST)]
set text [read $channel]
close $channel
set instances 0
foreach statement [split $text ";"] {
    if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> cell name body]} {
        continue
    }
    if {![regexp {^(SDFH|BUF|HB|INV|CKINV)} $cell]} {
        continue
    }
    incr instances
    set master($name) $cell
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)} $body] {
        set net [string trim $net]
        set pins($name,$pin) $net
        lappend loads($net) [list $name $pin]
    }
}
if {$instances == 0} {
    fail "no scan flop or buffer found in $::env(SCAN_NETLIST)"
}

# Next stage of a chain behind a net, through buffers and inverters. Returns
# the kind (flop, port, none or several), the flop or port, and the number of
# inverters passed.
proc next_stage {net port} {
    global loads master pins
    set found {}
    set queue [list [list $net 0]]
    while {$queue ne ""} {
        lassign [lindex $queue 0] current inverters
        set queue [lrange $queue 1 end]
        if {$current eq $port} {
            lappend found [list port $port $inverters]
        }
        if {![info exists loads($current)]} {
            continue
        }
        foreach load $loads($current) {
            lassign $load inst pin
            set cell $master($inst)
            if {[string match SDFH* $cell] && $pin eq "SI"} {
                lappend found [list flop $inst $inverters]
            } elseif {$pin eq "A" && [info exists pins($inst,Y)]} {
                set step [regexp {^(INV|CKINV)} $cell]
                lappend queue [list $pins($inst,Y) [expr {$inverters + $step}]]
            }
        }
    }
    if {[llength $found] == 0} {
        return [list none {} 0]
    }
    if {[llength $found] > 1} {
        return [list several [lmap item $found {lindex $item 1}] 0]
    }
    return [lindex $found 0]
}

# trace every chain from scan_in to scan_out
set lengths {}
set inversions {}
set reported_lengths {}
set faults 0
for {set chain 0} {$chain < $block(chains)} {incr chain} {
    set port "scan_out\[$chain\]"
    set net "scan_in\[$chain\]"
    set flops 0
    set inverters 0
    set end none
    while {$flops <= [array size master]} {
        lassign [next_stage $net $port] kind stage passed
        incr inverters $passed
        if {$kind ne "flop"} {
            set end $kind
            break
        }
        incr flops
        if {[info exists seen($stage)]} {
            set end "loop at $stage"
            break
        }
        set seen($stage) $chain
        if {![info exists pins($stage,QN)]} {
            set end "no output at $stage"
            break
        }
        set net $pins($stage,QN)
    }
    set polarity [expr {($flops + $inverters) % 2}]
    set traced $flops
    if {$end ne "port"} {
        incr faults
        switch -glob -- $end {
            none {set note "FAIL  ends after $flops flops, short of $port"}
            several {set note "FAIL  branches after $flops flops"}
            default {set note "FAIL  $end after $flops flops"}
        }
        set polarity [expr {$reported($chain) % 2}]
        set traced -1
    } elseif {$flops != $reported($chain)} {
        incr faults
        set note "FAIL  the flow reports $reported($chain) flops"
    } else {
        set note "as reported"
    }
    puts [format "chain %2d  %4d flops  %d inverters  %-8s %s" $chain $flops $inverters \
        [expr {$polarity ? "inverted" : "true"}] $note]
    lappend lengths $traced
    lappend inversions $polarity
    lappend reported_lengths $reported($chain)
}

# parameters of the shift bench
set channel [open $::env(SCAN_PARAMETERS) w]
puts $channel "localparam int CHAINS = $block(chains);"
puts $channel "localparam int REPORTED_LENGTH \[CHAINS\] = '{[join $reported_lengths {, }]};"
puts $channel "localparam int NETLIST_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "localparam bit INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
close $channel
puts "scan chains: $faults of $block(chains) chains differ from the flow's report"
exit [expr {$faults > 0}]
