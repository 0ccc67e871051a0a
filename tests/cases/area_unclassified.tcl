# Final layout with a cell of a library that no class knows, and without its taps and end caps

set db [ord::get_db]
set lib [odb::dbLib_create $db area_case [ord::get_db_tech]]
set master [odb::dbMaster_create $lib AREA_CASE_PAD]
$master setType CORE
$master setWidth 540
$master setHeight 270
odb::dbMTerm_create $master A INPUT SIGNAL
$master setFrozen
set pad [odb::dbInst_create $block $master area_case_pad]
$pad setLocation 108000 54000
$pad setPlacementStatus PLACED

set taps 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr taps
  }
}
puts "INFO  area_case_pad of AREA_CASE_PAD added, $taps taps and end caps removed"
