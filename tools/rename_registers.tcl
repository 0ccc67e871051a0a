# Copy a flat netlist with registers renamed, for eqcheck
# Usage: tclsh tools/rename_registers.tcl IN.v OUT.v NAMES.tsv (lines of old name, tab, new name)

lassign $argv source target names
if {$source eq "" || $target eq "" || $names eq ""} {
  puts stderr "usage: tclsh tools/rename_registers.tcl IN.v OUT.v NAMES.tsv"
  exit 1
}

set channel [open $source r]
set text [read $channel]
close $channel

# Every name holds a $, so it is an escaped identifier, ended by a space
set channel [open $names r]
set count 0
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] old new
  set before $text
  set text [string map [list "\\$old " "\\$new "] $text]
  if {$text eq $before} {
    puts stderr "rename_registers: no instance $old in $source"
    exit 1
  }
  incr count
}
close $channel

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "rename_registers: $count registers renamed"
