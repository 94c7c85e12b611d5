source $env(TECH_SETUP)
set folder [file normalize $env(EQUIV_DIR)]
file mkdir $folder/in

proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

# libraries at the setup corner, as synthesis reads them
set libraries {}
foreach vt $tech(vt_used) {
    foreach file $tech(lib,$vt,$tech(corner,setup)) {
        lappend libraries [file normalize $file]
    }
}

# reference from the RTL, macros as black boxes
set command [list gatesyn ref --top $env(BLOCK) -o $folder/in/ref.v --findings $folder/in/findings.txt]
foreach file $libraries {
    lappend command --lib $file
}
foreach box $env(EQUIV_BOXES) {
    lappend command --blackbox $box
}
foreach port $env(EQUIV_REMOVED) {
    lappend command --remove-port $port
}
lappend command {*}$env(EQUIV_RTL) {*}$env(EQUIV_BOX_MODELS)
if {[catch {exec {*}$command > $folder/ref.log 2>@1}]} {
    puts [exec tail -n 20 $folder/ref.log]
    puts "ERROR: the reference was not written"
    exit 1
}
set channel [open $folder/in/findings.txt]
foreach line [split [read $channel] \n] {
    if {$line ne "" && ![regexp {^(wire|module|file|box) } $line]} {
        puts "reference finding: $line"
    }
}
close $channel

# The netlist copy keeps each removed output as a wire, so that the cells
# that drive it stay as they are.
set channel [open $env(EQUIV_NETLIST)]
set text [read $channel]
close $channel
foreach port $env(EQUIV_REMOVED) {
    set listed [regsub [format {\n[ \t]*%s,} $port] $text "" text]
    incr listed [regsub [format {,\s*%s\);} $port] $text ");" text]
    set declared [regsub -line [format {^([ \t]*)output (\[\d+:\d+\] )?%s;} $port] $text [format {\1wire \2%s;} $port] text]
    if {$listed != 1 || $declared != 1} {
        puts "ERROR: the netlist has no output port $port to remove"
        exit 1
    }
}
set channel [open $folder/in/net.v w]
puts -nonewline $channel $text
close $channel

# Registers are free and an x of the reference may take any value, because
# the reference keeps the RTL's x defaults, which synthesis fills as it likes.
# With two clocks, glitches and crossings are not judged.
set held [lmap port $env(EQUIV_HELD) {string cat "$port: 0"}]
set channel [open $folder/job.yaml w]
puts $channel "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/net.v', 'in/ref.v.boxes'\]
verilog_design1_top: '$env(BLOCK)'
verilog_design2_top: '$env(BLOCK)'
liberty_files: [quoted $libraries]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [quoted $env(EQUIV_CLOCKS)]
control_rule: off
constants: {[join $held {, }]}
threads: $env(THREADS)
budget_wall_s: $env(EQUIV_WALL_S)
report_json: 'report.json'
log_file: 'eqcheck.log'"
close $channel
