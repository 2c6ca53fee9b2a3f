# ECO on the routed block against its extracted parasitics: slew, setup and hold repair at SS and FF,
# and incremental routing of the touched nets. Fill follows in flow/fill.tcl.

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
# How the touched nets are routed: incremental (the default) or full (see the routing below)
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "incremental"}]
if {$route_mode ni {incremental full}} {
  error "eco: ECO_ROUTE is $route_mode, not incremental or full"
}
read_db $pnr_dir/routed.odb
source flow/net_names.tcl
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
# Every net of a cell that moves, changes its footprint or is new loses its wires below.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# A cell's footprint: its master without the threshold voltage suffix. The kit's R, L and SL cells
# of one function and size differ only in their threshold implant layers (RVTN/LVTN/SLVTN and the
# P twins), which no router reads, so a swap between them keeps every pin shape and wire valid.
proc eco_footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t} footprint
  return $footprint
}

# How a cell differs from the snapshot: same, vt (only its threshold voltage), or moved (new, moved,
# turned or of another footprint)
proc eco_change {inst} {
  set name [$inst getName]
  if {![dict exists $::eco_before $name]} {
    return moved
  }
  lassign [dict get $::eco_before $name] location master orient
  set now_master [[$inst getMaster] getName]
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    return moved
  }
  if {$master eq $now_master} {
    return same
  }
  if {[eco_footprint $master] eq [eco_footprint $now_master]} {
    return vt
  }
  return moved
}
set ::eco_before $before

global_route -start_incremental

# Clock pin slew
# flow/clock_slew.tcl measured the clock pins at TT on the extraction and planned a move to a nearby
# leaf or a larger leaf driver for each pin over its target. A moved pin's old and new clock nets are
# routed again; a resized driver counts as a changed cell below.
set ::eco_clock_nets {}
proc eco_clock_move {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: clock move of $inst_name/$pin_name to $net_name: not in the block"
  }
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::eco_clock_nets [$old getName] $old
  dict set ::eco_clock_nets [$net getName] $net
  puts "eco: $inst_name/$pin_name moved from [$old getName] to $net_name"
}
proc eco_clock_resize {inst_name master} {
  set cells [get_cells -quiet $inst_name]
  if {$cells eq ""} {
    error "eco: clock driver $inst_name is not in the block"
  }
  replace_cell $cells [lindex [get_lib_cells */$master] 0]
  puts "eco: clock driver $inst_name resized to $master"
}
set clock_plan $pnr_dir/clock_slew_plan.tcl
if {![file exists $clock_plan]} {
  error "eco: $clock_plan is missing (flow/clock_slew.tcl writes it)"
}
source $clock_plan

# Repair against the extracted parasitics
# The changed nets are estimated from their global routes until they are routed again. Hold keeps
# 10 ps: should the routing fall back to a new route of every net (below), every wire changes after
# this repair, and no later stage repairs hold (flow/vt_swap.tcl stops if its swaps break it). Setup
# keeps 5 ps, since flow/vt_swap.tcl repairs setup again on the extraction of the ECO's block.
set setup_margin 5
set hold_margin 10
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -max_utilization 80
repair_timing -hold -hold_margin $hold_margin -max_utilization 80 -max_buffer_percent 10

# Legalisation
# Cells that the repair left alone or only swapped to another threshold voltage are locked, so that
# only new and resized cells move and the rest of the routing stays valid. The movable cells get one
# empty site on each side: in run release-1.0 (e2386b2) a new cell that abutted an untouched
# register left its D pin without an access point for the detailed router (DRT-1231), since the
# kit's M1 pins lie close to the cell edges.
set locked {}
set movable {}
set vt_swapped 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  switch [eco_change $inst] {
    same {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    vt {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      incr vt_swapped
    }
    moved {
      lappend movable $inst
    }
  }
}
puts "eco: [llength $movable] new or resized cells to legalize, $vt_swapped threshold voltage swaps kept in place"
foreach inst $movable {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $movable {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the touched nets
proc eco_destroy_wires {nets} {
  set count 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
proc eco_signal_nets {inst nets_var} {
  upvar 1 $nets_var nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set touched $::eco_clock_nets
foreach inst [$block getInsts] {
  if {[eco_change $inst] eq "moved"} {
    eco_signal_nets $inst touched
  }
}
puts "nets to route again: [dict size $touched]"
eco_destroy_wires $touched
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# The legalized block with its global routes, from which the fallback below routes again
write_db $pnr_dir/eco_placed.odb

# Routing of the touched nets
# The router works over the whole block and keeps the untouched nets' wires. Should it stop on a pin
# without an access point (DRT-1231), which it can do on a net that the ECO never touched, the stage
# ends here and flow/eco_reroute.tcl routes every net again from eco_placed.odb in a new session: a
# second detailed_route in this session starts from the router's state at the stop (run closure-3
# at 3901408: 19,375 violations after its first iteration, against 1,306 in the first attempt).
# ECO_ROUTE=full skips this attempt, for a block whose attempt is already known to stop.
set reroute_file $pnr_dir/eco_reroute.txt
file delete $reroute_file
set route_options [list -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
if {$route_mode eq "full"} {
  set stop_line "ECO_ROUTE=full"
} else {
  # The caught message is only the code (DRT-1231), so the router's log lines are kept to read it.
  utl::teeStringBegin
  set stopped [catch {detailed_route {*}$route_options} message]
  set route_log [utl::teeStringEnd]
  if {!$stopped} {
    set stop_line ""
  } else {
    set stop_line [lindex [regexp -inline -line {^\[ERROR DRT-1231\].*$} $route_log] 0]
    if {$stop_line eq ""} {
      error "eco: detailed_route failed: $message"
    }
  }
}
if {$stop_line ne ""} {
  set out [open $reroute_file w]
  puts $out $stop_line
  close $out
  puts "eco: the incremental route did not run to its end ($stop_line); flow/eco_reroute.tcl routes the block again"
  exit 0
}
source flow/eco_finish.tcl
report_worst_slack -max
report_worst_slack -min
write_db $pnr_dir/eco.odb
