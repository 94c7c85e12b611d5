proc is_flop {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [expr {[$inst findITerm CLK] ne "NULL" && ([$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL")}]
}

proc is_scan_flop {inst} {
    return [expr {[is_flop $inst] && [$inst findITerm SI] ne "NULL"}]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# The twins have the same clock, data and output pins, so the swap keeps the
# name and the nets and only adds SE and SI, which the stitch connects.
proc scan_swap {} {
    global tech
    set db [ord::get_db]
    set db_block [ord::get_db_block]
    foreach {plain scan} $tech(scan_pairs) {
        set twin($plain) [$db findMaster $scan]
    }
    set swapped 0
    set left {}
    foreach inst [$db_block getInsts] {
        if {![is_flop $inst] || [is_scan_flop $inst]} {
            continue
        }
        set master_name [[$inst getMaster] getName]
        if {![info exists twin($master_name)]} {
            lappend left $inst
            continue
        }
        set name [$inst getName]
        set origin [$inst getOrigin]
        set status [$inst getPlacementStatus]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $db_block $twin($master_name) $name]
        foreach {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        if {$status ne "NONE"} {
            $inst setOrigin {*}$origin
            $inst setPlacementStatus $status
        }
        incr swapped
    }

    # only the reset synchronizers, the flops with an asynchronous reset, stay
    # outside the chains
    set names {}
    foreach inst $left {
        lappend names "[$inst getName] ([[$inst getMaster] getName])"
        if {[$inst findITerm RESETN] eq "NULL"} {
            stop "[$inst getName] has no scan twin and no asynchronous reset"
        }
    }
    if {[llength $left] != 4} {
        stop "expected 4 reset synchronizer flops outside the chains, found [llength $left]: $names"
    }
    puts "scan swap: $swapped flops, left as they are: [join $names {, }]"
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# first stage of a synchronizer: its data comes from a flop of the other
# clock, through buffers and inverters at most
proc first_stage {inst domain_name} {
    upvar $domain_name domain
    set net [pin_net $inst D]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[info exists domain([$driver getName])]} {
            return [expr {$domain([$driver getName]) ne $domain([$inst getName])}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# up the west half of a group and down its east half, so that a chain starts
# and ends near the south edge, where its ports are
proc chain_order {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[center $inst]}]]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap item [concat $up $down] {lindex $item 0}]
}

proc port_net {name} {
    set db_block [ord::get_db_block]
    set bterm [$db_block findBTerm $name]
    if {$bterm eq "NULL"} {
        stop "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $db_block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc drive_port {name net} {
    set db_block [ord::get_db_block]
    set bterm [$db_block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0} {
            set readers 0
            set drivers {}
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [$iterm getInst]
                } else {
                    incr readers
                }
            }
            if {$readers == 0} {
                foreach inst $drivers {
                    odb::dbInst_destroy $inst
                }
                odb::dbNet_destroy $old
            }
        }
    }
    $bterm connect $net
}

proc scan_stitch {} {
    global block
    set db_block [ord::get_db_block]
    set flops {}
    foreach inst [$db_block getInsts] {
        if {[is_scan_flop $inst]} {
            lappend flops $inst
            set domain([$inst getName]) [clock_port [$inst findITerm CLK]]
        }
    }

    # chains by clock
    set core_flops {}
    set apb_flops {}
    foreach inst $flops {
        switch -- $domain([$inst getName]) {
            pclk {lappend apb_flops $inst}
            clk {lappend core_flops $inst}
            default {stop "scan flop [$inst getName] has no clock port ($domain([$inst getName]))"}
        }
    }
    set core_chains [expr {$block(chains) - 1}]
    set by_x [lsort -integer -index 1 [lmap inst $core_flops {list $inst {*}[center $inst]}]]
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * [llength $by_x] / $core_chains}]
        set last [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
        lappend chains [chain_order [lmap item [lrange $by_x $first $last] {lindex $item 0}]]
    }
    lappend chains [chain_order $apb_flops]

    # keep a synchronizer's first stage off the end of a chain
    set ordered {}
    foreach chain $chains {
        set end [expr {[llength $chain] - 1}]
        while {$end > 0 && [first_stage [lindex $chain end] domain]} {
            set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
            incr end -1
        }
        lappend ordered $chain
    }

    # connect
    set enable [port_net scan_en]
    set reports $::env(PNR_DIR)/reports
    file mkdir $reports
    set report [open $reports/scan_chains.txt w]
    set index 0
    foreach chain $ordered {
        set previous [port_net "scan_in\[$index\]"]
        foreach inst $chain {
            [$inst findITerm SE] connect $enable
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
        }
        drive_port "scan_out\[$index\]" $previous
        puts $report [format "chain %2d %-5s %5d flops  %s .. %s" $index $domain([[lindex $chain 0] getName]) \
            [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr index
    }
    close $report
    puts "scan stitch: [llength $flops] flops in $index chains"
}
