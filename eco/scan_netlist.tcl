# The new netlist with the registers, cells and scan chains that the layout gives them

source [file join [file dirname [info script]] eco_common.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]

# Layout table
set layout [dict create]
set chains [dict create]
set outs [dict create]
set channel [open $::env(ECO_SCAN_TABLE)]
foreach line [split [read $channel] "\n"] {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    register {
      dict set layout [lindex $fields 1] [lrange $fields 2 3]
    }
    chain {
      dict lappend chains [lindex $fields 1] [lrange $fields 2 3]
    }
    out {
      dict set outs [lindex $fields 1] [lindex $fields 2]
    }
  }
}
close $channel

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 977 "The new netlist has no port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Drivers left without loads once a scan output is taken off its constant
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Registers that the layout has take its name and cell. A cell of another
# pin set (a scan flop for a plain one) is built anew on the same nets.
set scan_en [port_net scan_en]
set kept 0
set renamed {}
set swapped 0
set rebuilt 0
set added {}
foreach inst [$block getInsts] {
  if {![is_register [$inst getMaster]]} {
    continue
  }
  set key [register_key [$inst getName]]
  if {![dict exists $layout $key]} {
    lappend added [$inst getName]
    continue
  }
  lassign [dict get $layout $key] name master_name
  set master [$db findMaster $master_name]
  if {[$inst getName] ne $name} {
    lappend renamed [list $name [$inst getName]]
    $inst rename $name
  }
  incr kept
  if {[$inst getMaster] eq $master} {
    continue
  }
  set old_pins [lsort [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}]]
  set new_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  if {$old_pins eq $new_pins} {
    $inst swapMaster $master
    incr swapped
    continue
  }
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      set pin [[$iterm getMTerm] getName]
      if {[$master findMTerm $pin] eq "NULL"} {
        utl::error FLW 978 "$name: $master_name has no pin $pin."
      }
      dict set nets $pin [$iterm getNet]
    }
  }
  $inst rename "$name.netlist"
  set copy [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$copy findITerm $pin] connect $net
  }
  if {[$copy findITerm SE] ne "NULL"} {
    [$copy findITerm SE] connect $scan_en
  }
  odb::dbInst_destroy $inst
  incr rebuilt
}

# Chains as in the layout. A register that the new netlist lacks drops out,
# and the parity of its link passes on to the next one.
set inverters 0
proc scan_source {net parity} {
  if {!$parity} {
    return $net
  }
  set block [ord::get_db_block]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_SCAN_INVERTER)] "eco_scan_inverter_$::inverters"]
  set out [odb::dbNet_create $block "eco_scan_inverter_$::inverters"]
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $out
  incr ::inverters
  return $out
}

set links 0
set dropped 0
dict for {chain members} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  set parity 0
  foreach member $members {
    lassign $member name link_parity
    set parity [expr {$parity ^ $link_parity}]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr dropped
      continue
    }
    [$inst findITerm SI] connect [scan_source $previous $parity]
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$name.scan_out"]
      [$inst findITerm QN] connect $previous
    }
    set parity 0
    incr links
  }
  set parity [expr {$parity ^ [dict get $outs $chain]}]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_unloaded $old
  }
  $bterm connect [scan_source $previous $parity]
}

# Clock of each new register as the netlist gives it: a clock port or a clock
# gate, and the parity of the inverters between
proc clock_source {iterm} {
  set net [$iterm getNet]
  set parity 0
  while {$net ne "NULL"} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return [list port $port $parity]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      return [list gate [$inst getName] $parity]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set parity [expr {1 - $parity}]
    } elseif {![regexp {^(BUF|HB|CKBUF)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 981 "The clock of [[$iterm getInst] getName] comes from neither a port nor a clock gate."
}

# Registers that keep their layout name, with their name in the new netlist
set channel [open $::env(ECO_REGISTER_NAMES) w]
foreach pair $renamed {
  puts $channel [join [lmap name $pair {string map {\\ {}} $name}] "\t"]
}
close $channel

set channel [open $::env(ECO_NEW_REGISTERS) w]
foreach name $added {
  set inst [$block findInst $name]
  puts $channel [join [list $name {*}[clock_source [$inst findITerm CLK]]] "\t"]
}
close $channel

utl::info FLW 979 "$kept registers as in the layout ($swapped resized, $rebuilt made scan flops, [llength $renamed] named as there), [llength $added] new; $links links in [dict size $chains] chains, $dropped registers gone, $inverters inverters added."
foreach name [lsort -dictionary $added] {
  utl::info FLW 980 "  new register $name"
}

write_verilog $::env(ECO_SCAN_NETLIST)
