# Netlist of a layout for simulation, with the length and polarity of each scan chain, run in OpenROAD

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Chain behind one scan output, walked back through flops, buffers and inverters to its scan input
proc trace_chain {block chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_out\[$chain\] is missing or unconnected"
  }
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set last ""
  while {1} {
    set port [input_port $net]
    if {$port ne ""} {
      if {$port ne "scan_in\[$chain\]"} {
        error "chain $chain starts at port $port"
      }
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "chain $chain: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "SDFH*" $master]} {
      if {$flops == 0} {
        set last [$inst getName]
      }
      incr flops
      incr inversions
      set pin SI
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set pin A
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set pin A
    } else {
      error "chain $chain passes through [$inst getName] ($master)"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "chain $chain: $pin of [$inst getName] is unconnected"
    }
    if {$flops > 100000} {
      error "chain $chain does not end"
    }
  }
  return [list $flops [expr {$inversions % 2}] $last]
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
  read_def $::env(SCAN_DEF)
  set block [ord::get_db_block]

  # A case in tests/cases may change the layout before the netlist is written
  if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
    source $::env(SCAN_EDIT)
  }

  # Chain lengths and polarities, as plusargs of the shift testbench
  set channel [open $::env(SCAN_CHAINS) w]
  for {set chain 0} {$chain < 8} {incr chain} {
    lassign [trace_chain $block $chain] flops invert last
    puts $channel "+scan_length_$chain=$flops +scan_invert_$chain=$invert"
    puts "INFO  chain $chain: $flops flops, [expr {$invert ? "inverting" : "not inverting"}], ends at $last"
  }
  close $channel

  # Netlist without the cells that have no signal pins (taps, fill, decap)
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
} message]} {
  puts "FAIL  the netlist could not be written: $message"
  exit 1
}
exit 0
