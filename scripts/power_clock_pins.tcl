set run_dir [file normalize $env(POWER_RUN_DIR)]
set out_dir [file normalize $env(POWER_OUT)]
file mkdir $out_dir

# inputs of the sign-off power run, moved from the clone that made them
if {![file exists $run_dir/power.tcl]} {
    puts "ERROR: no power script at $run_dir/power.tcl"
    exit 1
}
set channel [open $run_dir/power.tcl]
set script [read $channel]
close $channel
foreach key {here libs odb spef annotate} {
    if {![regexp -line "^set ::so::$key (.*)\$" $script -> value]} {
        puts "ERROR: $run_dir/power.tcl sets no ::so::$key"
        exit 1
    }
    eval [list set run($key)] $value
}
set moved [list [file dirname [file dirname $run(here)]]/ [file dirname [file dirname $run_dir]]/]
foreach key {libs odb spef annotate} {
    set run($key) [string map $moved $run($key)]
}

suppress_message STA 1212
foreach lib $run(libs) { read_liberty $lib }
read_db $run(odb)

if {$run(spef) ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run(spef)] 1]
    read_spef $run(spef)
    sta::set_path_divider /
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $run_dir
source ports.sdc
namespace eval ::so {}
source $run(annotate)
cd $out_dir

proc plain {object} { string map {\\ {}} [get_full_name $object] }

# connectivity, for the units of the unnamed cells
set pins [open pins.tsv w]
set registers {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set clock_pins {}
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set port [$pin liberty_port]
        puts $pins [join [list [plain $inst] [get_name $port] [get_property $pin direction] [plain [$pin net]]] \t]
        if {[get_property $port is_register_clock]} { lappend clock_pins $pin }
    }
    if {$clock_pins ne ""} { lappend registers $inst $clock_pins }
}
foreach port [get_ports *] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} continue
    puts $pins [join [list port [plain $port] [get_property $port direction] [plain $net]] \t]
}
close $pins

# every register as the sign-off run gave it
set full [open registers_full.tsv w]
foreach {inst clock_pins} $registers {
    puts $full [join [list [plain $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $full

# Data, scan and output pins of every register are set still, so that only
# the clock pin's own internal power is left in the second figure. Each pin
# keeps its duty, because a reset pin held at 0 would move the state-dependent
# tables of the asynchronous flops above their full figure.
# The duties are all read first, because every change of activity makes the
# next read propagate the whole design again.
set still {}
foreach {inst clock_pins} $registers {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || $pin in $clock_pins} continue
        lappend still $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $still {
    sta::set_power_pin_activity $pin 0 $duty
}
set clock [open registers_clock.tsv w]
foreach {inst clock_pins} $registers {
    puts $clock [join [list [plain $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $clock
puts "registers [expr {[llength $registers] / 2}], pins set still [expr {[llength $still] / 2}]"
puts "clock pin session finished"
