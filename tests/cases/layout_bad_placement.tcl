# Placed layout on a larger die, with a bank turned the wrong way, another one row low, a cell in a keep-out
# and a chain across clocks

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set bank1 [lindex [lsort -dictionary -index 0 $banks] 1 1]
set bank0 [lindex [lsort -dictionary -index 0 $banks] 0 1]
$bank1 setPlacementStatus PLACED
$bank1 setOrient MY
set bank3 [lindex [lsort -dictionary -index 0 $banks] 3 1]
$bank3 setPlacementStatus PLACED
lassign [$bank3 getLocation] bank3_x bank3_y
$bank3 setLocation $bank3_x [expr {$bank3_y - 270}]

set die [odb::Rect]
$die init 0 0 228960 114480
$block setDieArea $die

foreach inst [$block getInsts] {
  if {[string match "NAND2*" [[$inst getMaster] getName]]} {
    set box [$bank0 getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - 540}] [expr {[$box yMin] + 2700}]
    break
  }
}

set core_flop ""
set cfg_flop ""
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_of $inst]
  if {$clock eq "core_clk" && $core_flop eq ""} {
    set core_flop $inst
  } elseif {$clock eq "cfg_clk" && $cfg_flop eq ""} {
    set cfg_flop $inst
  }
}
[$core_flop findITerm SI] disconnect
[$core_flop findITerm SI] connect [[$cfg_flop findITerm QN] getNet]
