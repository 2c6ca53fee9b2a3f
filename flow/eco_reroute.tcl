# Fallback of the ECO stage: a new route of every net of the ECO's legalized block.
# flow/eco.tcl writes eco_placed.odb (repaired, legalized, touched nets routed globally again) and,
# when its incremental route stops on a pin without an access point (DRT-1231) or ECO_ROUTE=full
# asks for it, eco_reroute.txt with the reason. This session removes the wires of every signal and
# clock net and routes them from their global routes, as the route stage does; power and ground keep
# theirs. The router met no such stop on a new route in runs route-2, release-1.0 and closure-3.

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set reroute_file $pnr_dir/eco_reroute.txt
if {![file exists $reroute_file]} {
  error "eco_reroute: $reroute_file is missing; flow/eco.tcl writes it when this fallback is needed"
}
set in [open $reroute_file]
set reason [string trim [read $in]]
close $in
puts "eco_reroute: reason: $reason"

read_db $pnr_dir/eco_placed.odb
source flow/net_names.tcl
source flow/read_tech.tcl
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/flow.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set report_dir $pnr_dir/reports
file mkdir $report_dir

set removed 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    incr unguided
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr removed
}
if {$unguided > 0} {
  error "eco_reroute: $unguided routed nets have no global route in eco_placed.odb"
}
puts "eco_reroute: wires of $removed nets removed"

set route_options [list -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
source flow/eco_finish.tcl
write_db $pnr_dir/eco.odb
