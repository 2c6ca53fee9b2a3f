# Fill every row, then the final database, DEF and netlist

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
read_db $pnr_dir/route.odb
source flow/read_tech.tcl

# Fill cells of every flavour
# Each Vt has its own implant layer, and a gap next to an LVT or SLVT cell
# takes a filler of that flavour. Decaps go first.
set fillers {}
foreach flavour {R L SL} {
  foreach cell $::tech_cells(filler) {
    lappend fillers [regsub {_R$} $cell "_$flavour"]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# The database and the DEF are written ahead of any extraction, which
# would drop the router's patches.
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
        || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $pnr_dir/final.v
