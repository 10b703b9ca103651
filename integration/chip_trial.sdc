# core and apb clocks
create_clock -name clk -period 7.512 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The block's models were written under its own constraints, which set the same derates, so its arcs are taken
# as they stand.
set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
set_timing_derate -late -cell_delay 1.0 [get_cells u_block]

# functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
