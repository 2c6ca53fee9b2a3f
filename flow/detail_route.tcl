# Detailed routing and antenna repair on the wires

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
write_db $pnr_dir/route.odb
