# estimates to the joint detector and the tap denoiser
set_output_delay {*}$::clk_reference -max 3.4 [get_ports {est_valid est_data[*] est_cell[*] est_ant est_bin[*]}]
set_output_delay {*}$::clk_reference -min 0.0 [get_ports {est_valid est_data[*] est_cell[*] est_ant est_bin[*]}]
set_input_delay {*}$::clk_reference -max 3.4 [get_ports est_ready]
# inputs may change up to 0.15 ns before the mean register arrival (the chip's port registers clocked early)
set_input_delay {*}$::clk_reference -min -0.15 [get_ports est_ready]
