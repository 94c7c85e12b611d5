source $::env(TECH_SETUP)
source $::env(FLOW_DIR)/$::env(FLOW_SETTINGS)/setup.tcl
set models $::env(SCAN_MODELS)
file mkdir [file dirname $models]

# logic and flops from the Liberty of every flavour
set corner $tech(corner,setup)
set cells {}
foreach key [lsort [array names tech lib,*,$corner]] {
    foreach file $tech($key) {
        yosys read_liberty -ignore_miss_func $file
    }
}
foreach key [array names tech vt,*] {
    lappend cells {*}$tech($key)
}
yosys write_verilog -noattr $models

set channel [open $models a]

# The clock gates are described by a state table, which the Liberty reader
# leaves out. The enable latch is open while CLK is low, as that table says.
foreach cell [lsort $cells] {
    if {![string match ICG* $cell]} {
        continue
    }
    puts $channel "module $cell (GCLK, ENA, SE, CLK);"
    puts $channel "  output GCLK;"
    puts $channel "  input ENA, SE, CLK;"
    puts $channel "  reg enable;"
    puts $channel "  always @(CLK or ENA or SE)"
    puts $channel "    if (!CLK) enable <= ENA | SE;"
    puts $channel "  assign GCLK = CLK & enable;"
    puts $channel "endmodule"
}

# fill and tap cells have no function
foreach cell [concat $block(fillers) $tech(tap)] {
    puts $channel "module $cell;"
    puts $channel "endmodule"
}
close $channel
puts "scan models: $models"
