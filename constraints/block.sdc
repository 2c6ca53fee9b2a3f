# Derates, port budgets and crossings shared by every mode (ps, fF)

source /opt/signoff/sdc.tcl

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they are derated by 10% each way.
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46 fakeram7_256x32} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# sample input (west)
set_input_delay {*}$clk_outside -min 0 [get_ports {in_valid in_data*}]
set_input_delay {*}$clk_outside -max 376 [get_ports {in_valid in_data*}]
set_output_delay {*}$clk_outside -min 0 [get_ports in_ready]
set_output_delay {*}$clk_outside -max 376 [get_ports in_ready]

# sample output (east)
set_input_delay {*}$clk_outside -min 0 [get_ports out_ready]
set_input_delay {*}$clk_outside -max 424 [get_ports out_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports {out_valid out_data* out_chan* out_last}]
set_output_delay {*}$clk_outside -max 424 [get_ports {out_valid out_data* out_chan* out_last}]

# chirp control (north)
set_input_delay {*}$clk_outside -min 0 [get_ports chirp_sync]
set_input_delay {*}$clk_outside -max 470 [get_ports chirp_sync]
set_output_delay {*}$clk_outside -min 0 [get_ports irq]
set_output_delay {*}$clk_outside -max 470 [get_ports irq]

# AHB-Lite slave (north)
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_input_delay {*}$hclk_outside -max 1250 $ahb_inputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs

# scan chains (south)
# The test controller launches and captures the chains on the shift clock through its own registers,
# so each chain end gets 40% of its clock's period. Chain 7 holds the hclk registers.
set scan_clk [expr {0.4 * [get_property [get_clocks clk] period]}]
set scan_hclk [expr {0.4 * [get_property [get_clocks hclk] period]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -max $scan_clk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -max $scan_clk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -max $scan_hclk [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -max $scan_hclk [get_ports {scan_out[7]}]

# clock domain crossing
# clk and hclk come from unrelated sources.
set_clock_groups -asynchronous -allow_paths -group clk -group hclk
# Every crossing goes through a two-flop synchronizer or is held data qualified by one, so its
# delay is bounded to one clk period and its hold check has no meaning.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# resets
# Both resets assert asynchronously at the synchronizer flops and are released through them, so the
# path from each pin to those flops is bounded to its clock's period and has no hold relation.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports {rst_n hresetn}]
