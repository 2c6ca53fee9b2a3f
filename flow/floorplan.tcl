# Floorplan of bojnurd_ims: outline, rows, macros, pins, taps and keep-outs

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
file mkdir $pnr_dir
source flow/read_tech.tcl

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/bojnurd_ims.v"}]
read_verilog $netlist
link_design bojnurd_ims
source $tech_dir/design_settings.tcl

# Synthesis buffers
# ABC buffered against its own load model. Placement repair buffers every
# net again on the placed wires, so the netlist enters the floorplan without
# them (3,616 buffers, 273 um2), as in the stock flow.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "synthesized area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Outline
# The spectrum bank sets the width: its eight 256x128 macros stand along
# the south edge in four facing pairs, and the four pin channels take up
# what is left of the width. The height was set at RTL freeze from 56%
# starting utilization and is now fixed (683 rows), so that a later netlist
# keeps the frozen outline. Its own utilization is reported and held under 60%.
set site_width 0.054
set row_height 0.27
set bank_macro_width 16.72
set bank_macro_height 84.0
set channel_width 20.0
set core_rows 683
set utilization_limit 0.60
set margin 2.16

# Rows within a halo of a macro are cut. Macros that face logic or the
# core edge keep a gap wide enough that the rows left there are longer
# than 14 um, because shorter rows get no taps.
set halo 1.08
set gap 18.0

# Two macros never stand closer than one halo. A macro pin lies 48 nm
# inside its edge, and M4 keeps 72 nm from a wide shape such as the
# other macro's obstruction, so flush macros leave the corner pins no
# legal wire. One halo is 22 M4 and M5 tracks, and the two halos still
# cover the gap, so no row is left between the macros.
set macro_spacing $halo

set core_width [expr {ceil((8 * $bank_macro_width + 4 * $channel_width) / $site_width) * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "starting utilization %.1f%%" [expr {100 * $utilization}]]
if {$utilization > $utilization_limit} {
  error [format "starting utilization %.1f%% is over %.0f%% in the frozen outline" \
    [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "core %.3f x %.3f um (%.0f um2, aspect %.2f)" $core_width $core_height \
  [expr {$core_width * $core_height}] [expr {$core_width / $core_height}]]
if {max($core_width / $core_height, $core_height / $core_width) > 2.0} {
  error "the core is further from square than 2:1"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl

# Macro lookup
# Netlists name the macros by their wrapper path, with '.' or '/' between
# levels and escaped brackets in a flat netlist.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Spectrum bank
# Pair c holds channel c of both phases. The west macro of a pair is
# mirrored so that both pin edges face the channel between them, and
# neighbouring pairs stand back to back, one macro spacing apart.
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set bank_channel [expr {floor(($core_width - 8 * $bank_macro_width - 3 * $macro_spacing) / 4 * 1000) / 1000}]
set pair_pitch [expr {2 * $bank_macro_width + $bank_channel + $macro_spacing}]
set mouths {}
for {set chan 0} {$chan < 4} {incr chan} {
  set west [find_macro "u_spectrum\[./\]g_phase\\\[0\\\]\[./\]g_chan\\\[$chan\\\]\[./\]u_bank\[./\]u_macro$"]
  set east [find_macro "u_spectrum\[./\]g_phase\\\[1\\\]\[./\]g_chan\\\[$chan\\\]\[./\]u_bank\[./\]u_macro$"]
  set x [expr {$core_x0 + $chan * $pair_pitch}]
  place_at $west $x $core_y0 MY
  place_at $east [expr {$x + $bank_macro_width + $bank_channel}] $core_y0 R0
  lappend mouths [list [expr {$x + $bank_macro_width}] [expr {$x + $bank_macro_width + $bank_channel}]]
}
set bank_top [expr {$core_y0 + $bank_macro_height}]

# Band above the bank
# The framer, the forward FFT and their macros sit in the west of the band,
# the inverse FFT and overlap-add in the east, the floor estimator and
# excision in the middle, and the sequencer and registers under the north
# edge. A strip is kept free of macros for the latter.
set north_strip 18.0
set band_middle [expr {($bank_top + $core_y1 - $north_strip) / 2}]

# Framer staging pair, pins facing a channel of its own
set stage_0 [find_macro {u_framer[./]u_stage_0[./]u_macro$}]
set stage_1 [find_macro {u_framer[./]u_stage_1[./]u_macro$}]
set stage_width [expr {[[$stage_0 getMaster] getWidth] / double($dbu)}]
set stage_height [expr {[[$stage_0 getMaster] getHeight] / double($dbu)}]
set framer_x [expr {$core_x0 + $gap}]
set framer_channel $gap
set framer_y [expr {$band_middle - $stage_height / 2}]
if {$framer_y < $bank_top + $gap} {
  error "the band above the bank is too low for the framer's staging pair"
}
place_at $stage_0 $framer_x $framer_y MY
place_at $stage_1 [expr {$framer_x + $stage_width + $framer_channel}] $framer_y R0

# Delay lines of the two FFTs
# The forward FFT's 32x46 holds its first stage's delay line, next to the framer.
# The inverse FFT's feeds its last stage, and that stage and the
# overlap-add sit between its pins and the east edge.
set delay_fwd [find_macro {u_fft_fwd[./]u_delay[./]u_macro$}]
set delay_inv [find_macro {u_fft_inv[./]u_delay[./]u_macro$}]
set delay_width [expr {[[$delay_fwd getMaster] getWidth] / double($dbu)}]
set delay_height [expr {[[$delay_fwd getMaster] getHeight] / double($dbu)}]
set delay_y [expr {$band_middle - $delay_height / 2}]
place_at $delay_fwd [expr {$framer_x + 2 * $stage_width + $framer_channel + $gap}] $delay_y R0
place_at $delay_inv [expr {$core_x1 - 2 * $gap - $delay_width}] $delay_y MY

# Floor memory, over the backs of the two middle bank macros
# Its pins face east, towards excision and the inverse side.
set floor_ram [find_macro {u_floor[./]u_floor_ram[./]u_macro$}]
set floor_width [expr {[[$floor_ram getMaster] getWidth] / double($dbu)}]
set floor_x [expr {round(($core_x0 + 2 * $pair_pitch - ($macro_spacing + $floor_width) / 2) * 1000) / 1000.0}]
place_at $floor_ram $floor_x [expr {$bank_top + $macro_spacing}] MY

# Macro spacing
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}
set min_spacing [expr {round($macro_spacing * $dbu)}]
foreach first $macro_insts {
  foreach second [lrange $macro_insts [expr {[lsearch $macro_insts $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    set apart_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set apart_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($apart_x, $apart_y) < $min_spacing} {
      error "[$first getName] and [$second getName] stand closer than $macro_spacing um"
    }
  }
}

# Pins
# The bank covers the south edge except at the channel mouths, so the
# south pins enter through the mouths.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}
set pin_low [span [expr {$bank_top + 2.0}] [expr {$core_y1 - 2.0}]]
set_io_pin_constraint -pin_names [port_names {in_valid in_ready in_data[*]}] -region left:$pin_low
set_io_pin_constraint -pin_names [port_names {out_valid out_ready out_data[*] out_chan[*] out_last}] -region right:$pin_low
set_io_pin_constraint -pin_names [port_names {ahb_* hclk hresetn chirp_sync irq}] -region top:*

set mouth_pins [list \
  [port_names {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}] \
  [port_names {clk rst_n scan_in[2] scan_out[2] scan_in[3] scan_out[3]}] \
  [port_names {scan_en test_mode scan_in[4] scan_out[4] scan_in[5] scan_out[5]}] \
  [port_names {scan_in[6] scan_out[6] scan_in[7] scan_out[7]}]]
foreach mouth $mouths pins $mouth_pins {
  lassign $mouth low high
  set_io_pin_constraint -pin_names $pins -region bottom:[span [expr {$low + 2.0}] [expr {$high - 2.0}]]
}
place_pins -random -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 0.192

# Rows and taps
set tap_cell [lindex $::tech_cells(tap) 0]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Hold buffer room
# A soft blockage along each pin edge keeps global placement off it, and
# the hold and repair buffers of the macro inputs are legalized into it.
set pin_strip 3.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set strip [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $pin_strip}] $y1]
  } else {
    set strip [list [expr {$x0 - $halo - $pin_strip}] $y0 [expr {$x0 - $halo}] $y1]
  }
  create_blockage -region $strip -soft
}

write_db $pnr_dir/floorplan.odb
