# Scan flops: every DFFHQN becomes the SDFH of the same drive, except synchronizers

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
read_db $pnr_dir/floorplan.odb
source flow/read_tech.tcl
source flow/scan_lib.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# The kit's scan_replace does not handle ASAP7, so each register is
# rebuilt on its scan twin here. SDFH has only QN, like DFFHQN, so the
# functional netlist keeps its inverters and the chains invert at every stage.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    continue
  }
  if {[is_synchronizer $inst]} {
    lappend kept [$inst getName]
    continue
  }
  if {[crosses_domain $inst]} {
    error "[$inst getName] samples another clock but is not in a synchronizer wrapper"
  }

  set name [$inst getName]
  set pins {}
  foreach term {D CLK QN} {
    lappend pins $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {term net} $pins {
    if {$net ne "NULL"} {
      [$scan findITerm $term] connect $net
    }
  }
  incr swapped
}
puts "scan swap: $swapped registers on SDFH, [llength $kept] synchronizer registers kept"
foreach name $kept {
  puts "  kept $name"
}

write_db $pnr_dir/scan_swap.odb
