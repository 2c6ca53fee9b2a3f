# Placement: timing-driven global placement, scan stitch, repair and legalization

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
read_db $pnr_dir/pdn.odb
source flow/read_tech.tcl
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/flow.sdc"}]
read_sdc $sdc

set_routing_layers -signal M2-M7 -clock M4-M7

# Pins at their logic
# A first placement without the pins puts the logic where the macros and
# the data flow want it. The pins are then placed again, within their edge
# regions, opposite their cells.
set density 0.60
global_placement -skip_io -density $density
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 0.192

# Global placement
# The scan enable and the scan chains are not connected yet, so the placer
# sees only functional nets.
global_placement -timing_driven -routability_driven -density $density
write_db $pnr_dir/global_place.odb

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole block. Each load
# now gets its own beside it, and legalization settles them.
foreach cell $::tech_cells(tie) {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  set library [get_name [get_property $lib_cell library]]
  set output [get_name [get_lib_pins -of_objects $lib_cell -filter "direction == output"]]
  repair_tie_fanout $library/$cell/$output
}

# Scan chains
source flow/scan_stitch.tcl

# Ports and electrical repair
# Nets longer than the strongest buffer's limit under the long-net rule are split, and every net
# then gets a driver whose limit covers it (flow/long_nets.tcl).
source flow/long_nets.tcl
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
repair_long_nets place 4
detailed_placement
check_placement -verbose

# Setup repair
# The margins of placement, the clock tree and global route are the slack that nine in ten of the
# 1,000 worst endpoints lost from each stage to the routed, extracted block of run correlation-1
# (flow/derive_margins.py).
set setup_margin 70
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization 70
repair_long_nets place_setup 4
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the tie, scan, port and repair cells added above
global_connect

write_db $pnr_dir/place.odb
