source $::env(TECH_SETUP)
set side $::env(TRACE_SIDE)
set port $::env(TRACE_PORT)
set corner SS

# flat layout at SS, as the view comparison reads it
read_lef $tech(tech_lef)
foreach file [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $file
}
foreach vt $tech(vt_used) {
    foreach file $tech(lib,$vt,$corner) {
        read_liberty $file
    }
}
read_liberty $tech(macro_lib)
read_def $::env(TRACE_DEF)
read_spef $::env(TRACE_SPEF)
if {[info exists ::env(TRACE_HOOK)]} {
    source $::env(FLOW_HOOKS)/$::env(TRACE_HOOK).tcl
}

# the constraints of the view comparison
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_case_analysis 0 [get_ports scan_en]
set_load 2 [all_outputs]
set_load 5 [get_ports {pk_valid pk_data* apb_prdata* apb_pready apb_pslverr}]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_input_delay 0 -clock clk [get_ports $port]

proc ps {time} {
    return [format %.2f [expr {$time * 1e12}]]
}

# gates in the port's cone
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set cone_nets [dict create [get_full_name [get_nets $port]] 1]
set cells {}
set front [list [get_nets $port]]
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $registers $name] || [dict exists $cells $name]} {
                continue
            }
            dict set cells $name $cell
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set load [get_nets -quiet -of_objects $output]
                if {$load ne "" && ![dict exists $cone_nets [get_full_name $load]]} {
                    dict set cone_nets [get_full_name $load] 1
                    lappend next $load
                }
            }
        }
    }
    set front $next
}

# A net's signal is named by its driver's function and the signals at the
# driver's inputs, through buffers, so that copies of one gate on the same
# inputs carry one signal. Registers, ports and deep logic end the naming.
proc signal {net depth} {
    global signals registers
    set name [get_full_name $net]
    if {[dict exists $signals $name]} {
        return [dict get $signals $name]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set result $name
    if {[llength $driver] == 1 && $depth > 0} {
        set cell [get_cells -of_objects $driver]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {![dict exists $registers [get_full_name $cell]] && [llength $inputs]} {
            set master [get_lib_cells -of_objects $cell]
            if {[get_property $master is_buffer]} {
                set result [signal [get_nets -of_objects [lindex $inputs 0]] [expr {$depth - 1}]]
            } else {
                regsub {x[p0-9]+f?_ASAP7_75t_[A-Z]+$} [get_property $cell ref_name] "" function
                set arguments {}
                foreach pin $inputs {
                    lappend arguments "[get_property $pin lib_pin_name]=[signal [get_nets -of_objects $pin] [expr {$depth - 1}]]"
                }
                set result "$function\([join [lsort $arguments] ,]\)"
            }
        }
    }
    dict set signals $name $result
    return $result
}

# gates with two inputs on one signal
set signals {}
set tied {}
dict for {name cell} $cells {
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [dict exists $cone_nets [get_full_name $net]]} {
            dict lappend inputs [signal $net 12] "[get_property $pin lib_pin_name]:[get_full_name $net]"
        }
    }
    dict for {key pins} $inputs {
        if {[llength $pins] > 1} {
            dict set tied $name 1
            puts "tied $side $name [get_property $cell ref_name] [join $pins +]"
        }
    }
}
puts "cone $side [dict size $cells] cells"

# Every register that the port reaches, on each edge of the port: the data
# arrival, the capture clock arrival at the register, the check's own margin,
# and the figure that the view's arc stands for. Setup is data - clock +
# margin and hold is clock + margin - data, with the port's slew and the
# clock port's slew at 0 (the first entry of the view's tables).
foreach {check delay} {setup max hold min} {
    foreach edge {rise fall} {
        set paths [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1]
        if {$paths eq ""} {
            puts "trace: $side $check $edge no path"
            exit 1
        }
        foreach path $paths {
            set arrival [$path data_arrival_time]
            set clock [$path target_clk_delay]
            set margin [$path margin]
            if {$check eq "setup"} {
                set figure [expr {$arrival - $clock + $margin}]
            } else {
                set figure [expr {$clock + $margin - $arrival}]
            }
            set through {}
            foreach point [get_property $path points] {
                set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
                if {[dict exists $tied $cell] && $cell ni $through} {
                    lappend through $cell
                }
            }
            set register [get_full_name [get_cells -of_objects [$path pin]]]
            puts [format "register %s %s %s %s %s %s %s %s %s" $side $check $edge $register \
                [ps $arrival] [ps $clock] [ps $margin] [ps $figure] [expr {$through eq "" ? "-" : [join $through ,]}]]
        }
    }
}

# first entry of each constraint table of the port in the view
set channel [open $::env(TRACE_LIB)]
set liberty [read $channel]
close $channel
set start [string first "pin(\"$port\")" $liberty]
if {$start < 0} {
    puts "trace: $side $port not in $::env(TRACE_LIB)"
    exit 1
}
set end [string first "\n    pin(" $liberty [expr {$start + 1}]]
set group [string range $liberty $start [expr {$end < 0 ? "end" : $end}]]
set found 0
foreach block [split [string map [list "timing() \{" \x01] $group] \x01] {
    if {![regexp {timing_type : (setup|hold)_rising;} $block -> type]} {
        continue
    }
    foreach {- edge value} [regexp -all -inline {(rise|fall)_constraint\(\w+\) \{\s*values\("([-0-9.]+)} $block] {
        puts "view $side $type $edge $value"
        incr found
    }
}
if {$found != 4} {
    puts "trace: $side $found of 4 constraint tables of $port read in the view"
    exit 1
}
