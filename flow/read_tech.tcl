# Kit views, Liberty of one corner, layer RC and cell lists for an OpenROAD session.
# Source it before read_verilog, or after read_db. Before a design is linked it reads the views and
# lists only, and the stage then sources build/tech/design_settings.tcl after link_design.

set tech_dir build/tech
set kit $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set macros {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46 fakeram7_256x32}

# physical views
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $kit/lef/$macro.lef
  }
}

# timing views
# The kit's full adder has arcs from its CON output to SN, which OpenSTA reports once per file.
# With CORNERS set (SS FF) every corner is loaded for repair. The macros have a typical view only,
# which each corner reads.
suppress_message STA 1212
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour {R L SL} {
      read_liberty -corner $corner $tech_dir/lib/asap7sc7p5t_${flavour}_${corner}.lib
    }
    foreach macro $macros {
      read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
    }
  }
} else {
  foreach flavour {R L SL} {
    read_liberty $tech_dir/lib/asap7sc7p5t_${flavour}_${corner}.lib
  }
  foreach macro $macros {
    read_liberty $kit/lib/NLDM/$macro.lib
  }
}

# cell lists
foreach kind {usable dont_use clock hold tie tap filler} {
  set fh [open $tech_dir/cells/$kind.txt]
  set ::tech_cells($kind) [split [string trim [read $fh]] "\n"]
  close $fh
}

# layer RC and dont_use, which need a linked design
if {[ord::get_db_block] ne "NULL"} {
  source $tech_dir/design_settings.tcl
}
