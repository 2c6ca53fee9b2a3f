# Bad input for outline: the floorplan again with a core 20 rows taller, so the starting utilization
# drops by about 1.5 points and the outline no longer matches the placed database
# SOURCE=build/pnr/floorplan.odb OUT=build/own/faults/outline_taller.odb openroad -no_init -no_splash -exit tests/cases/own_faults/outline_taller.tcl

set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "build/pnr/floorplan.odb"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/own/faults/outline_taller.odb"}]
read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set die [$block getDieArea]
set extra [expr {20 * 270}]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $extra}]]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $extra}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [lmap value $die_box {expr {$value / double($dbu)}}] \
  -core_area [lmap value $core_box {expr {$value / double($dbu)}}]

file mkdir [file dirname $out]
write_db $out
puts "core [lmap value $core_box {expr {$value / double($dbu)}}] written to $out"
