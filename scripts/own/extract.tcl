# OpenRCX extraction of a routed database, with each signal net's wire length by layer and vias by cut
# ODB=build/pnr/final.odb OUT=build/own/extract openroad -no_init -no_splash -threads 4 -exit scripts/own/extract.tcl

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/pnr/final.odb"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/own/extract"}]
set layer_rc [expr {[info exists ::env(LAYER_RC)] ? $::env(LAYER_RC) : "build/tech/layer_rc.tcl"}]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach input [list $odb $layer_rc $rules] {
  if {![file exists $input]} {
    error "extract: $input not found"
  }
}
file mkdir $out
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Via resistance
# Neither the kit's LEF nor its extraction rules give the cuts a resistance, so they get the flow's
# per-cut values, as sign-off does. layer_rc.tcl is in the Liberty's kohm.
set fh [open $layer_rc]
set vias [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} [read $fh]]
close $fh
if {[llength $vias] == 0} {
  error "extract: no via resistance in $layer_rc"
}
foreach {line via kohm} $vias {
  [$tech findLayer $via] setResistance [expr {1000.0 * $kohm}]
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out/final.spef

# Wire length and vias of each net
# The decoder walks each path point by point. A via moves the path to its other layer at the last
# point, and a junction starts a new path at a point of an earlier one.
set layers {}
set cuts {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  } elseif {[$layer getType] eq "CUT"} {
    lappend cuts [$layer getName]
  }
}
set fh [open $out/wires.tsv w]
puts $fh [join [list net type rule pins {*}$layers {*}$cuts] \t]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  foreach name [concat $layers $cuts] {
    set sum($name) 0
  }
  set last ""
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 - 2 - 3 {
        set last ""
      }
      1 {
        set last [$decoder getPoint]
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          set layer [[$decoder getLayer] getName]
          set sum($layer) [expr {$sum($layer) + abs([lindex $point 0] - [lindex $last 0]) \
            + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          set above [$layer getUpperLayer]
          if {$above ne "NULL" && [$above getType] eq "CUT" && [$above getUpperLayer] eq [$via getTopLayer]} {
            incr sum([$above getName])
          }
        }
      }
      12 {
        break
      }
    }
  }
  set rule [expr {[$net getNonDefaultRule] eq "NULL" ? "-" : [[$net getNonDefaultRule] getName]}]
  set row [list [$net getName] [$net getSigType] $rule [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
  foreach name $layers {
    lappend row [format %.4f [expr {$sum($name) / double([$block getDbUnitsPerMicron])}]]
  }
  foreach name $cuts {
    lappend row $sum($name)
  }
  puts $fh [join $row \t]
}
close $fh
puts "extract: $out/final.spef and $out/wires.tsv from $odb"
