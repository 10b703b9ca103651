# received spectrum from the fft engine
set_input_delay {*}$::clk_reference -max 3.0 [get_ports {rx_valid rx_last rx_data[*]}]
# inputs may change up to 0.15 ns before the mean register arrival (the chip's port registers clocked early)
set_input_delay {*}$::clk_reference -min -0.15 [get_ports {rx_valid rx_last rx_data[*]}]
set_output_delay {*}$::clk_reference -max 3.0 [get_ports rx_ready]
set_output_delay {*}$::clk_reference -min 0.0 [get_ports rx_ready]
