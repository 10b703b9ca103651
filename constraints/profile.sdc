# profile return from the tap denoiser
set_input_delay {*}$::clk_reference -max 3.8 [get_ports {prof_valid prof_noise prof_data[*] prof_cell[*] prof_bin[*]}]
# inputs may change up to 0.15 ns before the mean register arrival (the chip's port registers clocked early)
set_input_delay {*}$::clk_reference -min -0.15 [get_ports {prof_valid prof_noise prof_data[*] prof_cell[*] prof_bin[*]}]
set_output_delay {*}$::clk_reference -max 3.8 [get_ports prof_ready]
set_output_delay {*}$::clk_reference -min 0.0 [get_ports prof_ready]
