# A copy of the technology setup whose barred list also holds the 28
# fractional-drive cells of each threshold that the kit's don't-use list bars,
# less the cell named by DROP, if any. Reads SETUP_IN and writes SETUP_OUT.
set extra {
    AOI211xp5 AOI21xp5 AOI221xp5 AOI22xp5 AOI31xp67 AOI322xp5 HAxp5 HB1xp67
    HB2xp67 HB3xp67 HB4xp67 INVxp67 MAJIxp5 NAND2x1p5 NAND2xp5 NAND2xp67
    NAND4xp75 NOR2x1p5 NOR2xp67 NOR4xp75 O2A1O1Ixp5 OAI211xp5 OAI21xp5
    OAI221xp5 OAI22xp5 OAI31xp67 XNOR2xp5 XOR2xp5
}
set drop [expr {[info exists env(DROP)] ? $env(DROP) : ""}]
set channel [open $env(SETUP_IN)]
set lines [split [read $channel] \n]
close $channel
set found 0
set out [open $env(SETUP_OUT) w]
foreach line $lines {
    if {[regexp {^set tech\(dont_use\) } $line]} {
        set tech(dont_use) {}
        eval $line
        foreach cell $extra {
            foreach tag {L SL R} {
                if {"${cell}_ASAP7_75t_$tag" ne $drop} {
                    lappend tech(dont_use) ${cell}_ASAP7_75t_$tag
                }
            }
        }
        set line "set tech(dont_use) [list $tech(dont_use)]"
        incr found
    }
    puts $out $line
}
close $out
if {$found != 1} {
    error "$env(SETUP_IN) has $found lines that set tech(dont_use)"
}
