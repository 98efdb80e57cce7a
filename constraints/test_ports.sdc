set test_outside [at_mean_arrival test_clk]

# TAP, scan chains and mode pins, west edge
set test_inputs [get_ports {tms tdi test_mode scan_en}]
set_input_delay {*}$test_outside -max 2000 $test_inputs
set_input_delay {*}$test_outside -min 0 $test_inputs

set test_outputs [get_ports {tdo scan_out*}]
set_output_delay {*}$test_outside -max 2000 $test_outputs
set_output_delay {*}$test_outside -min 0 $test_outputs
