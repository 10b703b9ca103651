proc fail {message} {
    puts "trial: FAIL: $message"
    exit 1
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(BLOCK_VIEWS)
set flow [file join [file dirname [info script]] .. flow]
set work $::env(WORK)

# one corner's libraries alone
# With both corners in one session the fast model would take the slow clock-to-output and hide hold misses.
set corner $::env(CORNER)
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $views/charente_ce_$corner.lib

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/charente_ce.lef
read_def $::env(DEF_FILE)
if {[get_cells u_block] eq ""} { fail "no block instance u_block in $::env(DEF_FILE)" }

# parasitics of the routed top, with the capacitance of the corner scaled as the block's sign-off scales it
set ::env(TECH_LEF) $platform/lef/sg13g2_tech.lef
source $flow/views_cuts.tcl
if {![dict exists $::env(CORNER_SCALES) $corner]} { fail "no capacitance scale for the corner $corner" }
set scale [dict get $::env(CORNER_SCALES) $corner]
set rules $work/rcx_$corner.rules
puts [exec python3 $flow/scale_rules.py $platform/rcx_patterns.rules $rules --factor $scale]
extract_parasitics -ext_model_file $rules
write_spef $work/chip_trial_$corner.spef
read_spef $work/chip_trial_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# worst paths through the block's pins, for the record
report_checks -path_delay max -through [get_pins u_block/*] -format full_clock_expanded -digits 3
report_checks -path_delay min -through [get_pins u_block/*] -format full_clock_expanded -digits 3

# block pins of each port group
set groups {
    rx   {rx_valid rx_ready rx_data[*] rx_last}
    est  {est_valid est_ready est_data[*] est_cell[*] est_ant est_bin[*]}
    prof {prof_valid prof_ready prof_data[*] prof_cell[*] prof_bin[*] prof_noise}
    apb  {psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr}
}

# worst path of one kind at a block pin: slack, and the time at the pin (arrival at an input, required time at an
# output)
proc worst_path {pin direction delay} {
    if {$direction eq "input"} {
        set ends [find_timing_paths -to $pin -path_delay $delay]
    } else {
        set ends [find_timing_paths -through $pin -path_delay $delay]
    }
    if {![llength $ends]} { return {} }
    set end [lindex $ends 0]
    foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] ne [get_full_name $pin]} continue
        if {$direction eq "input"} {
            return [list [get_property $end slack] [get_property $point arrival]]
        }
        return [list [get_property $end slack] [get_property $point required]]
    }
    fail "the path at [get_full_name $pin] does not pass the pin"
}

# early and late arrival of a clock's rising edge at a pin
proc clock_pin_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
        fail "no rising $clock edge at [get_full_name $pin]"
    }
    return [list $early $late]
}

set report [open $::env(REPORT) w]
puts $report "corner $corner"
foreach clock {clk pclk} {
    lassign [clock_pin_arrival [get_pins u_block/$clock] $clock] early late
    puts $report [format "clock %s %.4f %.4f %.4f" $clock [get_property [get_clocks $clock] period] $early $late]
}

# clock at the top's port registers, midway between early and late as the budgets' reference is
foreach clock {clk pclk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match u_block/* [get_full_name $pin]]} continue
        lassign [clock_pin_arrival $pin $clock] early late
        lappend arrivals [expr {($early + $late) / 2}]
    }
    if {![llength $arrivals]} { fail "no register on $clock" }
    puts $report [format "registers %s %d %.4f %.4f %.4f" $clock [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::max {*}$arrivals]]
}

# Slacks are read with the clock uncertainty of the constraints, and the times at the pins without it, because the
# block's own timing has already taken it from the budgets.
set rows {}
foreach {group patterns} $groups {
    foreach pin [get_pins -of_objects [get_cells u_block] -filter "direction != internal"] {
        set name [get_property $pin lib_pin_name]
        set matched 0
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { set matched 1 }
        }
        if {!$matched} continue
        set direction [get_property $pin direction]
        set clock [expr {$group eq "apb" ? "pclk" : "clk"}]
        dict set rows $name [list $pin $direction $clock]
    }
}
if {![dict size $rows]} { fail "no block pin of the port groups was found" }

foreach {name row} $rows {
    lassign $row pin direction clock
    dict set slacks $name [list [worst_path $pin $direction max] [worst_path $pin $direction min]]
}
set_clock_uncertainty 0 [all_clocks]
foreach {name row} $rows {
    lassign $row pin direction clock
    lassign [dict get $slacks $name] setup hold
    set late [worst_path $pin $direction max]
    set early [worst_path $pin $direction min]
    set short [expr {$direction eq "input" ? "in" : "out"}]
    if {![llength $setup] || ![llength $hold] || ![llength $late] || ![llength $early]} {
        puts $report "pin $name $short $clock - - - -"
        continue
    }
    puts $report [format "pin %s %s %s %.4f %.4f %.4f %.4f" $name $short $clock \
        [lindex $setup 0] [lindex $hold 0] [lindex $late 1] [lindex $early 1]]
}
puts $report "end"
close $report
puts "trial: $corner corner, [dict size $rows] block pins written to $::env(REPORT)"
