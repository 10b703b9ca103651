# parasitics of the routed design from the given rules, handed straight to the timer
proc ::extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# timing and limits repaired on parasitics from the given rules, then routed and extracted again, round by round;
# the limit margin is a percentage of each slew and capacitance limit
proc ::repair_routed {setup_margin hold_margin limit_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
        -extract_args [list -ext_model_file $rules] -more_rounds
}
