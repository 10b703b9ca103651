proc fail {message} {
    puts "trial: FAIL: $message"
    exit 1
}

set views $::env(BLOCK_VIEWS)
set corner $::env(CORNER)

# the block as delivered: netlist, parasitics and constraints, with one corner's cell and memory libraries
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_verilog $views/charente_ce.v
link_design charente_ce
read_spef $views/charente_ce_$corner.spef
set sdc $views/charente_ce.sdc
read_sdc $sdc

# The port budgets of the delivered constraints count from a reference register of each clock, near the mean
# clock arrival of its registers. Its arrival, midway between early and late, is the reference of the budgets.
set stream [open $sdc]
set text [read $stream]
close $stream
set report [open $::env(REPORT) w]
puts $report "corner $corner"
foreach clock {clk pclk} {
    set pattern [format {-clock \[get_clocks \{%s\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
    set names [lsort -unique [lmap {line name} [regexp -all -inline -- $pattern $text] { set name }]]
    if {[llength $names] != 1} { fail "$sdc: want one reference register of $clock, found [llength $names]" }
    set pin [get_pins [lindex $names 0]]
    if {$pin eq ""} { fail "the reference register [lindex $names 0] is not in the netlist" }
    with_output_to_variable arrivals [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $arrivals -> early late]} {
        fail "no rising $clock edge at [lindex $names 0]"
    }
    with_output_to_variable arrivals [list report_arrival -digits 4 [get_ports $clock]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $arrivals -> port_early port_late]} {
        fail "no rising $clock edge at the port $clock"
    }
    set reference [expr {($early + $late) / 2 - ($port_early + $port_late) / 2}]
    puts $report [format "reference %s %.4f %s" $clock $reference [lindex $names 0]]
}
puts $report "end"
close $report
puts "trial: $corner corner, references written to $::env(REPORT)"
