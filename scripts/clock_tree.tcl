# Clock insertion delay and skew at every register and SRAM clock pin, one corner a session
# Clock gates are no sinks of the tree and are left out. Run with DB, CORNER and optionally SPEF or ESTIMATE.
# Limits are shares of each clock's period (SKEW_PCT, INSERTION_PCT); the exit status is non-zero on a miss.

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/pnr/final.odb"}]
set skew_pct [expr {[info exists ::env(SKEW_PCT)] ? $::env(SKEW_PCT) : 10}]
set insertion_pct [expr {[info exists ::env(INSERTION_PCT)] ? $::env(INSERTION_PCT) : 50}]
if {![file exists $db_file]} {
  puts "clock_tree: FAIL, no database $db_file"
  exit 1
}
read_db $db_file
source flow/read_tech.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  # ESTIMATE=global_routing times a globally routed database on its routes
  set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "placement"}]
  if {$estimate eq "global_routing"} {
    source $tech_dir/layer_rc_global.tcl
  }
  estimate_parasitics -$estimate
}

# Sinks by clock
set sinks {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
  }
}
foreach macro [get_cells -filter "is_macro"] {
  foreach pin [get_pins -of_objects $macro -filter "is_clock"] {
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_name $clock] $pin
    }
  }
}
if {[dict size $sinks] == 0} {
  puts "clock_tree: FAIL, no clocked sinks found"
  exit 1
}

# Arrival of the rising edge, early and late
set failed 0
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach clock [lsort [dict keys $sinks]] {
  set late {}
  set early {}
  foreach pin [dict get $sinks $clock] {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![string is double -strict $max] || ![string is double -strict $min]} {
      puts "clock_tree: FAIL, no arrival at [get_full_name $pin]"
      exit 1
    }
    lappend late [list $max [get_full_name $pin]]
    lappend early [list $min [get_full_name $pin]]
  }
  set late [lsort -real -index 0 $late]
  set early [lsort -real -index 0 $early]
  set count [llength $late]
  set latest [lindex $late end 0]
  set earliest [lindex $early 0 0]
  set total 0.0
  foreach entry $late {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set mean [expr {$total / $count}]
  set skew [expr {$latest - [lindex $late 0 0]}]
  set period [get_property [get_clocks $clock] period]
  set skew_limit [format %.1f [expr {$period * $skew_pct / 100.0}]]
  set insertion_limit [format %.1f [expr {$period * $insertion_pct / 100.0}]]
  set verdict PASS
  if {$skew > $skew_limit || $latest > $insertion_limit} {
    set verdict FAIL
    set failed 1
  }
  puts [format "clock_tree: %s %s %s sinks %d insertion min %.1f mean %.1f max %.1f ps skew %.1f ps (limits %s, %s)" \
    $verdict $corner $clock $count [lindex $late 0 0] $mean $latest $skew $skew_limit $insertion_limit]
  puts "  earliest: [lrange [lindex $late 0] 0 1]  [lrange [lindex $late 1] 0 1]"
  puts "  latest:   [lrange [lindex $late end] 0 1]  [lrange [lindex $late end-1] 0 1]"
}
exit $failed
