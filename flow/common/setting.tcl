# Prints flow settings by name, joined by spaces, for commands outside the layout scripts
# (tclsh setting.tcl SETTINGS NAME...)

source [lindex $argv 0]
set values {}
foreach name [lrange $argv 1 end] {
  lappend values {*}[set $name]
}
puts [join $values " "]
