# Hold-buffer area and SLVT share of the schio_fhs layout, run in OpenROAD

set hold_limit_pct 8.0
set slvt_limit_pct 32.0

set failures 0

proc check {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

if {[catch {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory {fakeram_256x128 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x28} {
    read_lef $platform/lef/$memory.lef
  }
  read_def $::env(CELL_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # A case in tests/cases may change the layout first
  if {[info exists ::env(CELL_EDIT)] && $::env(CELL_EDIT) ne ""} {
    source $::env(CELL_EDIT)
  }

  # Standard cells with a function: taps, fill and decap have no signal pin and are left out, as are the memories.
  # The resizer's hold repair names each buffer it inserts hold<N>.
  set cells 0
  set area 0.0
  set slvt 0
  set hold_buffers 0
  set hold_area 0.0
  set odd_names {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      continue
    }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      error "[$inst getName] is of $name, which is no ASAP7 standard cell"
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {$flavour eq "SL"} {
      incr slvt
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      if {[regexp {^(BUF|HB)} $name]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + $cell_area}]
      } else {
        lappend odd_names "[$inst getName] ($name)"
      }
    }
  }
  if {$cells == 0} {
    error "no standard cell in $::env(CELL_DEF)"
  }
  if {[llength $odd_names]} {
    puts "NOTE  named as hold buffers but no buffers, left out: [lrange $odd_names 0 4]"
  }

  set hold_pct [expr {100.0 * $hold_area / $area}]
  set slvt_pct [expr {100.0 * $slvt / $cells}]
  puts [format "INFO  %s: %d cells of %.1f um2" [file tail $::env(CELL_DEF)] $cells $area]
  check {$hold_pct < $hold_limit_pct} [format "hold buffers %d of %.1f um2, %.2f%% of the cell area, under %.0f%%" \
                                          $hold_buffers $hold_area $hold_pct $hold_limit_pct]
  check {$slvt_pct <= $slvt_limit_pct} [format "SLVT cells %d of %d, %.2f%%, at most %.0f%%" $slvt $cells $slvt_pct $slvt_limit_pct]

  set channel [open $::env(CELL_RESULTS) w]
  puts $channel [join [list cells [file tail $::env(CELL_DEF)] count $cells area_um2 [format %.1f $area]] "\t"]
  puts $channel [join [list hold_buffers all count $hold_buffers area_um2 [format %.1f $hold_area] \
                         share_pct [format %.2f $hold_pct]] "\t"]
  puts $channel [join [list slvt all count $slvt share_pct [format %.2f $slvt_pct]] "\t"]
  close $channel
} message]} {
  puts "FAIL  the check could not run: $message"
  exit 1
}

puts [expr {$failures ? "CELL MIX FAILED, $failures failures" : "CELL MIX PASSED"}]
exit [expr {$failures ? 1 : 0}]
