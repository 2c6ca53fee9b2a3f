# Functional clocks with the test inputs free, for the implementation flow (ps, fF).
# With scan_en or test_mode held at 1 OpenSTA passes no edge through the clock gates, and the flow
# would leave shift hold on gated registers unrepaired, so this file sets no case analysis.

create_clock -name clk -period 941 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

source constraints/block.sdc

# test enables
# They settle several shift cycles before a capture, so the enable trees get the whole period.
set_input_delay 0 -clock clk [get_ports {scan_en test_mode}]
set_input_delay 0 -clock hclk -add_delay [get_ports {scan_en test_mode}]
