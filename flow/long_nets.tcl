# Long-net rule: no cell drives a net longer than its limit
# flow/long_net_rule.py writes each cell's limit from its output resistance, the layer RC and the
# coupling that the estimate lacks, so that no net adds more than the rule's error to a path's slack.
# A driver over its limit steps up to the smallest cell of its function and threshold voltage whose
# limit covers the net; where none does, a buffer of the same threshold voltage that covers it goes in
# at the driver and takes the net. Nets longer than the limit of any driver are split into such
# lengths by repair_design -max_wire_length $::long_net_split_length (the limit of the strongest
# buffer), run ahead of this.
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

# Applies the rule to every net and returns {over resized buffered left}: nets over their driver's
# limit, drivers stepped up, buffers put in, and nets still over the limit of every cell (left to the
# wire-length split).
proc repair_long_nets {stage} {
  set block [ord::get_db_block]
  set over 0
  set resized 0
  set buffered 0
  set left 0
  set resizes {}
  set buffers {}
  set nets {}
  set clock_nets [long_net_clock_nets]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0
        || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    lappend nets $net
  }
  foreach net $nets {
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
    if {$length <= $::long_net_limit($master)} {
      continue
    }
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
      lappend resizes [list [$inst getName] $choice]
      continue
    }
    # A buffer at the driver takes the net
    set flavour [long_net_flavour $master]
    if {$flavour eq ""} {
      set flavour L
    }
    set buffer ""
    foreach step [long_net_ladder BUFx2_ASAP7_75t_$flavour] {
      lassign $step name limit
      set buffer $name
      if {$limit >= $length} {
        break
      }
    }
    if {$length > $::long_net_split_length} {
      incr left
    }
    lappend buffers [list [$net getName] $buffer]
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
  foreach entry $resizes {
    lassign $entry inst_name master
    replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$master] 0]
    incr resized
  }
  puts [format "long nets (%s): %d over their driver's limit, %d drivers stepped up, %d buffered, %d over %.1f um" \
    $stage $over $resized $buffered $left $::long_net_split_length]
  return [list $over $resized $buffered $left]
}
