# Slack of every endpoint of the routed layout under one hand-off SDC, in OpenROAD without the sign-off helper

set sdc $::env(HANDOFF_SDC)
set helper $::env(HANDOFF_HELPER)
set failures 0

proc check {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

# The file stands alone
# The session runs where the helper's folder is hidden, so a file that still sources it fails here twice: on
# its text, and again on reading.
set channel [open $sdc r]
set lines [split [read $channel] \n]
close $channel
set sourcing {}
set helpers {}
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {\m(source|read_sdc|include|load|package)\M} $line]} {
    lappend sourcing "line $number: [string trim $line]"
  }
  if {[regexp {\m(at_mean_arrival|mean_clock_arrival|clock_tree_built)\M} $line]} {
    lappend helpers "line $number: [string trim $line]"
  }
}
check {![llength $sourcing]} "SDC $sdc sources no other file"
foreach line [lrange $sourcing 0 4] { puts "      $line" }
check {![llength $helpers]} "SDC $sdc uses none of the helper's commands"
foreach line [lrange $helpers 0 4] { puts "      $line" }
check {![file readable $helper]} "the helper $helper cannot be read in this session"

if {[catch {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_lef $::env(HANDOFF_TECH_LEF)
  foreach lef $::env(HANDOFF_CELL_LEFS) {
    read_lef $lef
  }
  read_def $::env(HANDOFF_DEF)
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $sdc
} message]} {
  puts "FAIL  $sdc could not be read: $message"
  exit 1
}

# Worst path to each endpoint, setup and recovery (max) and hold (min)
set channel [open $::env(HANDOFF_SLACKS).new w]
set count 0
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts $channel [join [list $side $finish $start [format %.4f [get_property $end slack]]] \t]
    incr count
  }
}
close $channel
check {$count > 0} "$count endpoints timed under $sdc"

if {$failures} {
  exit 1
}
file rename -force $::env(HANDOFF_SLACKS).new $::env(HANDOFF_SLACKS)
