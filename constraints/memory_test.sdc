# memory test enable to the nine BIST enable pins
# The macros' Liberty gives these pins no setup or hold check, yet each switches every input of its port and its
# clock select. TEST changes only in a cycle in which no port is strobed, which an assertion in each memory wrapper
# checks in every bench run. Each pin is checked against the rising edge at the clock pin of its own port, so that
# the check follows that macro's clock arrival at every corner.

# strobe margins by corner
# These are the largest setup and hold in the tables of the strobe pins (MEN, WEN, REN and their BIST pins, equal in
# both macros) of the loaded Liberty. A session that loads several corners takes the largest.
set strobe_margins {slow {0.974 0.939} typ {0.689 0.677} fast {0.505 0.493}}
set strobe_setup 0.0
set strobe_hold 0.0
set strobe_corners 0
foreach strobe_library [get_libs RM_IHPSG13_*_bist_*] {
    if {[regexp {_(slow|typ|fast)_} [get_name $strobe_library] -> strobe_corner]} {
        lassign [dict get $strobe_margins $strobe_corner] setup_margin hold_margin
        set strobe_setup [expr {max($strobe_setup, $setup_margin)}]
        set strobe_hold [expr {max($strobe_hold, $hold_margin)}]
        incr strobe_corners
    }
}
if {$strobe_corners == 0} {
    error "no SRAM Liberty of a known corner is loaded, so the BIST enable pins have no margins"
}

# The timer takes a data check as a zero-cycle check, setup against the same edge at the clock pin and hold against
# the edge before, so one clock period comes off the setup margin and goes onto the hold margin. The pins then
# settle before the macro's next edge and change only after the macro has taken the launching edge. No maximum or
# minimum delay is kept on these pins, because a path delay exception at an endpoint replaces its data check, and
# the setup check is tighter than a maximum delay of one period.
set bist_period [get_property [get_clocks clk] period]
foreach bist_enable_pin [get_pins {*/A_BIST_EN */B_BIST_EN}] {
    set bist_clock_pin [get_pins [string map {_BIST_EN _CLK} [get_full_name $bist_enable_pin]]]
    set_data_check -rise_from $bist_clock_pin -to $bist_enable_pin -setup [expr {$strobe_setup - $bist_period}]
    set_data_check -rise_from $bist_clock_pin -to $bist_enable_pin -hold [expr {$strobe_hold + $bist_period}]
}
