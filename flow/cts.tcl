# Clock tree: register trees per clock, SRAM clock pins on their own leaf buffers, branches balanced at SS and FF, repair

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
# disconnected here and get buffers of their own at a leaf's depth below.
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
# Clusters of at most 16 sinks within 30 um keep every leaf net short enough
# for the clock pin slew limit at TT after routing. Dummy loads are left out:
# with two corners loaded the builder picks a dummy inverter from the second
# corner's library and stops (CTS-0118).
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set root_buffer BUFx24_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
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
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the
# net above its nearest leaf. The SRAM then sits at the depth of that leaf's
# registers, and no leaf wire is stretched to the macro edge, which broke
# the clock pin slew limit at TT.
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_count 0

# Core M5 straps of both rails
# A macro's halo cuts the core straps beside it, so the rows there end in
# rail stubs several um long. Each SRAM clock buffer sits on the first
# strap pair past its macro's pin edge: in run route-2, two BUFx12f at the
# end of such a stub read 14.1 mV of VSS drop against 6.5 mV in the rows
# around them.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach net_name {VDD VSS} {
  set core_straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set over_macro 0
      foreach macro_box $macro_boxes {
        if {$x > [$macro_box xMin] && $x < [$macro_box xMax] &&
            [$box yMin] < [$macro_box yMax] && [$box yMax] > [$macro_box yMin]} {
          set over_macro 1
        }
      }
      if {!$over_macro} {
        lappend core_straps($net_name) [list $x [$box yMin] [$box yMax]]
      }
    }
  }
}
proc strap_beside {net_name pin_y edge side} {
  set best ""
  foreach strap $::core_straps($net_name) {
    lassign $strap x bottom top
    if {$pin_y < $bottom || $pin_y > $top || ($x - $edge) * $side <= 0} {
      continue
    }
    if {$best eq "" || abs($x - $edge) < abs($best - $edge)} {
      set best $x
    }
  }
  return $best
}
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
  set feed $best
  foreach pin [$best getITerms] {
    if {[[$pin getMTerm] getIoType] eq "OUTPUT" && [regexp {^BUFx} [[[$pin getInst] getMaster] getName]]} {
      set feed [[[$pin getInst] findITerm A] getNet]
    }
  }
  set macro_box [$inst getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set edge [$macro_box xMin]
    set side -1
    set buffer_x [expr {$edge - [$sram_buffer getWidth]}]
  } else {
    set edge [$macro_box xMax]
    set side 1
    set buffer_x $edge
  }
  set power_x [strap_beside VDD $pin_y $edge $side]
  set ground_x [strap_beside VSS $pin_y $edge $side]
  if {$power_x ne "" && $ground_x ne "" && abs($ground_x - $edge) < 12 * [$block getDbUnitsPerMicron]} {
    set buffer_x [expr {($power_x + $ground_x) / 2 - [$sram_buffer getWidth] / 2}]
  }
  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$sram_count"]
  set net [odb::dbNet_create $block "clknet_sram_$sram_count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  incr sram_count
  puts [format "%s/%s on %s through %s at x %.2f um, leaf driver %.1f um away" [$inst getName] \
    [[$iterm getMTerm] getName] [$feed getName] [$buffer getName] \
    [expr {$buffer_x / double([$block getDbUnitsPerMicron])}] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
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

# Clock network below the clock ports
# Each net of the tree gets its driver, its loads, the nets below its
# buffers and clock gates, and its register and SRAM clock pins.
proc clock_network {clocks} {
  set network [dict create]
  set pending {}
  set block [ord::get_db_block]
  foreach clock $clocks {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      lappend pending [get_nets [[$bterm getNet] getName]]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name [get_full_name $net]
    if {[dict exists $network $name]} {
      continue
    }
    set driver ""
    set loads {}
    set children {}
    set sinks {}
    foreach pin [get_pins -of_objects $net] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin direction] eq "output"} {
        set driver $cell
        continue
      }
      lappend loads $pin
      set master [get_property $cell ref_name]
      set port [get_property $pin lib_pin_name]
      if {[regexp {^(BUF|CKINV)} $master] || ([string match ICG* $master] && $port eq "CLK")} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set child [get_nets -of_objects $output]
        if {$child ne ""} {
          lappend children [get_full_name $child]
          lappend pending $child
        }
      } elseif {$port in {CLK clk rclk wclk}} {
        lappend sinks $pin
      }
    }
    dict set network $name [dict create net $net driver $driver loads $loads children $children sinks $sinks]
  }
  return $network
}

proc is_clock_gate {cell} {
  return [expr {$cell ne "" && [string match ICG* [get_property $cell ref_name]]}]
}

# Leaf drivers sized for the clock pin slew
# The specification's limit is 60 ps at TT on the routed block. Placement
# estimates fall short of the routed wires, so leaves are held to 45 ps at SS
# here, the slowest corner. A leaf buffer steps up the ladder until its leaf
# meets that.
set leaf_slew_target 45
set ladder {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  set short 0
  dict for {name entry} [clock_network [all_clocks]] {
    set driver [dict get $entry driver]
    if {$driver eq "" || [llength [dict get $entry sinks]] == 0} {
      continue
    }
    set slew 0
    foreach pin [dict get $entry sinks] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew <= $leaf_slew_target} {
      continue
    }
    set master [get_property $driver ref_name]
    set step [lsearch -exact $ladder $master]
    if {$step < 0 || $step == [llength $ladder] - 1} {
      incr short
      puts [format "leaf %s: %.1f ps at SS, driven by %s" $name $slew $master]
      continue
    }
    set next [lindex $ladder [expr {$step + 1}]]
    replace_cell $driver [lindex [get_lib_cells */$next] 0]
    incr resized
  }
  puts "leaf slew round $round: $resized drivers resized, $short leaves left over $leaf_slew_target ps"
  estimate_parasitics -placement
  if {$resized == 0} {
    break
  }
}

# Branch balance at SS and FF
# The tree builder balances the branches behind clock gates against the
# free ones only coarsely, and at the first corner alone. With both corners
# loaded, a sink's latest arrival is its SS arrival and its earliest its FF
# arrival (the tree has no generated clocks, whose latencies would mix).
# Each leaf net is compared with the latest leaf at both corners, and a
# branch whose every leaf is early by at least most of a stage at both
# corners gets one more stage: a copy of its own driver after a buffer,
# or a buffer ahead of a clock gate, so that the gate's clock pin moves with
# its registers. The target stays that of the first round, so a stage that
# lands late cannot pull the others after it.
proc leaf_arrivals {network} {
  set arrivals [dict create]
  dict for {name entry} $network {
    set sinks [dict get $entry sinks]
    if {[llength $sinks] == 0} {
      continue
    }
    set late 0.0
    set early 0.0
    foreach pin $sinks {
      set late [expr {$late + [get_property $pin arrival_max_rise]}]
      set early [expr {$early + [get_property $pin arrival_min_rise]}]
    }
    dict set arrivals $name [list [expr {$late / [llength $sinks]}] [expr {$early / [llength $sinks]}]]
  }
  return $arrivals
}

# Smallest lead of any leaf at or below a net, at SS and FF
proc branch_lead {network arrivals targets name} {
  lassign $targets target_late target_early
  set lead_late 1e9
  set lead_early 1e9
  if {[dict exists $arrivals $name]} {
    lassign [dict get $arrivals $name] late early
    set lead_late [expr {$target_late - $late}]
    set lead_early [expr {$target_early - $early}]
  }
  foreach child [dict get $network $name children] {
    lassign [branch_lead $network $arrivals $targets $child] child_late child_early
    set lead_late [expr {min($lead_late, $child_late)}]
    set lead_early [expr {min($lead_early, $child_early)}]
  }
  return [list $lead_late $lead_early]
}

proc cell_delay {cell} {
  set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  return [list [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}] \
    [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]]
}

proc cell_location {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set gate_buffer BUFx6f_ASAP7_75t_L
set balance_share 0.8
set balance_count 0
foreach clock [all_clocks] {
  set targets ""
  set gate_buffer_delay {15.0 9.0}
  for {set round 0} {$round < 4} {incr round} {
    set network [clock_network $clock]
    set arrivals [leaf_arrivals $network]
    if {$targets eq ""} {
      set target_late 0.0
      set target_early 0.0
      dict for {name pair} $arrivals {
        set target_late [expr {max($target_late, [lindex $pair 0])}]
        set target_early [expr {max($target_early, [lindex $pair 1])}]
      }
      set targets [list $target_late $target_early]
    }

    # Top-down search for early branches
    # Every branch is chosen before any stage is added, so the timing is
    # updated once a round.
    set after_driver {}
    set ahead_of_gate {}
    set pending {}
    dict for {name entry} $network {
      if {[dict get $entry driver] eq ""} {
        lappend pending $name
      }
    }
    while {[llength $pending]} {
      set name [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set entry [dict get $network $name]
      set driver [dict get $entry driver]
      lassign [branch_lead $network $arrivals $targets $name] lead_late lead_early
      if {$driver ne "" && ![is_clock_gate $driver]} {
        lassign [cell_delay $driver] delay_late delay_early
        if {$lead_late > $balance_share * $delay_late && $lead_early > $balance_share * $delay_early} {
          lappend after_driver [list [dict get $entry net] $driver]
          continue
        }
      }
      foreach child [dict get $entry children] {
        set child_driver [dict get $network $child driver]
        if {[is_clock_gate $child_driver]} {
          lassign [branch_lead $network $arrivals $targets $child] gate_late gate_early
          if {$gate_late > $balance_share * [lindex $gate_buffer_delay 0] \
            && $gate_early > $balance_share * [lindex $gate_buffer_delay 1]} {
            lappend ahead_of_gate $child_driver
            continue
          }
        }
        lappend pending $child
      }
    }

    # Stages
    foreach pair $after_driver {
      lassign $pair net driver
      set master [get_property $driver ref_name]
      insert_buffer -net $net -buffer_cell [lindex [get_lib_cells */$master] 0] \
        -location [cell_location $driver] -buffer_name clkbal -net_name clkbal
    }
    foreach gate $ahead_of_gate {
      set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
      insert_buffer -load_pins $clock_pin -buffer_cell [lindex [get_lib_cells */$gate_buffer] 0] \
        -location [cell_location $gate] -buffer_name clkbal -net_name clkbal
    }
    set inserted [expr {[llength $after_driver] + [llength $ahead_of_gate]}]
    estimate_parasitics -placement
    if {[llength $ahead_of_gate]} {
      set clock_pin [get_pins -of_objects [lindex $ahead_of_gate 0] -filter "lib_pin_name == CLK"]
      set added [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] \
        -filter "direction == output"]]
      set gate_buffer_delay [cell_delay $added]
    }
    puts [format "balance %s round %d: target %.1f ps at SS, %.1f ps at FF, %d stages added" \
      [get_name $clock] $round {*}$targets $inserted]
    incr balance_count $inserted
    if {$inserted == 0} {
      break
    }
  }
}
puts "balance stages added: $balance_count"

# Legalize the added stages
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Electrical repair
# Global routing made long data nets longer than placement had estimated,
# and 79 pins of run route-1 ended over the 320 ps slew limit at SS. Slew
# and capacitance are therefore repaired with a fifth of the limit in hand.
# The long-net rule again, on the tree stage's cells (flow/long_nets.tcl).
source flow/long_nets.tcl
repair_design -slew_margin 20 -cap_margin 20
repair_long_nets cts 4

# Setup repair
# Derived with the placement margin (flow/place.tcl).
set setup_margin 50
repair_timing -setup -setup_margin $setup_margin -max_utilization 72
repair_long_nets cts_setup 4

# Hold repair at SS and FF
# flow.sdc leaves scan_en and test_mode free, so the shift paths and the
# gated registers are timed as in both sign-off modes.
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -max_utilization 72 -max_buffer_percent 30
detailed_placement
optimize_mirroring

# Hold again after legalization
# Legalization and mirroring move the new hold buffers off the midpoints
# where repair put them, which alone took FF hold from +10 to -11 ps on the
# first build of this stage. A second round mends what they broke and moves
# few cells.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization 72 -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $pnr_dir/cts.odb
