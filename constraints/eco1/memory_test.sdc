# memory test enable to the nine BIST enable pins
# The macros' Liberty gives these pins no setup or hold check, yet each switches every input of its port and its
# clock select. TEST changes only in a cycle in which no port is strobed, which an assertion in each memory wrapper
# checks in every bench run. Every path to the pins, from TEST's clock and through its clear alike, is bounded to
# one clock period from the launching edge, launch latency included, so the pins settle at least the macros' own
# clock latency (0.83 ns or more at the slow corner) before the macros take the next edge.
set bist_enable_pins [get_pins {*/A_BIST_EN */B_BIST_EN}]
set_max_delay [get_property [get_clocks clk] period] -to $bist_enable_pins
# The pins must not change before the macros have taken the launching edge. At the fast corner the latest macro
# clock arrival (under 0.5 ns) and the hold time of the macros' strobe pins (0.37 ns) are under 0.9 ns, so the bound
# is 1.0 ns at every corner. At the slow corner the same sum (1.0 and 0.93 ns) is met by the register tree's lead of
# about 1.3 ns over the memory clock branch, since TEST's clock arrives after 2.29 ns there.
set_min_delay 1.0 -to $bist_enable_pins
