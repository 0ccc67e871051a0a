# One more point held unknown in the shift run: the scan input of an air-domain
# launch flop, which lies on chain 7. The chain must then fail.

set flop ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match "u_airtime.air_gray*" $name] && [string match "SDFH*" [[$inst getMaster] getName]]} {
    set flop $name
    break
  }
}
if {$flop eq ""} {
  error "no scanned air_gray flop"
}
set ::xinject_extra [list [list $flop SI]]
puts "INFO  scan input of $flop held unknown as well"
