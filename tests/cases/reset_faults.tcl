source $::env(TECH_SETUP)
read_lef $tech(tech_lef)
foreach file [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $file
}
read_def $::env(FAULT_DEF)
set db_block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] drives no net"
}

proc first_inst {pattern} {
    foreach inst [$::db_block getInsts] {
        if {[string match $pattern [$inst getName]] || [string match $pattern [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no instance matches $pattern"
}

# each fault goes with the line that the reset check must print
switch $::env(FAULT) {
    gate_enable {
        set gate [first_inst ICG*]
        set enable [$gate findITerm ENA]
        $enable disconnect
        $enable connect [output_net [first_inst {u_core_reset.released*}]]
        set expect {^FAIL  u_core_reset.released\S* +1 loads .*ENA \(gate\)}
    }
    metastable_stage {
        set gate [first_inst ICG*]
        set enable [$gate findITerm ENA]
        $enable disconnect
        $enable connect [output_net [first_inst {u_core_reset.retimed*}]]
        set expect {^FAIL  first stage +u_core_reset.retimed\S* feeds 1 gate}
    }
    default {
        puts "ERROR: unknown fault $::env(FAULT)"
        exit 1
    }
}

write_def $::env(FAULT_OUT)
set channel [open [file rootname $::env(FAULT_OUT)].expect w]
puts $channel $expect
close $channel
