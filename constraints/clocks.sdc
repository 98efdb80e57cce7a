source [file dirname [info script]]/period.sdc

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# test clock
create_clock -name test_clk -period 5000 [get_ports tck]
set_clock_uncertainty -setup 75 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]
