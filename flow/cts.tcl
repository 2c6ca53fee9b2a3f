# Clock tree: register trees per clock, SRAM clock pins hung on the leaves, repair at SS and FF

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
read_db $pnr_dir/place.odb
source flow/read_tech.tcl
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/flow.sdc"}]
read_sdc $sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would put the 13 macros on a macro tree of their own and
# clock them apart from the registers that talk to them. Their pins are
# disconnected here and joined to the nearest leaf of their own root below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# Tree
# Clock wires are estimated on M5 (read_tech sets it), where the tree is routed.
# LVT buffers keep the insertion delay and its spread between corners small.
# Clusters of 30 give each 24-register clock gate of the floor estimator one
# leaf buffer, so the gate's clock pin is not far ahead of its enable's
# launch. Dummy loads are left out: with two corners loaded the builder picks a
# dummy inverter from the second corner's library and stops (CTS-0118).
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set root_buffer BUFx24_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 -balance_levels \
  -repair_clock_nets -dont_use_dummy_load
write_db $pnr_dir/cts_tree.odb

# Leaves of each root
# Starting from the net that the port or the clock gate drives, the tree's
# buffers (and any that repair added) are followed down to the nets that
# reach flops. Nets that reach only clock gates sit high in the tree and
# are no leaves.
proc clock_leaves {root_name} {
  set block [ord::get_db_block]
  set pending [list [$block findNet $root_name]]
  set leaves {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUFx} $master]} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

# SRAM clock pins onto the register tree
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance ""
  foreach leaf [clock_leaves $root_name] {
    set location [driver_location $leaf]
    if {$location eq ""} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock leaf of $root_name for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "%s/%s on %s, driver %.1f um away" [$inst getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Legalize the tree
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

# Constraints against the built tree
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Setup and hold repair
# The clock-tree margin leaves room for routing, which took about 120 ps
# from the worst paths at global route. Hold is repaired at SS and FF.
set setup_margin 40
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization 72
repair_timing -hold -hold_margin $hold_margin -max_utilization 72 -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $pnr_dir/cts.odb
