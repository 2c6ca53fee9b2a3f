# Netlist walks shared by the scan swap, the stitch and the floorplan check

# Clock port behind a register's clock pin, through buffers, inverters and
# clock gates. Returns "" for a pin that no port drives.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Synchronizer registers, found by the wrapper instance that holds them
# (u_rst_sync, u_hrst_sync and every ims_sync instance, named *_sync).
proc is_synchronizer {inst} {
  set name [string map {\\ ""} [$inst getName]]
  return [regexp {(^|[./])u_[A-Za-z0-9_]*sync[./]} $name]
}

# Register that drives a net, through buffers and inverters, or NULL
proc driving_register {net} {
  # The depth only stops a loop of buffers: the long-net rule may put a dozen buffers on a scan input
  # that crosses the die (scan_in[7] had more than eight on e7eec5a's placement).
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# First stage of a crossing: data straight from a register of another clock
proc crosses_domain {inst} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  set source [driving_register [$data getNet]]
  if {$source eq "NULL"} {
    return 0
  }
  set own [clock_root [$inst findITerm CLK]]
  set other [clock_root [$source findITerm CLK]]
  return [expr {$other ne "" && $own ne "" && $other ne $own}]
}

# Register whose SI a net reaches, through buffers, or NULL
proc next_scan_register {net} {
  # The depth only stops a loop of buffers: the long-net rule may put a dozen buffers on a scan input
  # that crosses the die (scan_in[7] had more than eight on e7eec5a's placement).
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set buffer "NULL"
    foreach pin [$net getITerms] {
      set term [[$pin getMTerm] getName]
      if {$term eq "SI"} {
        return [$pin getInst]
      }
      if {$term eq "A" && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
        set buffer [$pin getInst]
      }
    }
    if {$buffer eq "NULL"} {
      return "NULL"
    }
    set net [[$buffer findITerm Y] getNet]
  }
  return "NULL"
}
