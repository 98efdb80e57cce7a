# Every path between the three asynchronous clocks ends in a synchronizer, or in held data that a
# synchronized flag qualifies. Each is bounded by one period of the faster clock, which keeps the
# bits of a held word together, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks test_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks test_clk]
set_max_delay 2500 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks fabric_clk]
set_max_delay 2500 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks test_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks test_clk]
