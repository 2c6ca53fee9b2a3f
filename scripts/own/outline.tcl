# Outline and starting utilization from the floorplan, and the same outline in the final database
# FLOORPLAN=build/pnr/floorplan.odb FINAL=build/pnr/final.odb openroad -no_init -no_splash -threads 4 -exit scripts/own/outline.tcl

set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "build/pnr/floorplan.odb"}]
set final [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "build/pnr/final.odb"}]
set target 56.0
set tolerance 1.0
set most_aspect 2.0

proc open_block {path} {
  if {![file exists $path]} {
    error "outline: $path not found"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "outline: $path holds no block"
  }
  return [$chip getBlock]
}

proc box_um {box dbu} {
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Starting utilization
# The synthesized cells and macros over the core, as the floorplan sized it. Taps are the only cells
# in floorplan.odb that synthesis did not make, and they are left out.
set start [open_block $floorplan]
set dbu [$start getDbUnitsPerMicron]
set core [$start getCoreArea]
set die [$start getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set taps 0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_area <= 0 || $cell_area <= 0} {
  error "outline: $floorplan has no core or no cells"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# Outline
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
set die_aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]

# Final database
set end [open_block $final]
set changes {}
foreach {kind start_box end_box} [list die $die [$end getDieArea] core $core [$end getCoreArea]] {
  set before [box_um $start_box $dbu]
  set after [box_um $end_box [$end getDbUnitsPerMicron]]
  if {$before ne $after} {
    lappend changes "$kind {$before} became {$after}"
  }
}

set failures {}
if {abs($utilization - $target) > $tolerance} {
  lappend failures [format "utilization %.2f%% is not %.0f%% +/- %.0f" $utilization $target $tolerance]
}
if {$aspect > $most_aspect} {
  lappend failures [format "core aspect %.2f is over %.0f:1" $aspect $most_aspect]
}
if {[llength $changes] > 0} {
  lappend failures "outline differs in [file tail $final]: [join $changes {, }]"
}
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
puts [format "outline %s: starting utilization %.2f%% (%.0f +/- %.0f), core %.3f x %.3f um, die %.3f x %.3f um = %.1f um2, aspect %.2f, against %s%s" \
  $verdict $utilization $target $tolerance $core_width $core_height $die_width $die_height \
  [expr {$die_width * $die_height}] $aspect $final [expr {$verdict eq "PASS" ? "" : ": [join $failures {; }]"}]]
puts [format "  cells %.1f um2, macros %.1f um2, core %.1f um2, %d taps left out, die aspect %.2f" \
  $cell_area $macro_area $core_area $taps $die_aspect]
puts [format "  cells over the core less macros: %.2f%%" $free_utilization]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
