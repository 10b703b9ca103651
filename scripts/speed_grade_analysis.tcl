proc fail {message} {
    puts "speed_grade: FAIL: $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    if {![file readable $::env($name)]} { fail "$name: cannot read $::env($name)" }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    return $path
}

# corner views: the flow's cell Liberty, as sign-off reads it, and the kit's memories
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set corner slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} { set corner $::env(CORNER) }
if {![dict exists $corners $corner]} { fail "unknown corner $corner (slow or fast)" }
lassign [dict get $corners $corner] cell_corner macro_corner

if {![info exists ::env(OUT)] || $::env(OUT) eq ""} { fail "OUT is not set (the folder for the tables)" }
set out $::env(OUT)
if {![info exists ::env(PERIOD)] || ![string is double -strict $::env(PERIOD)]} { fail "PERIOD is not a clk period in ns" }
set period $::env(PERIOD)
set sdc constraints/func.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} { set sdc $::env(SDC) }
set spef [input SPEF]

# endpoints under this setup slack are classified, so that a class that does not fail still shows its worst slack
set near 3.0
if {[info exists ::env(NEAR)] && $::env(NEAR) ne ""} { set near $::env(NEAR) }
if {![string is double -strict $near] || $near < 0} { fail "NEAR is not a slack of 0 ns or more" }

# The kit's own cell Liberty gives pin capacitance ranges, whose upper end the timer takes for setup, and read
# 0.13 ns less setup slack than sign-off on release 2.0.1's worst path. The flow's copy, which sign-off reads, has
# the nominal values.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty [readable $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro $macros { read_liberty [readable $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib] }

read_lef [readable $platform/lef/sg13g2_tech.lef]
read_lef [readable $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
foreach macro $macros { read_lef [readable $kit/sg13g2_sram/lef/$macro.lef] }
read_def [input DEF]
if {[ord::get_db_block] eq "NULL"} { fail "no design was read" }

# Parasitics come before the constraints, as sign-off reads them, so that the port budgets take their reference
# register from the extracted clock tree.
read_spef $spef

# With the log of the reset clear path check of the same corner and constraints, the session takes the worst path of
# that check apart instead. Clear arcs are followed only here, because sign-off does not follow them.
set clear_log ""
if {[info exists ::env(CLEAR_PATH_LOG)] && $::env(CLEAR_PATH_LOG) ne ""} {
    set clear_log [input CLEAR_PATH_LOG]
    set ::sta_preset_clear_arcs_enabled 1
}

# functional mode, as sign-off times it
set ::env(TEST_INPUTS_FREE) 0
set ::clock_tree_built 1
read_sdc [readable $sdc]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

set clk_period [get_property [get_clocks clk] period]
if {abs($clk_period - $period) > 1e-4} { fail "the constraints give clk a period of $clk_period ns, not $period ns" }

# a SPEF of another layout leaves driven nets without parasitics; ports that drive nothing have none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> \
        count listed partial]} {
    fail "no annotation counts in: [string trim $annotation]"
}
set unannotated {}
foreach name [lsearch -all -inline -not -exact [lmap line [split $listed \n] { string trim $line }] {}] {
    set driver [get_ports -quiet $name]
    if {$driver eq ""} { set driver [get_pins -quiet $name] }
    set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} { fail "[llength $unannotated] driven nets have no parasitics in $spef (first [lindex $unannotated 0])" }
if {$partial > 0} { fail "$partial drivers have only part of their parasitics in $spef" }

# pipeline stages of the solver, by the names that the solver stage check uses
source [file join [file dirname [info script]] solver_stage_names.tcl]

# the profile read through the loader's reciprocal and noise product into the normalizer's diagonal sum
set chain_starts {u_prof0 u_prof1 u_loader u_smoother}
set chain_ends {^u_loader\.|^u_normalizer\.loaded_}

set classes [concat {"port paths" "memory read capture" "macro inputs" "clock gate enables"} \
    [lmap {stage pattern} $stages { string cat "solver: " $stage }] {"profile-to-diagonal chain" "other"}]

proc unit {name} {
    if {$name eq ""} { return port }
    return [lindex [split $name ./] 0]
}

# the register or port of a pin, with its bit indices and the synthesis suffix taken off
proc group {pin} {
    set name [instance_of $pin]
    if {$name eq ""} { set name [get_full_name $pin] }
    return [regsub -all {\[[0-9]+\]} [regsub {\$.*} $name {}] {[]}]
}

# the instance of a pin by name, since names of the flat netlist may hold a slash; a port has none
proc instance_of {pin} {
    set name [get_full_name $pin]
    set last [string last / $name]
    if {$last < 0} { return "" }
    return [string range $name 0 [expr {$last - 1}]]
}

proc master {pin} {
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc is_macro {pin} {
    return [get_property [get_cells -of_objects $pin] is_memory]
}

# one class for each endpoint, the first that applies
proc classify {start_pin end_pin} {
    set start [instance_of $start_pin]
    set end [instance_of $end_pin]
    if {$start eq "" || $end eq ""} { return "port paths" }
    if {[is_macro $start_pin]} { return "memory read capture" }
    if {[is_macro $end_pin]} { return "macro inputs" }
    if {[master $end_pin] eq "sg13g2_slgcp_1" && [string match */GATE [get_full_name $end_pin]]} { return "clock gate enables" }
    foreach {stage pattern} $::stages {
        if {[regexp $pattern $end]} { return "solver: $stage" }
    }
    if {[unit $start] in $::chain_starts && [regexp $::chain_ends $end]} { return "profile-to-diagonal chain" }
    return other
}

# cells between start and end, those of them that are not buffers, inverters or delay cells, the data path delay
# from the launching clock pin (or from the port), its wire delay and the delay of those buffers, inverters and delay
# cells, from the points of one path
proc shape {path} {
    set points [get_property $path points]
    set first [lindex $points 0]
    set last [lindex $points end]
    set start [instance_of [get_property $first pin]]
    set end [instance_of [get_property $last pin]]
    set launch [get_property $first arrival]
    if {$start ne ""} {
        # the path's points begin at the output pin, so the clock pin's arrival is taken for the launch
        set clock_arrivals {}
        foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $first pin]] -filter "is_clock == 1"] {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && $arrival <= $launch} { lappend clock_arrivals $arrival }
        }
        if {![llength $clock_arrivals]} { fail "no clock arrival at the launching instance $start" }
        set launch [tcl::mathfunc::max {*}$clock_arrivals]
    }
    set cells {}
    set wire 0.0
    set buffering 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set instance [instance_of $pin]
        if {$previous ne ""} {
            lassign $previous previous_instance previous_arrival
            set step [expr {[get_property $point arrival] - $previous_arrival}]
            if {$instance ne $previous_instance} {
                set wire [expr {$wire + $step}]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [master $pin]]} {
                set buffering [expr {$buffering + $step}]
            }
        }
        if {$instance ne "" && $instance ne $start && $instance ne $end && ![dict exists $cells $instance]} {
            dict set cells $instance [master $pin]
        }
        set previous [list $instance [get_property $point arrival]]
    }
    set logic 0
    dict for {cell kind} $cells {
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $kind]} { incr logic }
    }
    set delay [expr {[get_property $last arrival] - $launch}]
    return [list [dict size $cells] $logic $delay $wire $buffering]
}

# endpoints of one check under a slack, worst first, one path each
proc endpoints {delay limit} {
    set found {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
            -slack_max $limit -sort_by_slack] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || $slack >= $limit} continue
        lappend found $path
    }
    return $found
}

file mkdir $out

# reset clear path: the failing pins and slacks as the check found them, the shape of its worst setup path here
if {$clear_log ne ""} {
    set stream [open $clear_log]
    set text [read $stream]
    close $stream
    set pins 0
    set failing 0
    set total 0.0
    foreach line [split $text \n] {
        if {![regexp {^(\S+_BIST_\S+)\s+(-?[0-9.]+|untimed)\s+(-?[0-9.]+|untimed)$} $line -> pin setup hold]} continue
        incr pins
        if {$setup eq "untimed"} { fail "$pin has no setup path through a clear in $clear_log" }
        if {$setup < 0} {
            incr failing
            set total [expr {$total + $setup}]
        }
    }
    if {$pins == 0} { fail "no BIST pin table in $clear_log" }
    if {![regexp {worst setup slack (-?[0-9.]+) ns at (\S+), through (\S+)} $text -> worst endpoint through]} {
        fail "no worst setup slack in $clear_log"
    }
    set synchronizer [get_cells -quiet {u_core_reset\/stage2_q*}]
    if {[llength $synchronizer] != 1} { fail "no single last flip-flop of the core reset synchronizer" }
    set path [lindex [find_timing_paths -from $synchronizer -through [get_pins $through] -to [get_pins $endpoint] \
        -path_delay max] 0]
    if {$path eq ""} { fail "no path from the synchronizer through $through to $endpoint with clear arcs followed" }
    lassign [shape $path] depth logic delay wire buffering
    set stream [open $out/clear_path.tsv w]
    puts $stream [join {class endpoints worst_ns tns_ns depth logic_depth data_path_ns wire_ns wire_share buffer_ns \
        start end pins slack_here_ns} \t]
    puts $stream [join [list "TEST clear path" $failing [format %.4f $worst] [format %.4f $total] $depth $logic \
        [format %.4f $delay] [format %.4f $wire] [format %.3f [expr {$wire / $delay}]] [format %.4f $buffering] \
        [group [get_property $path startpoint]] $endpoint $pins [format %.4f [get_property $path slack]]] \t]
    close $stream
    puts [format "reset clear path at %s ns, %s corner: %d of %d BIST pins fail setup, worst %.3f ns at %s, total %.3f ns" \
        $period $corner $failing $pins $worst $endpoint $total]
    puts [format "worst path here: slack %.3f ns, %d cells (%d not buffers), data path %.3f ns, wire %.3f ns, buffers %.3f ns" \
        [get_property $path slack] $depth $logic $delay $wire $buffering]
    report_checks -path_delay max -from $synchronizer -through [get_pins $through] -to [get_pins $endpoint] \
        -format full_clock_expanded -fields {cap slew input_pins} -digits 3
    puts "speed_grade: clear path table in $out"
    exit 0
}

# setup
set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set setup_paths {}
set endpoint_lines {}
set seen {}
foreach class $classes {
    dict set seen $class [dict create count 0 total 0.0 worst "" path "" starts {} ends {}]
}
foreach path [endpoints max $near] {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set class [classify $start_pin $end_pin]
    set start [instance_of $start_pin]
    set end [instance_of $end_pin]
    set entry [dict get $seen $class]
    if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
        dict set entry worst $slack
        dict set entry path $path
    }
    lappend endpoint_lines [join [list [format %.4f $slack] $class [get_full_name $start_pin] [get_full_name $end_pin] \
        [group $start_pin] [group $end_pin]] \t]
    if {$slack < 0.0} {
        lappend setup_paths $path
        dict incr entry count
        dict set entry total [expr {[dict get $entry total] + $slack}]
        foreach {side name} [list starts [unit $start] ends [unit $end]] {
            set units [dict get $entry $side]
            dict incr units $name
            dict set entry $side $units
        }
    }
    dict set seen $class $entry
}

# hold
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]
set hold_paths [endpoints min 0.0]
set hold_lines {}
foreach path $hold_paths {
    lappend hold_lines [join [list [format %.4f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]] \t]
}

# tables
set stream [open $out/summary.txt w]
puts $stream "corner $corner"
puts $stream [format "period_ns %.3f" $period]
puts $stream "parasitics $spef"
puts $stream "constraints $sdc"
puts $stream [format "classified_below_ns %.3f" $near]
puts $stream [format "setup_wns_ns %.4f" $setup_worst]
puts $stream [format "setup_tns_ns %.4f" $setup_total]
puts $stream "setup_failing [llength $setup_paths]"
puts $stream [format "hold_wns_ns %.4f" $hold_worst]
puts $stream [format "hold_tns_ns %.4f" $hold_total]
puts $stream "hold_failing [llength $hold_paths]"
close $stream

# every endpoint under the classifying slack, failing or not
set stream [open $out/setup_endpoints.tsv w]
puts $stream [join {slack_ns class startpoint endpoint start_register end_register} \t]
foreach line $endpoint_lines { puts $stream $line }
close $stream

set stream [open $out/hold_endpoints.tsv w]
puts $stream [join {slack_ns startpoint endpoint} \t]
foreach line $hold_lines { puts $stream $line }
close $stream

set stream [open $out/classes.tsv w]
puts $stream [join {class endpoints worst_ns tns_ns depth logic_depth data_path_ns wire_ns wire_share buffer_ns start \
    end start_units end_units} \t]
foreach class $classes {
    set entry [dict get $seen $class]
    set path [dict get $entry path]
    if {$path eq ""} {
        puts $stream [join [list $class 0 [format >%.4f $near] 0.0000 - - - - - - - - - -] \t]
        continue
    }
    lassign [shape $path] depth logic delay wire buffering
    set share [expr {$delay > 0 ? $wire / $delay : 0.0}]
    set units {}
    foreach side {starts ends} {
        set ranked [lsort -integer -decreasing -stride 2 -index 1 [dict get $entry $side]]
        lappend units [join [lmap {name number} $ranked { string cat $name " " $number }] ", "]
    }
    puts $stream [join [list $class [dict get $entry count] [format %.4f [dict get $entry worst]] [format %.4f [dict get $entry total]] \
        $depth $logic [format %.4f $delay] [format %.4f $wire] [format %.3f $share] [format %.4f $buffering] \
        [group [get_property $path startpoint]] [group [get_property $path endpoint]] \
        {*}$units] \t]
}
close $stream

# report
puts "release layout at $period ns, $corner corner, func, sign-off's parasitics"
puts [format "setup: worst %.4f ns, total %.4f ns, %d failing endpoints" $setup_worst $setup_total [llength $setup_paths]]
puts [format "hold: worst %.4f ns, total %.4f ns, %d failing endpoints" $hold_worst $hold_total [llength $hold_paths]]
puts ""
puts [format "%-36s %9s %10s %10s" class failing "worst (ns)" "tns (ns)"]
foreach class $classes {
    set entry [dict get $seen $class]
    set worst [dict get $entry worst]
    if {$worst eq ""} { set worst [format >%.3f $near] } else { set worst [format %.3f $worst] }
    puts [format "%-36s %9d %10s %10.3f" $class [dict get $entry count] $worst [dict get $entry total]]
}
foreach class $classes {
    set path [dict get $seen $class path]
    if {$path eq ""} continue
    puts ""
    puts "worst path of the class $class"
    report_checks -path_delay max -to [get_property $path endpoint] -format full_clock_expanded \
        -fields {cap slew input_pins} -digits 3
}
if {[llength $hold_paths]} {
    puts ""
    puts "worst hold path"
    report_checks -path_delay min -to [get_property [lindex $hold_paths 0] endpoint] -format full_clock_expanded \
        -fields {cap slew input_pins} -digits 3
}
puts "speed_grade: tables in $out"
