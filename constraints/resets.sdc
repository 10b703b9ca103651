# resets
set_input_delay {*}$::clk_reference -max [expr {0.4 * $::clk_period}] [get_ports rst_n]
set_input_delay {*}$::clk_reference -min 0.0 [get_ports rst_n]
set_input_delay {*}$::pclk_reference -max [expr {0.4 * $::pclk_period}] [get_ports presetn]
set_input_delay {*}$::pclk_reference -min 0.0 [get_ports presetn]

# rst_n is asserted asynchronously and released through reset synchronizers, so its paths are bounded, not timed
# against clk; the bound keeps the reset network short
set_max_delay $::crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# no removal check on an asynchronous reset
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous in the same way
set_max_delay $::crossing_bound -ignore_clock_latency -from [get_ports presetn]
# no removal check on an asynchronous reset
set_false_path -hold -from [get_ports presetn]
