# resets
# rst_n is asserted asynchronously and released through reset synchronizers, so it has no input delay and its
# paths are bounded instead of timed against clk
set_max_delay $::crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# no removal check on an asynchronous reset
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous in the same way
set_max_delay $::crossing_bound -ignore_clock_latency -from [get_ports presetn]
# no removal check on an asynchronous reset
set_false_path -hold -from [get_ports presetn]
