# Layout with every other standard cell turned to SLVT and hold buffers of a tenth of the cell area added

proc has_signal_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

set db [ord::get_db]
set turned 0
set area 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![has_signal_pin $master] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  set slvt [$db findMaster ${base}_ASAP7_75t_SL]
  if {[incr index] % 2 == 0 && $slvt ne "NULL"} {
    $inst swapMaster $slvt
    incr turned
  }
}

set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set count [expr {int(0.1 * $area / ([$buffer getWidth] * [$buffer getHeight]))}]
# Numbered far above the resizer's own hold buffers, so that no name is taken twice
for {set k 0} {$k < $count} {incr k} {
  if {[odb::dbInst_create $block $buffer "hold[expr {900000 + $k}]"] eq "NULL"} {
    error "hold[expr {900000 + $k}] exists already"
  }
}
puts "INFO  $turned cells turned to SLVT, $count hold buffers added"
