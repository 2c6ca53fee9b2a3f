# Timing of the synthesized netlist with ideal clocks and no wires, at the slow corner

set synth_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/flow.sdc"}]

source flow/read_tech.tcl
read_verilog $synth_dir/bojnurd_ims.v
link_design bojnurd_ims
source build/tech/design_settings.tcl
read_sdc $sdc

# Macro pins are outputs to ABC, so their nets come out unbuffered. Buffering them here, with no
# wires, leaves the paths that logic depth sets.
set_max_fanout 16 [current_design]
repair_design

set report $synth_dir/timing.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1 > $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
check_setup -verbose >> $report 2>@1
report_worst_slack -max -digits 1
report_tns -digits 1

# threshold voltage mix
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set fh [open $report a]
dict for {flavour count} $counts {
  puts $fh [format "%-2s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $fh
