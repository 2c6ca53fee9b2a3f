# SLVT share of the standard cells, by count and by area (limit 28% each)
# ODB=build/pnr/final.odb openroad -no_init -no_splash -threads 4 -exit scripts/own/slvt_share.tcl

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/pnr/final.odb"}]
set limit 28.0
if {![file exists $odb]} {
  error "slvt_share: $odb not found"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "slvt_share: $odb holds no block"
}

# Cells by flavour
# Taps, fillers and decaps are physical only and are left out, as are macros.
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
array set count {R 0 L 0 SL 0}
array set area {R 0.0 L 0.0 SL 0.0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  incr count($flavour)
  set area($flavour) [expr {$area($flavour) + double([$master getWidth]) * [$master getHeight]}]
}
if {[llength $unknown] > 0} {
  error "slvt_share: [llength $unknown] cells of no known flavour, such as [lindex [lsort -unique $unknown] 0]"
}

set cells [expr {$count(R) + $count(L) + $count(SL)}]
set total_area [expr {$area(R) + $area(L) + $area(SL)}]
if {$cells == 0} {
  error "slvt_share: $odb holds no standard cells"
}
set by_count [expr {100.0 * $count(SL) / $cells}]
set by_area [expr {100.0 * $area(SL) / $total_area}]
set dbu [$block getDbUnitsPerMicron]
set verdict [expr {$by_count <= $limit && $by_area <= $limit ? "PASS" : "FAIL"}]
puts [format "slvt_share %s: SLVT %.2f%% of %d cells (%d), %.2f%% of %.0f um2 of cell area (limit %.0f%%) in %s" \
  $verdict $by_count $cells $count(SL) $by_area [expr {$total_area / $dbu / $dbu}] $limit $odb]
puts [format "  flavours by count: R %d, L %d, SL %d" $count(R) $count(L) $count(SL)]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
