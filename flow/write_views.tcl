# Final views of a finished database: the database, the DEF and a netlist without physical-only cells.
# The database and the DEF are written ahead of any extraction, which would drop the router's patches.

proc write_views {path} {
  write_db $path.odb
  write_def $path.def
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
          || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $path.v
}
