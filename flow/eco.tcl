# ECO on the routed block against its extracted parasitics: SRAM clock pins, then setup and hold repair
# at SS and FF, incremental routing of the touched nets, fill and the final views.

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
read_db $pnr_dir/final.odb
source flow/read_tech.tcl
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/flow.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]
set report_dir $pnr_dir/reports
file mkdir $report_dir

# Extracted parasitics of the routed block, at both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $pnr_dir/rcx/final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Snapshot of the placement
# Every net of a cell that moves, changes or is new loses its wires below.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# SRAM clock pins
# A pin that sits on a net which reaches no flop (the clock gates' part of
# the clk tree) is moved to the nearest leaf of clk's register tree, whose
# nets the tree builder names *_clk_regs.
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}
set moved_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    set reaches_flop 0
    foreach other [$net getITerms] {
      if {[string match SDFH* [[[$other getInst] getMaster] getName]]} {
        set reaches_flop 1
      }
    }
    if {$reaches_flop} {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf [leaf_nets] {
      if {![string match *_clk_regs [$leaf getName]]} {
        continue
      }
      foreach driver [$leaf getITerms] {
        if {[[$driver getMTerm] getIoType] ne "OUTPUT"} {
          continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "no register leaf for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lappend moved_clock_nets $net $best
    $iterm disconnect
    $iterm connect $best
    puts [format "%s/%s moved from %s to %s, driver %.1f um away" [$inst getName] \
      [[$iterm getMTerm] getName] [$net getName] [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# Repair against the extracted parasitics
# The changed nets are estimated from their global routes until they are routed again.
set setup_margin 5
set hold_margin 5
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization 80
repair_timing -hold -hold_margin $hold_margin -max_utilization 80 -max_buffer_percent 10
detailed_placement
check_placement -verbose

# Wires of the touched nets
set touched {}
foreach net $moved_clock_nets {
  dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "nets to route again: [dict size $touched]"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/eco_antenna.rpt

# Fill and the final views
filler_placement $::tech_cells(filler)
check_placement -verbose
global_connect
source flow/write_views.tcl
write_views $pnr_dir/eco
