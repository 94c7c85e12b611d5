source [file join [file dirname [info script]] .. single_inputs.tcl]
