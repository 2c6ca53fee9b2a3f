# Timing models of the block at one corner and in one mode, its flat port slacks and the mode's hand-off SDC
# CORNER=SS MODE=func SDC=constraints/func.sdc ODB=build/pnr/final.odb PARASITICS=build/views/spef/bojnurd_ims_SS.spef
#   VIEWS_DIR=build/views openroad -no_init -threads 2 -exit flow/views/write_timing.tcl

foreach name {CORNER MODE SDC ODB PARASITICS VIEWS_DIR} {
  if {![info exists ::env($name)]} {
    error "write_timing: $name is not set"
  }
}
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  error "write_timing: CORNERS is set to $::env(CORNERS); a view is written with one corner loaded"
}
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC)
set parasitics $::env(PARASITICS)
set views_dir $::env(VIEWS_DIR)
foreach input [list $::env(ODB) $sdc] {
  if {![file exists $input]} {
    error "write_timing: $input not found"
  }
}
if {$parasitics ni {placement global_routing} && ![file exists $parasitics]} {
  error "write_timing: $parasitics is neither an estimate nor a SPEF file"
}

read_db $::env(ODB)
source flow/read_tech.tcl
if {$parasitics eq "global_routing"} {
  source $tech_dir/layer_rc_global.tcl
}
source flow/views/port_slack.tcl

# Parasitics
# A net name with a slash needs the SPEF's own divider, as sign-off reads it.
proc load_parasitics {parasitics} {
  if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
    return
  }
  set fh [open $parasitics]
  set head [read $fh 100000]
  close $fh
  set divider [lindex [regexp -inline -line {^\*DIVIDER (\S)} $head] 1]
  if {$divider eq ""} {
    error "write_timing: $parasitics has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef $parasitics
  sta::set_path_divider /
}

# Constraints without drivers, loads and derates
# write_timing_model adds an input's driving cell to every arc from it, the clock port's to every arc
# of the block, and it counts an output's set_load once in the arc and again in the load axis. The
# mode's SDC is therefore read with set_driving_cell and set_load held back, and the model is built
# from ideal port edges into bare output pins. The writer sets derates aside itself, and they are
# held back too, so that the corrections below are measured with the writer's delays.
set held {}
set held_commands {set_driving_cell set_load set_timing_derate}
foreach command $held_commands {
  rename $command views_$command
  proc $command {args} "lappend ::held \[list $command \$args\]"
}
load_parasitics $parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach command $held_commands {
  rename $command {}
  rename views_$command $command
}
if {[llength [lsearch -all -index 0 $held set_driving_cell]] == 0} {
  error "write_timing: $sdc sets no driving cell, so the flat slacks would not be sign-off's"
}

proc apply_held {commands} {
  foreach entry $::held {
    lassign $entry command words
    if {$command in $commands} {
      $command {*}$words
    }
  }
}

# Late and early arrival at each clock's reference register, which the SDC's port budgets count from.
# Before the tree the budgets count from the clock's edge, and the reference is the port at 0.
proc reference_arrivals {} {
  set found {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set found $name [list - 0.0 0.0]
    foreach key [array names ::clock_arrival::chosen $name,*] {
      set pin $::clock_arrival::chosen($key)
      dict set found $name [list [get_full_name $pin] [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise]]
    }
  }
  return $found
}

# Timing model
foreach dir {lib reports sdc} {
  file mkdir $views_dir/$dir
}
set lib_name bojnurd_ims_${mode}_${corner}
set lib_path $views_dir/lib/$lib_name.lib
write_timing_model -library_name $lib_name -cell_name bojnurd_ims $lib_path
set fh [open $lib_path]
set text [read $fh]
close $fh

# Supply pins
# The writer gives the supply ports as plain inputs. They become pg_pins at the corner's voltage,
# so that the SoC connects them as supplies and the model's signal pins are the LEF's.
set voltage [lindex [regexp -inline -line {^\s*nom_voltage\s*:\s*([0-9.]+)} $text] 1]
if {$voltage eq ""} {
  error "write_timing: $lib_path has no nom_voltage"
}
set map ""
foreach {net type} {VDD primary_power VSS primary_ground} {
  set value [expr {$type eq "primary_power" ? $voltage : 0}]
  append map "  voltage_map ($net, $value);\n"
  set pattern [format {\n(\s*)pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $net]
  set group "\n\\1pg_pin(\"$net\") {\n\\1  voltage_name : $net;\n\\1  pg_type : $type;\n\\1}"
  if {[regsub $pattern $text $group text] != 1} {
    error "write_timing: $lib_path has no plain pin $net to turn into a supply"
  }
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$map" text
regsub {comment\s*:\s*"";} $text "comment : \"bojnurd_ims in mode $mode at $corner, written by flow/views/write_timing.tcl from [file tail $::env(ODB)]\";" text

# Early clock-to-output
# The writer keeps only the late path of each clock-to-output arc, so at the SoC the hold time at an
# output would count from the port's slowest path. A second library, for min analysis, moves each such
# arc earlier by the gap between the port's late and early arrival, measured with the writer's delays.
set output_shifts {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    set late {}
    set early {}
    foreach end [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      lappend late [sta::time_sta_ui [$end data_arrival_time]]
    }
    foreach end [find_timing_paths -${rf}_to $port -path_delay min -group_path_count 1 -endpoint_path_count 1] {
      lappend early [sta::time_sta_ui [$end data_arrival_time]]
    }
    if {[llength $late] > 0 && [llength $early] > 0} {
      set gap [expr {max(0.0, [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early])}]
      foreach type {rising_edge falling_edge} {
        dict set output_shifts $name,$type,cell_$rf [expr {-$gap}]
      }
    }
  }
}

# Flat timing without and with derates
# The drivers and loads as the SDC sets them, and the parasitics again, since the timer applies port
# loads and drivers given after the SPEF only once it is read again.
apply_held {set_driving_cell set_load}
load_parasitics $parasitics
set nominal [port_slack_rows]
set nominal_reference [reference_arrivals]
apply_held {set_timing_derate}
set derated [port_slack_rows]
set derated_reference [reference_arrivals]

set fh [open $views_dir/reports/flat_${mode}_${corner}.tsv w]
puts $fh "# flat timing of [file tail $::env(ODB)] in mode $mode at $corner with parasitics from [file tail $parasitics] (ps)"
dict for {clock values} $derated_reference {
  lassign $values pin late early
  puts $fh [join [list reference $clock $pin [format %.3f $late] [format %.3f $early]] \t]
}
foreach row $derated {
  puts $fh [join $row \t]
}
close $fh

# On-chip variation at inputs
# The model's setup and hold arcs hold no derate, and the SoC's derates reach only the model's
# clock-to-output arcs. Each input's arcs take the slack that the block's own derates cost its worst
# paths, less the share of its clock's reference register, which the SoC derates on its own side.
set input_shifts {}
foreach nominal_row $nominal derated_row $derated {
  lassign $nominal_row - name direction nominal_setup nominal_hold kind clock
  lassign $derated_row - derated_name - derated_setup derated_hold
  if {$name ne $derated_name} {
    error "write_timing: port rows differ between the nominal and derated timing ($name, $derated_name)"
  }
  if {$direction ne "input" || $kind ne "budget" || $clock eq "" || ![dict exists $derated_reference $clock]} {
    continue
  }
  lassign [dict get $nominal_reference $clock] - nominal_late nominal_early
  lassign [dict get $derated_reference $clock] - derated_late derated_early
  foreach {check nominal_slack derated_slack reference_share} [list \
    setup $nominal_setup $derated_setup [expr {$derated_late - $nominal_late}] \
    hold $nominal_hold $derated_hold [expr {$nominal_early - $derated_early}]] {
    if {![string is double -strict $nominal_slack] || ![string is double -strict $derated_slack]
        || [string match -nocase *inf* $nominal_slack$derated_slack]} {
      continue
    }
    set shift [expr {$nominal_slack - $derated_slack - $reference_share}]
    foreach type [list ${check}_rising ${check}_falling] {
      foreach table {rise_constraint fall_constraint} {
        dict set input_shifts $name,$type,$table $shift
      }
    }
  }
}

# Adds the shift of each pin, timing type and table to its values
proc shift_tables {text shifts} {
  set pin ""
  set type ""
  set table ""
  set kept {}
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} \
                 $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]
              && [dict exists $shifts $pin,$type,$table]} {
      set shift [dict get $shifts $pin,$type,$table]
      set line $head[join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]$tail
    }
    lappend kept $line
  }
  return [join $kept \n]
}

set text [shift_tables $text $input_shifts]
set fh [open $lib_path w]
puts -nonewline $fh $text
close $fh
regsub {library \((\S+)\)} [shift_tables $text $output_shifts] {library (\1_min)} min_text
set fh [open $views_dir/lib/${lib_name}_min.lib w]
puts -nonewline $fh $min_text
close $fh
puts "write_timing: [expr {[dict size $input_shifts] / 4}] input checks take the block's derates,\
  [expr {[dict size $output_shifts] / 2}] clock-to-output tables are moved in ${lib_name}_min"

# Hand-off SDC of the mode, with the reference registers that the sign-off corner picks
# The exceptions' reasons stay in the mode's own SDC, which the header names.
if {$corner eq "SS"} {
  set sdc_path $views_dir/sdc/bojnurd_ims_$mode.sdc
  write_sdc -no_timestamp $sdc_path
  set fh [open $sdc_path]
  set handoff [read $fh]
  close $fh
  set fh [open $sdc_path w]
  puts $fh "# Mode $mode of bojnurd_ims (ps, fF), written by flow/views/write_timing.tcl from $sdc on [file tail $::env(ODB)]"
  puts -nonewline $fh $handoff
  close $fh
}
puts "write_timing: $lib_path and the flat slacks of $mode at $corner"
