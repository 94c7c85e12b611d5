source $::env(TECH_SETUP)
read_lef $tech(tech_lef)
foreach file [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $file
}
read_def $::env(FAULT_DEF)
set db_block [ord::get_db_block]

set macros {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set first [lindex $macros 0]
set second [lindex $macros 1]
set box [$first getBBox]
foreach inst [list $first $second] {
    $inst setPlacementStatus PLACED
}

# each fault goes with the line that the floorplan check must print
switch $::env(FAULT) {
    macro_overlap {
        $second setLocation [$box xMin] [$box yMin]
        set expect {^FAIL  macros .* overlaps }
    }
    macro_off_grid {
        $first setLocation [expr {[$box xMin] + 1}] [$box yMin]
        set expect {^FAIL  macros .* off the placement grid}
    }
    macro_outside_core {
        $first setLocation [$box xMin] 0
        set expect {^FAIL  macros .* outside the core}
    }
    open_supply {
        [$first findITerm VDD] disconnect
        set expect {^FAIL  supplies .* is unconnected}
    }
    default {
        puts "ERROR: unknown fault $::env(FAULT)"
        exit 1
    }
}

foreach inst [list $first $second] {
    $inst setPlacementStatus FIRM
}
write_def $::env(FAULT_OUT)
set channel [open [file rootname $::env(FAULT_OUT)].expect w]
puts $channel $expect
close $channel
