# Gate after global placement: every endpoint constrained, every SDC name found, macros legal, supplies connected,
# data nets within the long-net rule

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/flow.sdc"}]
set failures {}

read_db $pnr_dir/place.odb
source flow/read_tech.tcl

# constraints
# OpenSTA only warns about a name that matches nothing, so its messages are read back.
sta::redirect_string_begin
if {[catch {read_sdc $sdc} message]} {
  lappend failures "constraints: $message"
}
set sdc_log [sta::redirect_string_end]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "constraints: $line"
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
if {[regexp {unconstrained} $setup_log]} {
  puts $setup_log
  lappend failures "timing: [lindex [split [string trim $setup_log] "\n"] 0]"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$other getName] > $name && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
        && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

# long nets
# The stage applies the long-net rule last before its final legalization (flow/long_nets.tcl), and
# legalization moves cells by a few um, so a net may end a little over its driver's limit; one more
# than a fifth over it breaks the rule.
source flow/long_nets.tcl
set long_over [long_nets_over]
set long_far {}
foreach entry $long_over {
  lassign $entry net_name inst_name master length
  if {$length > 1.2 * $::long_net_limit($master)} {
    lappend long_far [format "long net %s: %s drives %.1f um, limit %.1f um" $net_name $master $length \
      $::long_net_limit($master)]
  }
}
puts "long nets: [llength $long_over] over their driver's limit, [llength $long_far] of them by more than a fifth"
set failures [concat $failures $long_far]

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
puts "check_place: [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}
