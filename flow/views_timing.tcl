proc fail {message} {
    puts "views: FAIL: $message"
    exit 1
}

# one corner's libraries alone
# With several corners in one session the fast model takes the slow clock-to-output, which hides hold misses in
# the chip.
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(DATABASE)
set design [[ord::get_db_block] getName]

# Parasitics come before the constraints, so that the port budgets find their reference register on the routed
# tree as sign-off does.
read_spef $::env(SPEF_FILE)

# functional constraints without input drivers
# The model's arcs start at the block's own pins, and a driving cell in the constraints would be counted into
# every one of them, the clock port's into every check and clock-to-output arc. The timer has no command that
# takes a driving cell back, so the command does nothing while the constraints are read.
set ::env(TEST_INPUTS_FREE) 0
set ::clock_tree_built 1
rename set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {
    puts "views: input driver left out: -lib_cell [lindex $args [expr {[lsearch $args -lib_cell] + 1}]]"
}
read_sdc $::env(SDC_FILE)
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# The timer keeps the reduced nets that the constraints' arrival queries built, and a load set after them is not
# seen until the parasitics are read again.
read_spef $::env(SPEF_FILE)

# Ports without a driver arrive with neither slew nor delay of their own, the clock port too.
with_output_to_variable text {
    report_checks -from [get_ports rx_valid] -format full_clock_expanded -fields slew -digits 4
}
set rows [regexp -all -inline -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+[\^v]\s+(\S+) \(in\)$} $text]
if {[llength $rows] < 9} { fail "no clk and rx_valid port rows on the path from rx_valid" }
foreach {row slew delay port} $rows {
    if {$slew != 0 || $delay != 0} {
        fail "the port $port has a slew of $slew ns and a delay of $delay ns, so an input driver is still counted"
    }
}
puts "views: [expr {[llength $rows] / 4}] port rows without slew or delay, no input driver"

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $design $::env(LIBERTY_FILE)

# one path on these parasitics against the routed design's own extraction
# The repair after routing extracts with the same scaled rules and hands the result straight to the timer, so
# the written parasitics must give its delays.
if {[info exists ::env(CHECK_RULES)] && $::env(CHECK_RULES) ne ""} {
    with_output_to_variable text {report_checks -path_delay max -sort_by_slack -format full -digits 4}
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
        || ![regexp {([-0-9.]+)\s+data arrival time} $text -> written]} {
        fail "no worst setup path on the written parasitics"
    }
    source $::env(ROUTED_REPAIR_HOOK)
    source [file join [file dirname [info script]] views_cuts.tcl]
    ::extract_for_timing $::env(CHECK_RULES)
    with_output_to_variable text [list report_checks -path_delay max -from $start -to $end -format full -digits 4]
    if {![regexp {([-0-9.]+)\s+data arrival time} $text -> extracted]} {
        fail "no path from $start to $end on the routed design's extraction"
    }
    set difference [expr {abs($written - $extracted)}]
    puts [format "views: %s to %s arrives at %.4f ns on the written parasitics and %.4f ns on the routed design's\
        extraction" $start $end $written $extracted]
    if {$difference > $::env(CHECK_TOLERANCE)} {
        fail [format "the written parasitics are %.4f ns off the routed design's extraction" $difference]
    }
}
