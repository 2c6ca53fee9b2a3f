# A faulty copy of the placement checkpoint, which flow/check_place.tcl must reject: the longest data net
# that a BUFx24 drives is given a BUFx2, far over that cell's limit under the long-net rule.
#   openroad -no_init -exit tests/cases/long_net_fault.tcl
#   PNR_DIR=build/pnr/long_net_fault openroad -no_init -exit flow/check_place.tcl   (exits 1)

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set fault_dir $pnr_dir/long_net_fault
file mkdir $fault_dir
read_db $pnr_dir/place.odb
source flow/read_tech.tcl
read_sdc constraints/flow.sdc
source flow/long_nets.tcl

set block [ord::get_db_block]
set clock_nets [long_net_clock_nets]
set chosen ""
set longest 0.0
foreach inst [$block getInsts] {
  if {![string match BUFx24_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && ![dict exists $clock_nets [[$iterm getNet] getName]]} {
      set length [long_net_length [$iterm getNet]]
      if {$length > $longest} {
        set longest $length
        set chosen $inst
      }
    }
  }
}
if {$chosen eq "" || $longest <= 1.2 * $::long_net_limit(BUFx2_ASAP7_75t_L)} {
  error "long_net_fault: no BUFx24 drives a net long enough to break the rule as a BUFx2"
}
set flavour [long_net_flavour [[$chosen getMaster] getName]]
$chosen swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
puts [format "long_net_fault: %s drives %.1f um as a BUFx2" [$chosen getName] $longest]
write_db $fault_dir/place.odb
