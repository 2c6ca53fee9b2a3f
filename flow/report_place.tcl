# Placement reports: timing at SS with OCV, worst paths by unit, utilization and a picture

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
read_db $pnr_dir/place.odb
source flow/read_tech.tcl
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/flow.sdc"}]
read_sdc $sdc
set report_dir $pnr_dir/reports
file mkdir $report_dir
file delete $report_dir/place_units_paths.rpt

# The SDC brings the sign-off derates and uncertainty.
estimate_parasitics -placement

# Totals
report_worst_slack -max -digits 1 > $report_dir/place_slack.rpt
report_worst_slack -min -digits 1 >> $report_dir/place_slack.rpt
report_tns -digits 1 >> $report_dir/place_slack.rpt
report_design_area >> $report_dir/place_slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt

# Worst path into each unit
# Registers are grouped by the unit at the head of their flat name.
foreach register [all_registers -cells] {
  set unit [lindex [split [get_full_name $register] .] 0]
  lappend unit_registers($unit) $register
}
set summary [open $report_dir/place_units.rpt w]
puts $summary [format "%-12s %9s %10s %9s" unit registers "setup ps" "hold ps"]
foreach unit [lsort [array names unit_registers]] {
  set inputs [get_pins -of_objects $unit_registers($unit) -filter "direction == input"]
  # Each path group gives its own worst path. A path end lives only until
  # the next search, so the slacks are read at once.
  set slack {}
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -to $inputs -path_delay $delay] {
      set value [get_property $path slack]
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
    lappend slack [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
  }
  lassign $slack setup_slack hold_slack
  puts $summary [format "%-12s %9d %10s %9s" $unit [llength $unit_registers($unit)] $setup_slack $hold_slack]
  report_checks -to $inputs -path_delay max -digits 1 >> $report_dir/place_units_paths.rpt
}
close $summary

# Utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
array set vt_count {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      incr vt_count($vt)
    }
  }
}
set report [open $report_dir/place_area.rpt w]
puts $report [format "core %.1f x %.1f um, %.0f um2" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] $core_area]
puts $report [format "cells %d, %.1f um2; macros %.1f um2; utilization %.1f%%" $cells $cell_area \
  $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "threshold flavours: R %.1f%%, L %.1f%%, SL %.1f%% of cells" \
  [expr {100.0 * $vt_count(R) / $cells}] [expr {100.0 * $vt_count(L) / $cells}] [expr {100.0 * $vt_count(SL) / $cells}]]
close $report

# Picture
# The GUI draws off screen, so no display is needed.
set ::env(QT_QPA_PLATFORM) offscreen
set picture $report_dir/place.png
gui::show "source flow/save_picture.tcl" false
