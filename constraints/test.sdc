# scan chains 0 to 6 and the test controls on clk
set_input_delay {*}$::clk_reference -max [expr {0.4 * $::clk_period}] [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$::clk_reference -min 0.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$::clk_reference -max [expr {0.4 * $::clk_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$::clk_reference -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# chain 7 on pclk
set_input_delay {*}$::pclk_reference -max [expr {0.4 * $::pclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$::pclk_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$::pclk_reference -max [expr {0.4 * $::pclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$::pclk_reference -min 0.0 [get_ports {scan_out[7]}]

# test controls left free also reach pclk registers
if {$::test_inputs_free} {
    set_input_delay {*}$::pclk_reference -max [expr {0.4 * $::pclk_period}] -add_delay [get_ports {scan_en test_mode}]
    set_input_delay {*}$::pclk_reference -min 0.0 -add_delay [get_ports {scan_en test_mode}]

    # scan_en and test_mode change only with both clocks stopped or in shift, where both run at one period, so each
    # domain times them against its own clock alone
    set_false_path -from [get_clocks clk] -through [get_ports {scan_en test_mode}] -to [get_clocks pclk]
    # the same for the other direction
    set_false_path -from [get_clocks pclk] -through [get_ports {scan_en test_mode}] -to [get_clocks clk]
}
