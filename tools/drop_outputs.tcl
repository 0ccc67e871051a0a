# Copy a flat netlist with some output ports of its top turned into plain wires, for eqcheck
# Usage: tclsh tools/drop_outputs.tcl IN.v OUT.v PORT..

lassign $argv source target
set ports [lrange $argv 2 end]
if {$source eq "" || $target eq "" || ![llength $ports]} {
  puts stderr "usage: tclsh tools/drop_outputs.tcl IN.v OUT.v PORT.."
  exit 1
}

set channel [open $source r]
set text [read $channel]
close $channel

# The port list of schio_fhs ends at the first semicolon after its name
if {![regexp -indices {module\s+schio_fhs\s*\(} $text header_start]} {
  puts stderr "drop_outputs: no module schio_fhs in $source"
  exit 1
}
set header_end [string first ";" $text [lindex $header_start 0]]
set header [string range $text 0 $header_end]
set body [string range $text $header_end+1 end]

foreach port $ports {
  set name "\\\\?$port\\s*"
  if {![regsub ",\\s*$name\(?=\[,)\])" $header "" header] && ![regsub "\\(\\s*$name,?" $header "(" header]} {
    puts stderr "drop_outputs: $port is not a port of schio_fhs in $source"
    exit 1
  }
  set declaration "output\\s+(?:wire\\s+)?((?:\\\[\\d+:\\d+\\\]\\s*)?\\\\?$port\\s*;)"
  if {![regsub -all $declaration $body {wire \1} body]} {
    puts stderr "drop_outputs: no output declaration of $port in $source"
    exit 1
  }
}

set channel [open $target w]
puts -nonewline $channel "$header$body"
close $channel
