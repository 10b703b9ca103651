set constraints [file dirname [info script]]
set ::clk_period 50.0
set ::pclk_period 50.0
set ::crossing_bound $::clk_period
source [file join $constraints clocks.sdc]

# scan shift: the resets come from their pins
set_case_analysis 1 [get_ports test_mode]
# scan shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints electrical.sdc]

source /opt/signoff/sdc.tcl
set ::clk_reference [at_mean_arrival clk]
set ::pclk_reference [at_mean_arrival pclk]

# every port at 40% of the shift period, on the clock of its interface
set clk_inputs [get_ports {rx_valid rx_last rx_data[*] est_ready prof_valid prof_noise prof_data[*] prof_cell[*] prof_bin[*] scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {rx_ready est_valid est_data[*] est_cell[*] est_ant est_bin[*] prof_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set pclk_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[7]}]
set pclk_outputs [get_ports {prdata[*] pready pslverr scan_out[7]}]
set_input_delay {*}$::clk_reference -max [expr {0.4 * $::clk_period}] $clk_inputs
set_input_delay {*}$::clk_reference -min 0.0 $clk_inputs
set_output_delay {*}$::clk_reference -max [expr {0.4 * $::clk_period}] $clk_outputs
set_output_delay {*}$::clk_reference -min 0.0 $clk_outputs
set_input_delay {*}$::pclk_reference -max [expr {0.4 * $::pclk_period}] $pclk_inputs
set_input_delay {*}$::pclk_reference -min 0.0 $pclk_inputs
set_output_delay {*}$::pclk_reference -max [expr {0.4 * $::pclk_period}] $pclk_outputs
set_output_delay {*}$::pclk_reference -min 0.0 $pclk_outputs

source [file join $constraints resets.sdc]
source [file join $constraints memory_test.sdc]
source [file join $constraints crossings.sdc]
