# Every signal pin is drawn as the committed 1.0 abstract has it, so that the
# grade drops into the same slot. The block's script lets the pin placer order
# the pins of three edges by the netlist, which a new synthesis changes, and
# place_pin rounds the centre of a pin of odd width.
set abstract [file join [file dirname $::env(FLOW_DIR)] $block(pin_abstract)]
set channel [open $abstract]
set text [read $channel]
close $channel

set placed 0
foreach {match name body} [regexp -all -inline {  PIN (\S+)\n(.*?)\n  END \1\n} $text] {
    if {[regexp {USE (POWER|GROUND)} $body]} {
        continue
    }
    if {![regexp {LAYER (M\d) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x0 y0 x1 y1]} {
        stop "pin $name of $abstract has no single rectangle"
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        stop "pin $name of $abstract is not a port of the design"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [um $x0] [um $y0] [um $x1] [um $y1]
    $bpin setPlacementStatus FIRM
    incr placed
}

set ports [llength [get_ports *]]
if {$placed != $ports} {
    stop "$placed pins placed from $abstract, the design has $ports ports"
}
puts "pins: $placed placed as in $abstract"
