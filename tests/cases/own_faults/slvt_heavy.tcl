# Bad input for slvt_share: every third logic cell of a placed database swapped to its SLVT twin
# SOURCE=build/pnr/place.odb OUT=build/own/faults/slvt_heavy.odb openroad -no_init -no_splash -exit tests/cases/own_faults/slvt_heavy.tcl

set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "build/pnr/place.odb"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/own/faults/slvt_heavy.odb"}]
read_db $source
set db [ord::get_db]

set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  if {[incr index] % 3 != 0} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}

file mkdir [file dirname $out]
write_db $out
puts "$swapped cells swapped to SLVT, written to $out"
