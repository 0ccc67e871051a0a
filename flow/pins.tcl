# Pin placement from the committed pin table

set block [ord::get_db_block]
set table [open $::env(PIN_TABLE)]
set placed [dict create]

foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "port,*" $line]} {
    continue
  }
  lassign [split $line ","] port edge layer x y
  if {[$block findBTerm $port] eq "NULL"} {
    utl::error FLW 901 "Pin table names $port, which the netlist does not have."
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
  dict set placed $port $edge
}
close $table

# Every port must have a row
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed $name]} {
    utl::error FLW 902 "Port $name has no row in the pin table."
  }
}
utl::info FLW 903 "Placed [dict size $placed] pins from [file tail $::env(PIN_TABLE)]."
