proc stop {message} {
    puts "ERROR: $message"
    exit 2
}

foreach name {SHIFT_STA SHIFT_ROOT SHIFT_LIBERTY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
if {$::env(SHIFT_LIBERTY) ni {signoff kit}} {
    stop "SHIFT_LIBERTY is signoff or kit, not $::env(SHIFT_LIBERTY)"
}
if {![file readable $::env(SHIFT_STA)]} {
    stop "cannot read $::env(SHIFT_STA)"
}

# inputs as the sign-off script names them, moved to this clone
set channel [open $::env(SHIFT_STA)]
set text [read $channel]
close $channel
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
foreach line [split $text \n] {
    if {[regexp {^set ::so::(root|odb|libs|spef|sdc|vars) } $line]} {
        $reader eval $line
    }
}
foreach key {root odb libs spef sdc vars} {
    if {[catch {$reader eval [list set ::so::$key]} value]} {
        stop "no ::so::$key in $::env(SHIFT_STA)"
    }
    set signoff($key) $value
}
set root $::env(SHIFT_ROOT)
set moved [list $signoff(root)/ $root/]
set layout [string map $moved $signoff(odb)]
set spef [string map $moved $signoff(spef)]
set sdc [string map $moved $signoff(sdc)]
if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} {
    set sdc [list [file join [pwd] $::env(SHIFT_SDC)]]
}

# the sign-off copies of a Liberty file sit under build/signoff/CONFIG/liberty, at the kit's path
set libs {}
foreach file $signoff(libs) {
    set file [string map $moved $file]
    if {$::env(SHIFT_LIBERTY) eq "kit" && [regexp {/liberty(/opt/.*)$} $file -> original]} {
        set file $original
    }
    lappend libs $file
}
foreach file [concat $libs [list $layout] $sdc] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
set use_spef [expr {[info exists ::env(SHIFT_SPEF)] && $::env(SHIFT_SPEF)}]
if {$use_spef && ![file readable $spef]} {
    stop "cannot read $spef"
}

puts "liberty: $::env(SHIFT_LIBERTY), [llength $libs] files, [llength [lsearch -all $libs */liberty/opt/*]] of them sign-off copies"
puts "layout: $layout"
puts "constraints: [join $sdc { }]"
puts "parasitics: [expr {$use_spef ? $spef : {none}}]"

# read as sign-off reads
suppress_message STA 1212
foreach file $libs {
    read_liberty $file
}
if {[catch {read_db $layout} message]} {
    stop "cannot read $layout: $message"
}
proc load_spef {file} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef $file
    sta::set_path_divider /
}
if {$use_spef} {
    load_spef $spef
}
foreach {name value} $signoff(vars) {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
set here [pwd]
cd $root
foreach file $sdc {
    source $file
}
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$use_spef} {
    load_spef $spef
}
sta::worst_slack_cmd max

# chains in the layout, from each scan_in port through buffers and inverters
set block [ord::get_db_block]
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        lappend chains $chain
    }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
    stop "no scan_in ports in $layout"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

proc next_stage {net chain} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set links {}
foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous "scan_in\[$chain\]"
    set length 0
    while 1 {
        set found [next_stage $net $chain]
        if {[llength $found] != 1} {
            stop "chain $chain: [llength $found] next stages after $length flops ($previous)"
        }
        lassign [lindex $found 0] kind stage
        if {$kind eq "port"} {
            break
        }
        # the database keeps the layout's escapes, the timer does not
        set name [string map {\\ {}} [$stage getName]]
        if {[info exists on_chain($name)]} {
            stop "chain $chain: loop at $name"
        }
        set on_chain($name) $chain
        lappend links [list $chain $name $previous]
        incr length
        set previous $name/QN
        set net [[$stage findITerm QN] getNet]
    }
    set chain_length($chain) $length
}

# Clocks whose edge gives a rising transition at a clock pin, as "clock edge"
# pairs. The tag of an arrival names its clock and that clock's edge.
proc rising {pin} {
    set found {}
    foreach vertex [$pin vertices] {
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp { (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
                    dict set found "$clock [expr {$mark eq {^} ? {rise} : {fall}}]" 1
                }
            }
            $paths finish
        }
    }
    return [dict keys $found]
}

# registers by the clock edges that reach their clock pins
set register_count 0
foreach pin [all_registers -clock_pins] {
    incr register_count
    set edges [rising $pin]
    if {![llength $edges]} {
        set edges none
    }
    dict incr by_edge [join [lsort $edges] +]
    set edges_at([sta::get_full_name $pin]) $edges
}

# timed checks at the scan inputs, with the path's own startpoint
set si_pins [lmap link $links { sta::find_pin [lindex $link 1]/SI }]
foreach {side role} {max setup min hold} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -to $si_pins] {
        if {[$end is_path_delay] || [$end check_role] ne $role} {
            continue
        }
        set from [sta::get_full_name [get_property $end startpoint]]
        set timed($role,[sta::get_full_name [$end pin]]) $from
    }
}

# each chain flop clocked by exactly one rising clock edge, each link timed from its predecessor
set faults {}
foreach link $links {
    lassign $link chain flop previous
    set edges $edges_at($flop/CLK)
    set rising_edges [lsearch -all -inline $edges "* rise"]
    if {[llength $rising_edges] != 1 || [llength $edges] != 1} {
        lappend faults "chain $chain: $flop/CLK sees a rising transition from [join $edges {, }]"
        dict incr unclocked $chain
    } else {
        set clock [lindex $rising_edges 0 0]
        dict set chain_clock $chain $clock 1
        dict incr clocked $chain
    }
    foreach role {setup hold} {
        if {![info exists timed($role,$flop/SI)]} {
            lappend faults "chain $chain: $role at $flop/SI is not timed"
        } elseif {$timed($role,$flop/SI) ne $previous} {
            lappend faults "chain $chain: $role at $flop/SI is timed from $timed($role,$flop/SI), not $previous"
        } else {
            dict incr timed_links "$chain $role"
        }
    }
}

# report
# the timer's own list of unconstrained endpoints, as the sign-off audit asks for it
set unconstrained 0
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    incr unconstrained [llength [lrange $finding 1 end]]
}
set ends {}
foreach side {max min} {
    lappend ends [llength [sta::find_timing_paths -path_delay $side -group_path_count 10000000]]
}
puts "timed ends: [lindex $ends 0] setup, [lindex $ends 1] hold, $unconstrained unconstrained endpoints"
puts "registers: $register_count clock pins"
dict for {edges count} $by_edge {
    puts [format "  rising transition from %-20s %5d" $edges $count]
}
puts "scan flops in the layout: $scan_flops, on the chains: [llength $links]"
puts "chain  clock  flops  clocked  setup  hold"
set total {0 0 0 0 0 0}
foreach chain $chains {
    set clock [expr {[dict exists $chain_clock $chain] ? [join [dict keys [dict get $chain_clock $chain]] +] : "none"}]
    set row [list $chain $clock $chain_length($chain)]
    lappend row [expr {[dict exists $clocked $chain] ? [dict get $clocked $chain] : 0}]
    foreach role {setup hold} {
        lappend row [expr {[dict exists $timed_links "$chain $role"] ? [dict get $timed_links "$chain $role"] : 0}]
    }
    puts [format "%5s  %-5s  %5d  %7d  %5d  %4d" {*}$row]
    foreach column {3 4 5} {
        lset total $column [expr {[lindex $total $column] + [lindex $row $column]}]
    }
}
puts [format "  all         %5d  %7d  %5d  %4d" [llength $links] {*}[lrange $total 3 5]]

# one gate's arcs from CLK to GCLK, as this reading leaves them
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set gate [sta::get_full_name [lindex $gates 0]]
    puts "clock gates: [llength $gates], arcs of $gate:"
    report_edges -from [sta::find_pin $gate/CLK] -to [sta::find_pin $gate/GCLK]
}

foreach fault [lrange $faults 0 9] {
    puts "FAIL  $fault"
}
if {[llength $faults]} {
    puts "FAIL  shift clocks: [llength $faults] faults on [llength $links] chain flops"
    exit 1
}
puts "shift clocks: every one of [llength $links] chain flops is clocked by one rising edge, and every link is timed for setup and hold"
