# Queries that the scan swap and the chain stitching both use

proc is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  global clock_root_of_net
  set net [$iterm getNet]
  set seen {}
  set root ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists clock_root_of_net($name)]} {
      set root $clock_root_of_net($name)
      break
    }
    lappend seen $name
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match "ICG*" [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  foreach name $seen {
    set clock_root_of_net($name) $root
  }
  return $root
}

# Register that drives a data pin through buffers and inverters alone
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_flop $master]} {
      return $inst
    }
    if {![is_repeater $master]} {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# Two clocks are one domain for the synchronizer search when
# SCAN_SYNCHRONOUS_CLOCKS names both, since paths between them are timed.
proc crosses {from to} {
  if {$from eq $to} {
    return 0
  }
  set together $::env(SCAN_SYNCHRONOUS_CLOCKS)
  return [expr {!($from in $together && $to in $together)}]
}

# Registers that a flop output reaches through at most two gates
proc registers_after {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_flop [$load getMaster]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $load
          }
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Synchronizer stages, found from the netlist: a first stage takes its data
# straight from a register on an unrelated clock, and a second stage takes
# the first stage's output through at most two gates (the synchronizer's
# reset). Reset synchronizers have asynchronous resets and no scan
# equivalent, so they drop out with the other such flops.
proc synchronizer_stages {flops} {
  set stages [dict create]
  foreach inst $flops {
    set source [data_source [$inst findITerm D]]
    if {$source eq "NULL"} {
      continue
    }
    set own [clock_root [$inst findITerm CLK]]
    set other [clock_root [$source findITerm CLK]]
    if {[crosses $other $own]} {
      dict set stages [$inst getName] "synchronizer first stage ($other to $own)"
      foreach second [registers_after $inst] {
        if {![dict exists $stages [$second getName]]} {
          dict set stages [$second getName] "synchronizer second stage"
        }
      }
    }
  }
  return $stages
}
