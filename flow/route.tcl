# Global routing with repair at SS and FF, antenna repair

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
read_db $pnr_dir/cts.odb
source flow/read_tech.tcl
source $tech_dir/layer_rc_global.tcl
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/flow.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc
set report_dir $pnr_dir/reports
file mkdir $report_dir

# Routing layers
# Signals and clocks stay on M2 to M7, under the M8 and M9 mesh. Each
# layer keeps a quarter of its tracks for the detailed router.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose
write_db $pnr_dir/grt_first.odb

# Repair against the routes
# The setup margin is derived with the placement margin (flow/place.tcl), on this estimate's RC.
# Legalizing the repair's new cells and routing their nets again took back
# what the first round won (+10 ps to -53 ps in the trial run), so a second
# round repairs against the new routes and legalizes again.
# Each round applies the long-net rule too (flow/long_nets.tcl).
set setup_margin 35
set hold_margin 5
source flow/long_nets.tcl
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  repair_design -slew_margin 20 -cap_margin 20
  repair_long_nets grt_$round
  repair_timing -setup -setup_margin $setup_margin -max_utilization 75
  repair_long_nets grt_setup_$round
  repair_timing -hold -hold_margin $hold_margin -max_utilization 75 -max_buffer_percent 30
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_$round.rpt
}

# Antennas on the global routes
repair_antennas -iterations 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_antenna.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $pnr_dir/grt.odb
