source constraints/func.sdc

# Clock groups between lane 0 and the core take the bound off its Gray pointer, which the report must refuse.
set_clock_groups -asynchronous -group lane_clk0 -group core_clk
