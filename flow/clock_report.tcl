# late clk arrival at the slow corner, from the clock port, at every register and memory clock pin
proc ::clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    return ""
}

proc ::report_clock_arrivals {title} {
    set source [::clock_arrival [get_ports clk]]
    set memory_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend memory_cells [$inst getName]
        }
    }
    set registers {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[get_full_name [get_cells -of_objects $pin]] in $memory_cells} continue
        set arrival [::clock_arrival $pin]
        if {$arrival ne ""} {
            dict set registers [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $source}]
        }
    }
    set memories {}
    foreach cell $memory_cells {
        foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
            if {![get_property $pin is_register_clock]} continue
            set arrival [::clock_arrival $pin]
            if {$arrival ne ""} {
                dict set memories [get_full_name $pin] [expr {$arrival - $source}]
            }
        }
    }
    set times [dict values $registers]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set lines [list "clk arrivals, $title, late at the slow corner"]
    lappend lines [format "  flip-flops %d from %.3f to %.3f ns, mean %.3f ns" [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    if {[dict size $memories]} {
        set early [dict values $memories]
        lappend lines [format "  memory clock pins %d from %.3f to %.3f ns, lead on the mean %.3f to %.3f ns" \
            [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
            [expr {$mean - [tcl::mathfunc::max {*}$early]}] [expr {$mean - [tcl::mathfunc::min {*}$early]}]]
    }

    # registers of the clk interfaces, against the mean
    set inputs [get_ports {rx_valid rx_last rx_data[*] est_ready prof_valid prof_noise prof_data[*] prof_cell[*] prof_bin[*]}]
    set outputs [get_ports {rx_ready est_valid est_data[*] est_cell[*] est_ant est_bin[*] prof_ready}]
    set port_cells {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
        if {[string first / [get_full_name $pin]] >= 0} {
            lappend port_cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
    set worst 0.0
    set worst_cell ""
    foreach cell [lsort -unique $port_cells] {
        if {![dict exists $registers $cell]} continue
        set gap [expr {abs([dict get $registers $cell] - $mean)}]
        if {$gap > $worst} {
            set worst $gap
            set worst_cell $cell
        }
    }
    lappend lines [format "  port registers %d, farthest from the mean by %.3f ns at %s" \
        [llength [lsort -unique $port_cells]] $worst $worst_cell]

    foreach line $lines {
        puts "clock: $line"
    }
    set stream [open $::env(REPORTS_DIR)/clock_arrivals.rpt a]
    puts $stream [join $lines \n]
    close $stream

    set summary [dict create register_mean $mean register_latest [tcl::mathfunc::max {*}$times]]
    if {[dict size $memories]} {
        dict set summary memory_latest [tcl::mathfunc::max {*}[dict values $memories]]
    }
    return $summary
}

# a report appended to a file under a title
proc ::report_to {file title command} {
    with_output_to_variable text $command
    set stream [open $file a]
    puts $stream "$title\n"
    puts $stream $text
    close $stream
}
