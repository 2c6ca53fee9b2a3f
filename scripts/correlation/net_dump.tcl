# Placement of every instance and the pins of every signal net of a database, for long_nets.py
# ODB=... OUT=DIR openroad -no_init -no_splash -exit scripts/correlation/net_dump.tcl
# writes DIR/instances.tsv (name, master, lower-left x and y, width, height in um, master type) and
# DIR/nets.tsv (net, driver pin, load pins).

foreach name {ODB OUT} {
  if {![info exists ::env($name)]} {
    error "net_dump: $name is not set"
  }
}
file mkdir $::env(OUT)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fh [open $::env(OUT)/instances.tsv w]
puts $fh "inst\tmaster\tx\ty\tw\th\ttype"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set m [$inst getMaster]
  puts $fh "[$inst getName]\t[$m getName]\t[expr {[$box xMin]/double($dbu)}]\t[expr {[$box yMin]/double($dbu)}]\t[expr {[$box getDX]/double($dbu)}]\t[expr {[$box getDY]/double($dbu)}]\t[$m getType]"
}
close $fh
set fh [open $::env(OUT)/nets.tsv w]
puts $fh "net\tdriver\tsinks"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set drv ""
  set sinks {}
  foreach it [$net getITerms] {
    set n "[[$it getInst] getName]/[[$it getMTerm] getName]"
    if {[$it isOutputSignal]} { set drv $n } else { lappend sinks $n }
  }
  foreach bt [$net getBTerms] {
    if {[$bt getIoType] eq "INPUT"} { set drv [$bt getName] } else { lappend sinks [$bt getName] }
  }
  puts $fh "[$net getName]\t$drv\t[join $sinks { }]"
}
close $fh
