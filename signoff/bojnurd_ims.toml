include = ["signoff/bojnurd_ims.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/bojnurd_ims.v"
odb = "build/pnr/final.odb"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }

# Ports that the specification leaves to the block: clocks, resets and test pins, and the shift mode
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "hresetn"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.376]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "chirp_sync"
modes = ["shift"]
input_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.47]
load_ff = 10

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "hresetn asserts asynchronously at both flops of u_hrst_sync (ims_reset_sync) and is released through them, so the register logic is released at the second hclk edge after the pin rises. The first stage also drives logic, as the design review R3 fix requires: it gates ahb_hreadyout high and ahb_hrdata to 0 during hresetn, and it keeps an address phase taken at the first edge after the pin rises. The reset scheme's chain rule does not allow that, so this entry is not verified by structure. The unit testbench releases hresetn at 49 phases of hclk with an address phase at the first edge."

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "rst_n asserts asynchronously at both flops of u_rst_sync (ims_reset_sync) and is released through them, so the clk logic is released at the second clk edge after the pin rises. The first stage also lets the sequencer keep a chirp_sync sampled at the first edge (design review R3), and the released output gates in_ready and out_valid after their flops (design review R4). The reset scheme's chain rule does not allow the first stage to feed logic, so this entry is not verified by structure. The top-level testbench covers it in its rst run."

[[crossing]]
scheme = "reset"
from = ["u_cdc.clk_held", "u_cdc.hclk_held"]
reason = "Each domain's reset state, registered in its own clock, reaches the other domain through a two-flop ims_sync (u_cdc.u_clk_held_sync, u_cdc.u_hclk_held_sync). ims_cdc returns its handshakes to idle only while both domains are seen in reset, sends no message while the clk side is seen in reset, and takes none while hclk is seen in reset. The RTL registers !rst_n twice in clk (clk_held for this crossing, clk_reset_seen for the clk side's own use); synthesis merges the two equal registers into one and keeps the name u_cdc.clk_held (read in the netlist of 375cd64), which drives u_clk_held_sync in the RTL and the netlist alike."

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge"]
reason = "Level request (hclk) and acknowledge (clk) of the configuration and interrupt message path, each through a two-flop ims_sync (u_cdc.u_request_sync, u_cdc.u_acknowledge_sync). Four-phase: each level holds until the other side has answered it."

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.snapshot_request", "u_cdc.snapshot_acknowledge"]
reason = "Level request (clk) and acknowledge (hclk) of the status snapshot path, each through a two-flop ims_sync (u_cdc.u_snapshot_request_sync, u_cdc.u_snapshot_acknowledge_sync). Four-phase, as the message path."

[[crossing]]
scheme = "qualified"
from = ["u_cdc.transfer_*"]
reason = "Message transfer register, loaded in hclk only at a send while the message handshake is idle, so it holds from before the request rises until the acknowledge has come back. The power-on reset, while both domains are seen in reset, also loads it with the default configuration, and the clk side takes nothing then. The clk side copies it into c_mode to c_irq_clear, and sets c_cfg_valid or c_irq_valid, only in the cycle where the synchronized request is high, its acknowledge is still low, and the registered copies of its own reset (clk_reset_seen, which the netlist merges with clk_held, and clk_stopped) are low."

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_irq", "u_cdc.snapshot_status", "u_cdc.snapshot_chirps", "u_cdc.snapshot_aborts", "u_cdc.snapshot_dropped", "u_cdc.snapshot_excised"]
reason = "Status snapshot register, loaded in clk only when the snapshot handshake is idle, so it holds until the acknowledge has come back. The hclk side copies it into h_st_* only in the cycle where the synchronized request is high and its acknowledge is still low."

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_htrans[0]", "ahb_haddr[1]", "ahb_haddr[0]", "ahb_hwdata[31]", "ahb_hwdata[30]", "ahb_hwdata[29]", "ahb_hwdata[28]", "ahb_hwdata[27]", "ahb_hwdata[26]", "ahb_hwdata[25]", "ahb_hwdata[24]", "ahb_hwdata[23]", "ahb_hwdata[22]", "ahb_hwdata[21]", "ahb_hwdata[20]", "ahb_hwdata[19]", "ahb_hwdata[18]", "ahb_hwdata[17]", "ahb_hwdata[16]"]
reason = "every access is a word access to a register of at most 16 bits, so the interface ignores these bits"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave always answers OKAY"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# Runs that start flops without a reset from the bench and check schedules inside
# the design. They need the RTL's names, so they stay out of design.json's bench.
[[extra_bench]]
top = "bojnurd_ims_tb"
files = ["tb/ims_tb_pkg.sv", "tb/bojnurd_ims_tb.sv", "tb/ims_tb_inside.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=porst", "+test=rstcfg", "+test=commitwait", "+test=newtarget"]
