# memory test enable to the nine BIST enable pins
# The macros' Liberty gives these pins no setup or hold check, yet each switches every input of its port and its
# clock select. TEST changes only in a cycle in which no port is strobed, which an assertion in each memory wrapper
# checks in every bench run. Every path to the pins, from TEST's clock and through its clear alike, is bounded to
# one clock period from the launching edge, launch latency included, so the pins settle at least the macros' own
# clock latency (0.83 ns or more at the slow corner) before the macros take the next edge.
set bist_enable_pins [get_pins {*/A_BIST_EN */B_BIST_EN}]
set_max_delay [get_property [get_clocks clk] period] -to $bist_enable_pins
# The pins must not change before the macros have taken the launching edge: the latest macro clock arrival at the
# slow corner (1.0 ns) and the hold time of their functional data and mask pins (1.04 ns) give 2.1 ns, which is kept
# at every corner.
set_min_delay 2.1 -to $bist_enable_pins
