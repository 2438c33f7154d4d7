# The pass's final stage starts from the threshold recovery on its routes

set previous 5_3_recover
source [file join [file dirname [info script]] .. common finish.tcl]
