# Prints flow settings by name, joined by spaces, for commands outside the layout scripts

source [file join [file dirname [info script]] settings.tcl]
set values {}
foreach name $argv {
  lappend values {*}[set $name]
}
puts [join $values " "]
