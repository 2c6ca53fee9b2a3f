# Clock pin slew plan for the ECO stage, which applies it (flow/eco.tcl)
# The specification's limit is 60 ps at TT on the routed block. The tree stage sizes its leaves on
# placement estimates at SS (flow/cts.tcl), and these fall short of the routed wires: run closure-3's
# routed block had six clock pins over the limit at TT on its OpenRCX extraction, 77 ps on a register
# that the tree hung on a level-5 net beside five leaf buffers (estimated 60 ps at SS, the one leaf
# left over) and 66 ps on five registers of a 16-register leaf (estimated under 45 ps at SS).
# This session measures every clock pin of a register, clock gate or macro at TT on the routed
# block's extraction and writes one change for each pin over the target, and for each register
# that the tree hung on a net above the leaves (in closure-3 the two such registers were the
# worst slew and the earliest clock at SS, 29 ps before the next, so 97.2 ps of skew at SS
# against 68.4 ps without it):
# - a register moves to the nearest other leaf net of the same clock root whose driver lies within
#   20 um of it and at most half as far as its own net's driver (any distance within 20 um for a
#   register above the leaves), whose own pins read at most 40 ps,
#   and which takes no more than 8 such moves; a leaf sits at the depth of its neighbours'
#   registers, so the move keeps the register's clock close to theirs;
# - otherwise the driver of its net steps up the ladder of clock buffers until the net meets the
#   target on its extracted wires (in closure-3 a BUFx24 in place of the BUFx16f only took the
#   16-register leaf from 66.6 to 65.4 ps, since its wire, 15 um to the far registers, sets it).
# A pin that neither change serves is listed and left for sign-off to judge. The target leaves
# 10 ps for the routes that the ECO changes (closure-3: 1 to 3 ps from routed.odb to the ECO's block).

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
if {![info exists ::env(CORNER)] || $::env(CORNER) ne "TT"} {
  error "clock_slew: the limit holds at TT; run with CORNER=TT"
}
read_db $pnr_dir/routed.odb
source flow/read_tech.tcl
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/flow.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc
read_spef $pnr_dir/rcx/final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set limit 60.0
set target 50.0
set reach [expr {20 * $dbu}]
set ladder {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc clock_buffer {inst} {
  return [regexp {^(BUF|CKINV)} [[$inst getMaster] getName]]
}
# the net's driving instance, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
# the net at the top of the chain of clock buffers above a net
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![clock_buffer $driver]} {
      return [$net getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
  error "clock_slew: no root above [$net getName] within 64 buffers"
}
# a net that drives a clock buffer or a clock gate's clock input is no leaf
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_slew {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "clock_slew: $name is not in the timing graph"
  }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    error "clock_slew: no slew at $name"
  }
  return $slew
}

# clock pins and the leaf nets that reach them
set sinks {}
set leaves {}
foreach inst [$block getInsts] {
  if {[clock_buffer $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK clk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend sinks $iterm
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver ne "NULL" && [clock_buffer $driver] && [leaf_net $net]} {
      dict set leaves [$net getName] $net
    }
  }
}
puts "clock_slew: [llength $sinks] clock pins, [dict size $leaves] leaf nets"

set slews {}
set leaf_worst {}
set worst 0.0
foreach iterm $sinks {
  set slew [pin_slew $iterm]
  dict set slews $iterm $slew
  set worst [expr {max($worst, $slew)}]
  set net_name [[$iterm getNet] getName]
  if {[dict exists $leaves $net_name]} {
    if {![dict exists $leaf_worst $net_name] || [dict get $leaf_worst $net_name] < $slew} {
      dict set leaf_worst $net_name $slew
    }
  }
}

set host_limit 40.0
set host_moves 8
set moves {}
set taken {}
set resize_nets {}
set unserved {}
set over 0
set high 0
foreach iterm $sinks {
  set slew [dict get $slews $iterm]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set register [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
  set hung_high [expr {$register && ![dict exists $leaves [$net getName]]}]
  if {$slew <= $target && !$hung_high} {
    continue
  }
  if {$slew > $target} {
    incr over
  }
  incr high $hung_high
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  if {$register} {
    set root [clock_root $net]
    lassign [center $inst] x y
    lassign [center [net_driver $net]] dx dy
    set own_distance [expr {abs($dx - $x) + abs($dy - $y)}]
    set best ""
    set best_distance [expr {$hung_high ? $reach : min($reach, $own_distance / 2)}]
    dict for {leaf_name leaf} $leaves {
      if {$leaf_name eq [$net getName] || [dict get $leaf_worst $leaf_name] > $host_limit} {
        continue
      }
      if {[dict exists $taken $leaf_name] && [dict get $taken $leaf_name] >= $host_moves} {
        continue
      }
      lassign [center [net_driver $leaf]] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance <= $best_distance && [clock_root $leaf] eq $root} {
        set best $leaf_name
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      puts [format "clock_slew: %s %.1f ps on %s (driver %.1f um away): moves to %s (driver %.1f um away)" \
        $name $slew [$net getName] [expr {double($own_distance) / $dbu}] $best \
        [expr {double($best_distance) / $dbu}]]
      lappend moves [list [$inst getName] [[$iterm getMTerm] getName] $best]
      dict incr taken $best
      continue
    }
  }
  if {$slew <= $target} {
    puts "clock_slew: $name hangs on [$net getName] above the leaves, with no leaf within reach"
    continue
  }
  dict set resize_nets [$net getName] $net
}

# Drivers up the ladder, measured again on the same extracted wires after each step
set resizes {}
dict for {net_name net} $resize_nets {
  set driver [net_driver $net]
  set master [[$driver getMaster] getName]
  set step [lsearch -exact $ladder $master]
  set slew 0.0
  while {1} {
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $sinks $iterm] >= 0} {
        set slew [expr {max($slew, [pin_slew $iterm])}]
      }
    }
    if {$slew <= $target || $step < 0 || $step == [llength $ladder] - 1} {
      break
    }
    incr step
    replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */[lindex $ladder $step]] 0]
  }
  set now [[$driver getMaster] getName]
  if {$now ne $master} {
    lappend resizes [list [$driver getName] $now]
  }
  puts [format "clock_slew: %s: driver %s %s -> %s, %.1f ps" $net_name [$driver getName] $master $now $slew]
  if {$slew > $limit} {
    lappend unserved $net_name
  }
}

set out [open $pnr_dir/clock_slew_plan.tcl w]
puts $out "# Written by flow/clock_slew.tcl from routed.odb and its OpenRCX extraction at TT; applied by flow/eco.tcl."
foreach move $moves {
  puts $out [list eco_clock_move {*}$move]
}
foreach resize $resizes {
  puts $out [list eco_clock_resize {*}$resize]
}
close $out
puts [format "clock_slew: worst %.1f ps at TT, %d pins over %.0f ps, %d registers above the leaves; %d moves, %d drivers resized" \
  $worst $over $target $high [llength $moves] [llength $resizes]]
if {[llength $unserved]} {
  puts "clock_slew: still over the $limit ps limit after the ladder: [join $unserved {, }]"
}
