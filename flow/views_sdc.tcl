foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF_FILE)

# functional mode on the built tree, with the input drivers, as sign-off reads it
set ::env(TEST_INPUTS_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(SDC_OUT)
