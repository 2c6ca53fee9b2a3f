# Long-net rule: no cell drives a net longer than its limit
# flow/long_net_rule.py writes each cell's limit from its output resistance, the layer RC and the
# coupling that the estimate lacks, so that no net adds more than the rule's error to a path's slack.
# A driver over its limit steps up to the smallest cell of its function and threshold voltage whose
# limit covers the net; where none does, a buffer of the same threshold voltage that covers it goes in
# at the driver and takes the net. A net longer than the limit of any driver ($::long_net_split_length,
# the strongest buffer's) is split: each group of its far loads gets a buffer half way to it, sized
# for its own net. repair_design's own wire-length split is not used: on long-nets-1's second attempt
# it had put in 3,095 repeaters by the end of global route (release-1.2: 249).
# The length is the half-perimeter of the net's pins, which is what placement knows of every net;
# it is the shortest wire that the net can have.
# Skipped: clock nets (the tree builder and the clock stages own them; found from the clock ports), nets driven by ports or macros
# (whose models have no output resistance), tie cells and dont_touch instances.

source $::tech_dir/long_net_limits.tcl

proc long_net_flavour {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return ""
  }
  return $flavour
}

proc long_net_length {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

# Cells that can stand in for a master, weakest limit first: the cells of the limit table with the
# same function (the name without its drive label), threshold voltage and pins
proc long_net_function {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  regsub {x\d*(p\d+)?[A-Za-z]*$} $base {} function
  return $function
}

proc long_net_pins {master} {
  set names {}
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    lappend names [$mterm getName]
  }
  return [lsort $names]
}

proc long_net_ladder {master} {
  if {[info exists ::long_net_ladders($master)]} {
    return $::long_net_ladders($master)
  }
  set function [long_net_function $master]
  set flavour [long_net_flavour $master]
  set pins [long_net_pins $master]
  set ladder {}
  foreach name [array names ::long_net_limit] {
    if {[long_net_function $name] eq $function && [long_net_flavour $name] eq $flavour
        && [[ord::get_db] findMaster $name] ne "NULL" && [long_net_pins $name] eq $pins} {
      lappend ladder [list $name $::long_net_limit($name)]
    }
  }
  set ::long_net_ladders($master) [lsort -real -index 1 $ladder]
  return $::long_net_ladders($master)
}

# Nets of the clock trees: from each clock's source port through buffers, inverters and clock
# gates (clock pin to gated clock)
proc long_net_clock_nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
      }
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]
          || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Nets over their driver's limit, as {net driver master length}
proc long_nets_over {} {
  set block [ord::get_db_block]
  set found {}
  set clock_nets [long_net_clock_nets]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0
        || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![info exists ::long_net_limit($master)] || [$inst isDoNotTouch]} {
      continue
    }
    set length [long_net_length $net]
    if {$length > $::long_net_limit($master)} {
      lappend found [list [$net getName] [$inst getName] $master $length]
    }
  }
  return $found
}

# The smallest buffer of a threshold voltage whose limit covers a length, or the strongest
proc long_net_buffer {flavour length} {
  set buffer ""
  foreach step [long_net_ladder BUFx2_ASAP7_75t_$flavour] {
    lassign $step name limit
    set buffer $name
    if {$limit >= $length} {
      break
    }
  }
  return $buffer
}

# Loads of a net farther than half the split length from its driver, in groups by tiles of half the
# split length, each with its buffer's place half way between the driver and the group's centre and
# the length of the buffer's net, as a list of {pins x y length} in um. A net with no such load gives
# its farther half as one group.
proc long_net_far_groups {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tile [expr {$::long_net_split_length / 2.0}]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[$iterm isOutputSignal]} {
      set driver $point
    } else {
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {*}$point]
    }
  }
  lassign $driver dx dy
  set groups [dict create]
  set ranked {}
  foreach load $loads {
    lassign $load pin x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend ranked [list $pin $x $y $distance]
    if {$distance > $tile} {
      dict lappend groups "[expr {int(floor(($x - $dx) / $tile))}] [expr {int(floor(($y - $dy) / $tile))}]" \
        [list $pin $x $y]
    }
  }
  if {[dict size $groups] == 0} {
    set ranked [lsort -real -decreasing -index 3 $ranked]
    foreach load [lrange $ranked 0 [expr {max(0, [llength $ranked] / 2 - 1)}]] {
      dict lappend groups far [lrange $load 0 2]
    }
  }
  set found {}
  dict for {key members} $groups {
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach member $members {
      lassign $member pin x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins $pin
    }
    set bx [expr {($sx / [llength $members] + $dx) / 2}]
    set by [expr {($sy / [llength $members] + $dy) / 2}]
    # The buffer's own net: the half-perimeter of its place and its loads
    set xs [list $bx]
    set ys [list $by]
    foreach member $members {
      lappend xs [lindex $member 1]
      lappend ys [lindex $member 2]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set reach [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    lappend found [list $pins $bx $by $reach]
  }
  return $found
}

# Applies the rule in up to $passes passes, legalizing and estimating the parasitics again
# ($parasitics) between passes, since a split leaves its driver a shorter net that the next pass
# sizes, legalization moves split buffers, and insert_buffer stops on parasitics that a resize or move
# has made stale. Returns what long_net_pass returns, summed.
proc repair_long_nets {stage {passes 1} {parasitics placement}} {
  set totals {0 0 0 0}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    if {$pass > 1} {
      # Legal places first: a split buffer half way to its loads may stand on a macro, and
      # legalization can move it several um, which the next pass then judges.
      detailed_placement
      estimate_parasitics -$parasitics
    }
    set counts [long_net_pass ${stage}_$pass]
    set totals [lmap total $totals count $counts {expr {$total + $count}}]
    if {[lindex $counts 0] == 0} {
      break
    }
  }
  return $totals
}

# One pass of the rule over every net. Returns {over resized buffered split}: nets over their
# driver's limit, drivers stepped up, buffers put in, and of those the buffers that took a net's far
# loads.
proc long_net_pass {stage} {
  set over 0
  set resized 0
  set buffered 0
  set left 0
  set split 0
  set resizes {}
  set buffers {}
  set splits {}
  foreach entry [long_nets_over] {
    lassign $entry net_name inst_name master length
    incr over
    set choice ""
    foreach step [long_net_ladder $master] {
      lassign $step name limit
      if {$limit >= $length} {
        set choice $name
        break
      }
    }
    if {$choice ne ""} {
      lappend resizes [list $inst_name $choice]
      continue
    }
    set flavour [long_net_flavour $master]
    if {$flavour eq ""} {
      set flavour L
    }
    if {$length > $::long_net_split_length} {
      # No cell covers the net: its far loads, in groups by tiles of half the split length, each get a
      # buffer half way to them. The next pass judges every part again.
      foreach group [long_net_far_groups $net_name] {
        lassign $group loads x y reach
        lappend splits [list $net_name [long_net_buffer $flavour $reach] $loads $x $y]
      }
      continue
    }
    # A buffer at the driver takes the net
    lappend buffers [list $net_name [long_net_buffer $flavour $length]]
  }

  # Buffers go in first: insert_buffer stops (EST-0104) on a net whose driver was resized after the
  # estimate. insert_buffer puts the buffer at the driver (with -location it stops the same way), and
  # legalization settles it.
  foreach entry $buffers {
    lassign $entry net_name buffer
    insert_buffer -net [get_nets $net_name] -buffer_cell [lindex [get_lib_cells */$buffer] 0] \
      -buffer_name long_net_${stage}_$buffered -net_name long_net_${stage}_$buffered
    incr buffered
  }
  set moves {}
  foreach entry $splits {
    lassign $entry net_name buffer loads x y
    # The timer's pins of the far loads, found by name among the net's pins (the database escapes
    # brackets in names, the timer does not)
    set wanted [dict create]
    foreach load $loads {
      dict set wanted [string map {\\ {}} $load] 1
    }
    set pins {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      if {[dict exists $wanted [string map {\\ {}} [get_full_name $pin]]]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] != [llength $loads]} {
      error "long nets: found [llength $pins] of the [llength $loads] far loads of $net_name"
    }
    set arguments [list -buffer_cell [lindex [get_lib_cells */$buffer] 0] -load_pins $pins \
      -buffer_name long_net_${stage}_$buffered -net_name long_net_${stage}_$buffered]
    if {[llength $pins] > 1} {
      lappend arguments -net [get_nets $net_name]
    }
    set new [insert_buffer {*}$arguments]
    if {$new eq ""} {
      error "long nets: no buffer went into $net_name"
    }
    lappend moves [list [get_full_name $new] $x $y]
    incr buffered
    incr split
  }
  foreach entry $resizes {
    lassign $entry inst_name master
    replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$master] 0]
    incr resized
  }
  # Split buffers move to their loads last, since insert_buffer stops on parasitics that a move has
  # made stale.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $moves {
    lassign $entry name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "long nets: split buffer $name is not in the block"
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  puts [format "long nets (%s): %d over their driver's limit, %d drivers stepped up, %d buffered, %d of them split (over %.1f um)" \
    $stage $over $resized $buffered $split $::long_net_split_length]
  return [list $over $resized $buffered $split]
}
