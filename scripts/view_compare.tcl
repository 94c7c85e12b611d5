source $::env(TECH_SETUP)
# a configuration may read more thresholds than the technology setup
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_DIR)/$::env(FLOW_SETTINGS)/setup.tcl
}
set side $::env(COMPARE_SIDE)
set corner SS
set ports {
    cor_data[0]   input  clk
    cor_ready     output clk
    pk_ready      input  clk
    pk_data[0]    output clk
    apb_pwdata[0] input  pclk
    apb_prdata[0] output pclk
}

# flat layout, or the block's Liberty view in a wrapper
if {$side eq "flat"} {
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
    read_def $::env(COMPARE_DEF)
    read_spef $::env(COMPARE_SPEF)
} else {
    read_liberty $::env(COMPARE_LIB)
    set buses {}
    foreach pin [get_lib_pins */$::env(BLOCK)/*] {
        regexp {^([^\[]+)(\[(\d+)\])?$} [get_property $pin name] -> name - index
        set width [expr {$index eq "" ? 0 : $index + 1}]
        if {![dict exists $buses $name] || [dict get $buses $name] < $width} {
            dict set buses $name $width
        }
    }
    set wrapper [file join $::env(COMPARE_DIR) wrapper.v]
    set channel [open $wrapper w]
    puts $channel "module wrapper ([join [dict keys $buses] {, }]);"
    dict for {name width} $buses {
        set direction [get_property [lindex [get_lib_pins */$::env(BLOCK)/$name*] 0] direction]
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $channel "  $direction $range$name;"
    }
    set connections {}
    dict for {name width} $buses {
        lappend connections ".$name\($name\)"
    }
    puts $channel "  $::env(BLOCK) u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design wrapper
}

# the same constraints on both, without uncertainty or budgets
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_case_analysis 0 [get_ports scan_en]
set_load 2 [all_outputs]
set_load 5 [get_ports {pk_valid pk_data* apb_prdata* apb_pready apb_pslverr}]

# The view holds the block's clock insertion as a clock tree arc, which counts
# only with propagated clocks. Its output delays are written without the
# derate, which the top applies to the view as to any cell, so both sides get
# the same derates.
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$side eq "flat"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}
foreach {port direction clock} $ports {
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}

# setup figure of an input, clock to output delay of an output
foreach {port direction clock} $ports {
    set period [get_property [get_clocks $clock] period]
    if {$direction eq "input"} {
        set path [find_timing_paths -from [get_ports $port] -path_delay max]
        set what setup
    } else {
        set path [find_timing_paths -to [get_ports $port] -path_delay max]
        set what delay
    }
    if {$path eq ""} {
        puts "compare: $side $port no path"
        exit 1
    }
    set slack [get_property $path slack]
    puts [format "compare: %-5s %-14s %-6s %-5s %8.1f ps" $side $port $what $clock [expr {$period - $slack}]]
}
