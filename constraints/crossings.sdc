# bridge reset into clk
# The pclk side's bridge reset enters clk only through the two stages of u_cbridge_reset, so its path is bounded
# like any other crossing.
set_max_delay $::crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_pins {u_cbridge_reset/stage1_q*/D}]
# no hold check into the reset synchronizer's first stage
set_false_path -hold -from [get_clocks pclk] -to [get_pins {u_cbridge_reset/stage1_q*/D}]

# apb request into clk
# The request toggle is sampled by a two-flop synchronizer, so its path is bounded to one clk period and has no
# hold check.
set_max_delay $::crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_pins {u_apb.u_request_sync/stage1_q*/D}]
# no hold check into the synchronizer's first stage
set_false_path -hold -from [get_clocks pclk] -to [get_pins {u_apb.u_request_sync/stage1_q*/D}]

# The held address, data and direction are stable from before the request toggles until the acknowledge returns,
# and the core captures them only after the toggle has passed its synchronizer. Bounding them to one clk period
# keeps their skew below the synchronizer's delay.
set_max_delay $::crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_pins {u_apb.core_addr_q*/D u_apb.core_wdata_q*/D u_apb.core_write_q*/D}]
# held request data has no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_pins {u_apb.core_addr_q*/D u_apb.core_wdata_q*/D u_apb.core_write_q*/D}]

# core acknowledge and status into pclk
# The acknowledge toggle and the busy, ready and frame error bits each pass a two-flop synchronizer.
set_max_delay $::crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_apb.u_acknowledge_sync/stage1_q*/D u_apb.u_busy_sync/stage1_q*/D u_apb.u_ready_sync/stage1_q*/D u_apb.u_frame_error_sync/stage1_q*/D}]
# no hold check into the synchronizers' first stages
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_apb.u_acknowledge_sync/stage1_q*/D u_apb.u_busy_sync/stage1_q*/D u_apb.u_ready_sync/stage1_q*/D u_apb.u_frame_error_sync/stage1_q*/D}]

# The response data and error are held from before the acknowledge toggles until the next request, and prdata and
# pslverr take them only after the toggle has passed its synchronizer.
set_max_delay $::crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_apb.prdata*/D u_apb.pslverr*/D}]
# held response has no hold check
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_apb.prdata*/D u_apb.pslverr*/D}]
