# Prints the Liberty files of the flow's settings, for commands outside the layout scripts

source [file join [file dirname [info script]] settings.tcl]
puts [join [concat $cell_libs $macro_libs] " "]
