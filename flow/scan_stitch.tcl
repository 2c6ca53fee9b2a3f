# Scan chains stitched by location, inside one clock domain each
# Sourced by place.tcl after global placement.

source flow/scan_lib.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Scan registers by clock domain
array unset domain
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "no clock port reaches [$inst getName]"
  }
  lappend domain($clock) $inst
}

# Drivers left without a load
# The tie and buffer that held a scan output low would keep driving a net
# named like the port, which write_verilog turns into a second driver.
proc remove_dead_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

# Chains per domain
# The SDC times chain 7 on hclk and chains 0 to 6 on clk.
set chain_ports(hclk) {7}
set chain_ports(clk) {0 1 2 3 4 5 6}
foreach clock [array names domain] {
  if {![info exists chain_ports($clock)]} {
    error "no scan chain is planned for the [llength $domain($clock)] registers on $clock"
  }
}

proc x_of {inst} {
  return [lindex [$inst getLocation] 0]
}
proc y_of {inst} {
  return [lindex [$inst getLocation] 1]
}
proc by_x {a b} {
  expr {[x_of $a] - [x_of $b]}
}
proc by_y {a b} {
  expr {[y_of $a] - [y_of $b]}
}

# Order inside a domain
# The domain is cut into vertical stripes of equal register count, one per
# chain. Each chain climbs the west half of its stripe and comes back down
# the east half, so both its ends lie at the south edge by the scan pins.
# Stripes and ports are matched from west to east.
proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set chains {}
foreach clock [array names domain] {
  set ports {}
  foreach index $chain_ports($clock) {
    lappend ports [list [port_x "scan_in\[$index\]"] $index]
  }
  set ports [lsort -integer -index 0 $ports]
  set sorted [lsort -command by_x $domain($clock)]
  set count [llength $sorted]
  set stripes [llength $ports]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members [lrange $sorted [expr {$stripe * $count / $stripes}] [expr {($stripe + 1) * $count / $stripes - 1}]]
    set half [expr {[llength $members] / 2}]
    set up [lsort -command by_y [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -decreasing -command by_y [lrange $members $half end]]
    lappend chains [list [lindex $ports $stripe 1] $clock [concat $up $down]]
  }
}

# Stitch
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster [lindex $::tech_cells(hold) 0]]
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index clock order

  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $scan_enable
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }

  # The RTL ties scan_out low. Its port now takes the chain's last QN
  # through a buffer placed at the last register.
  set out [$block findBTerm "scan_out\[$index\]"]
  set tied_net [$out getNet]
  $out disconnect
  remove_dead_drivers $tied_net
  set out_net [odb::dbNet_create $block "scan_out_net_$index"]
  $out connect $out_net
  set driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $out_net
  $driver setLocation {*}[[lindex $order end] getLocation]
  $driver setPlacementStatus PLACED

  puts [format "chain %d: %s, %d registers, first %s, last %s" $index $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Constant drivers left with no load by the scan outputs
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loaded 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin isOutputSignal]} {
      set loaded [expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0}]
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
  }
}
