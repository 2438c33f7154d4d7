# Copies a flat Verilog netlist with the named output ports turned into plain wires, for eqcheck.
# tclsh drop_ports.tcl NETLIST COPY PORT..

lassign $argv source copy
set ports [lrange $argv 2 end]
set handle [open $source]
set text [read $handle]
close $handle

set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text $header_end+1 end]
foreach port $ports {
  if {![regsub [format {\s*\m%s\M\s*,} $port] $header {} header] &&
      ![regsub [format {,\s*\m%s\M\s*\)} $port] $header {)} header]} {
    error "drop_ports: $port is not in the port list"
  }
  if {![regsub [format {\moutput(\s+\[[^\]]+\])?\s+%s\s*;} $port] $body "wire\\1 $port;" body]} {
    error "drop_ports: no output declaration of $port"
  }
}

set handle [open $copy w]
puts -nonewline $handle $header$body
close $handle
