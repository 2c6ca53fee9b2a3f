# End of the ECO stage, after its detailed route (flow/eco.tcl or flow/eco_reroute.tcl): antenna
# repair on the new wires, the antenna report, and net names apart from instance names.
# Needs pnr_dir, report_dir, route_options and block from the calling script.

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_options
}
check_antennas -report_file $report_dir/eco_antenna.rpt
separate_net_names $block
