# parasitics of the routed design, handed straight to the timer
proc ::extract_for_timing {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

# timing and limits repaired on extracted parasitics, then routed and extracted again, round by round
proc ::repair_routed {hold_margin} {
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $::env(RCX_RULES)] -more_rounds
}
