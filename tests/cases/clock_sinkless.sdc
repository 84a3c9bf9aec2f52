# CLOCKS
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name lane_clk0 -period 8012.8 [get_ports lane_clk0]
create_clock -name lane_clk1 -period 8012.8 [get_ports lane_clk1]
create_clock -name lane_clk2 -period 8012.8 [get_ports lane_clk2]
# Put on the lane's reset port, which reaches no clock pin, so lane_clk3 has no sinks and its registers no clock.
create_clock -name lane_clk3 -period 8012.8 [get_ports lane_rst_n3]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
# A virtual clock that the specification does not have
create_clock -name pll_clk -period 941.176

# MODE
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
