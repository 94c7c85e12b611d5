source $::env(TECH_SETUP)
source $::env(FLOW_DIR)/$::env(FLOW_SETTINGS)/setup.tcl

set failures 0

proc result {name ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-18s %s" $name $detail]
    } else {
        puts [format "FAIL  %-18s %s" $name $detail]
        incr failures
    }
}

if {![file exists $::env(CHECK_DEF)]} {
    result input 0 "$::env(CHECK_DEF) is missing"
    exit 1
}
read_lef $tech(tech_lef)
foreach file [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $file
}
foreach vt $tech(vt_used) {
    foreach file $tech(lib,$vt,$tech(corner,setup)) {
        read_liberty $file
    }
}
read_liberty $tech(macro_lib)
read_def $::env(CHECK_DEF)
set design [ord::get_db_block]

# pins of the sequential cells by role; a pin outside these lists stops the check
set clock_pins {CLK}
set data_pins {D}
set scan_pins {SE SI}
set clear_pins {RESET RESETN SET SETN}
set gate_pins {ENA SE}

proc signal_pins {master direction} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq $direction} {
            lappend names [$mterm getName]
        }
    }
    return $names
}

proc kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match ICG* [$master getName]]} {
        return gate
    }
    if {[$master isSequential]} {
        foreach pin [signal_pins $master INPUT] {
            if {$pin in $::clear_pins} {
                return clearable
            }
        }
        return flop
    }
    if {[llength [signal_pins $master INPUT]] == 1 && [llength [signal_pins $master OUTPUT]] == 1} {
        return buffer
    }
    return logic
}

# Loads of a net, through buffers and inverters only. Each load is
# {instance pin kind}; a port is {port name port}.
proc loads_of {net} {
    set found {}
    set queue [list $net]
    while {$queue ne ""} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list [$bterm getName] port port]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set kind [kind $inst]
            if {$kind eq "buffer"} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend found [list [$inst getName] [[$iterm getMTerm] getName] $kind]
            }
        }
    }
    return $found
}

proc output_net {name} {
    set inst [$::design findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc describe {loads} {
    set text {}
    foreach load $loads {
        dict incr counts [lindex $load 2]
    }
    dict for {kind count} $counts {
        lappend text "$count $kind"
    }
    foreach load [lrange $loads 0 4] {
        lassign $load inst pin kind
        lappend text "$inst/$pin ($kind)"
    }
    if {[llength $loads] > 5} {
        lappend text "and [expr {[llength $loads] - 5}] more"
    }
    return [join $text ", "]
}

# every sequential pin must have a known role
set unknown {}
foreach inst [$design getInsts] {
    set kind [kind $inst]
    if {$kind ni {flop clearable gate}} {
        continue
    }
    set known [concat $clock_pins $data_pins $scan_pins $clear_pins $gate_pins]
    foreach pin [signal_pins [$inst getMaster] INPUT] {
        if {$pin ni $known} {
            lappend unknown "[[$inst getMaster] getName]/$pin"
        }
    }
}
set unknown [lsort -unique $unknown]
result pin_roles [expr {$unknown eq ""}] [expr {$unknown eq "" ? "every sequential input pin has a role" : "unknown: $unknown"}]

# asynchronously asserted nets: reset ports and the outputs of clearable flops
set sources {}
foreach bterm [$design getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach load [loads_of [$bterm getNet]] {
        if {[lindex $load 1] in $clear_pins} {
            lappend sources [list [$bterm getName] [$bterm getNet]]
            break
        }
    }
}
set clearable {}
foreach inst [$design getInsts] {
    if {[kind $inst] eq "clearable"} {
        lappend clearable [$inst getName]
        lappend sources [list [$inst getName] [output_net [$inst getName]]]
    }
}
set ports [lmap source $sources {lindex $source 0}]
result sources [expr {[llength $clearable] > 0}] \
    "[llength $clearable] clearable flops, reset ports: [lrange $ports 0 end-[llength $clearable]]"

# A clearable flop's output may reach the clear pins and data pins of other
# clearable flops, which form the synchronizer, and the data pin of a plain
# flop, the first retiming stage. Nothing else may see it.
set retiming {}
foreach source $sources {
    lassign $source name net
    if {$net eq "NULL"} {
        result $name 0 "no output net"
        continue
    }
    set bad {}
    set stages {}
    foreach load [loads_of $net] {
        lassign $load inst pin kind
        if {$pin in $clear_pins} {
            continue
        }
        if {$kind eq "clearable" && $pin in $data_pins} {
            continue
        }
        if {$kind eq "flop" && $pin in $data_pins && $inst ni $ports} {
            lappend stages $inst
            continue
        }
        lappend bad $load
    }
    if {$bad eq ""} {
        result $name 1 "reaches clear pins, synchronizer stages and [llength $stages] retiming flops"
    } else {
        result $name 0 "[llength $bad] loads that may see it change between edges: [describe $bad]"
    }
    lappend retiming {*}$stages
}

# the first retiming stage may be metastable, so it feeds only the data or
# scan input of other flops
foreach inst [lsort -unique $retiming] {
    set bad {}
    set next 0
    foreach load [loads_of [output_net $inst]] {
        lassign $load target pin kind
        if {$kind eq "flop" && $pin in {D SI}} {
            incr next
        } else {
            lappend bad $load
        }
    }
    if {$bad eq "" && $next > 0} {
        result "first stage" 1 "$inst feeds $next flop inputs only"
    } else {
        result "first stage" 0 "$inst feeds [describe $bad]"
    }
}
result retiming [expr {[llength $retiming] > 0}] "[llength [lsort -unique $retiming]] first retiming stages"

puts "resets: $failures failed"
exit [expr {$failures > 0}]
