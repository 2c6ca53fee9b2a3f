# Picture of the long nets of chosen endpoint groups over the floorplan
# ODB=... NETS=long_nets.tsv NET_GROUPS="g1 g2" PNG=... openroad -no_init -no_splash -exit scripts/correlation/net_picture.tcl
# The macros and each group's routed nets in a highlight colour of its own (OpenROAD's highlight
# groups in order: the first group green, the second yellow).

foreach name {ODB NETS NET_GROUPS PNG} {
  if {![info exists ::env($name)]} {
    error "net_picture: $name is not set"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set fh [open $::env(NETS)]
gets $fh
set ::picture_nets {}
while {[gets $fh line] >= 0} {
  lassign [split $line \t] group net
  set index [lsearch -exact $::env(NET_GROUPS) $group]
  if {$index < 0} {
    continue
  }
  if {[$block findNet $net] eq "NULL"} {
    error "net_picture: net $net of $group is not in $::env(ODB)"
  }
  lappend ::picture_nets [list $net $index]
}
close $fh
if {[llength $::picture_nets] == 0} {
  error "net_picture: no net of $::env(NET_GROUPS) in $::env(NETS)"
}
set ::env(QT_QPA_PLATFORM) offscreen
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach entry $::picture_nets {
    lassign $entry net index
    select -type Net -name $net -highlight $index
  }
  save_image -width 800 $::env(PNG)
  puts "net_picture: [llength $::picture_nets] nets in $::env(PNG)"
} false
