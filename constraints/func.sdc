set constraints [file dirname [info script]]
set ::clk_period 7.512
set ::pclk_period 20.0
set ::crossing_bound $::clk_period
source [file join $constraints clocks.sdc]

# The flow sets TEST_INPUTS_FREE to 1 so that placement and the tree see the shift paths too, and sign-off holds
# the test inputs by case analysis.
set ::test_inputs_free [expr {[info exists ::env(TEST_INPUTS_FREE)] && $::env(TEST_INPUTS_FREE) == 1}]
if {!$::test_inputs_free} {
    # functional mode: the reset synchronizers drive the resets
    set_case_analysis 0 [get_ports test_mode]
    # functional mode: scan flops capture their functional data and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
}

source [file join $constraints electrical.sdc]

source /opt/signoff/sdc.tcl
set ::clk_reference [at_mean_arrival clk]
set ::pclk_reference [at_mean_arrival pclk]

source [file join $constraints spectrum.sdc]
source [file join $constraints estimates.sdc]
source [file join $constraints profile.sdc]
source [file join $constraints apb.sdc]
source [file join $constraints test.sdc]
source [file join $constraints memory_test.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]
