# Bad input for scripts/clock_tree.tcl: one register's clock pin behind six more buffers
# Reads DB and writes OUT; the check must then fail on clk's skew.

read_db $::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

set register ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set stage 0} {$stage < 6} {incr stage} {
  set cell [odb::dbInst_create $block $buffer "late_clock_buffer_$stage"]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "late_clock_net_$stage"]
  [$cell findITerm Y] connect $net
  $cell setLocation {*}[$register getLocation]
  $cell setPlacementStatus PLACED
}
$clock_pin connect $net
write_db $::env(OUT)
