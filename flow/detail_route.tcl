# Detailed routing, antenna repair on the wires, fill, final database and DEF

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
read_db $pnr_dir/grt.odb
source flow/read_tech.tcl
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/flow.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc
set report_dir $pnr_dir/reports
file mkdir $report_dir

set_routing_layers -signal M2-M7 -clock M4-M7
set route_options [list -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
write_db $pnr_dir/route.odb

# Antennas on the wires
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_options
}
check_antennas -report_file $report_dir/antenna.rpt

# Fill every row
# Decaps go first, then fillers close the gaps.
filler_placement $::tech_cells(filler)
check_placement -verbose
global_connect

# The final database and the DEF are written ahead of any extraction, which
# would drop the router's patches.
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
set physical_only {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
        || [string match DECAP* [$cell getName]] || [string match FILLER* [$cell getName]]} {
      lappend physical_only [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_only $pnr_dir/final.v
