# the early memory clock branch keeps to Metal4 and Metal5
set_net_routing -layers Metal4-Metal5 [get_nets clk_memory_*]
