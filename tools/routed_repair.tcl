# parasitics of the routed design, handed straight to the timer
proc ::extract_for_timing {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

# timing and limits repaired on extracted parasitics, then routed and extracted again, round by round; the limit
# margin is a percentage of each slew and capacitance limit
proc ::repair_routed {setup_margin hold_margin limit_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
        -extract_args [list -ext_model_file $::env(RCX_RULES)] -more_rounds
}
