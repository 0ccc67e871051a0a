# Queries that the ECO scripts share

proc is_register {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc is_scan_flop {master} {
  return [string match "SDFH*" [$master getName]]
}

# A register is known by its name without the cell kind that synthesis
# appends ($_SDFFE_PP0P_ and the like), which changes with its reset or enable
proc register_key {name} {
  return [regsub {\$_[A-Za-z0-9_]*$} [string map {\\ {}} $name] {}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Source of a scan net, back through buffers and inverters: the register or
# input port that drives it, and the parity of the inverters passed
proc walk_back {net} {
  set parity 0
  while {$net ne "NULL"} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return [list $port $parity]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_register [$inst getMaster]]} {
      return [list [$inst getName] $parity]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set parity [expr {1 - $parity}]
    } elseif {![regexp {^(BUF|HB|CKBUF)} $master]} {
      utl::error FLW 975 "Scan net [$net getName] passes through [$inst getName] ($master)."
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 976 "A scan net has no source."
}
