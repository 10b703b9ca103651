proc fail {message} {
    puts "clear_path: FAIL: $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set (DEF or ODB, and SPEF, name the routed layout)" }
    if {![file readable $::env($name)]} { fail "$name: cannot read $::env($name)" }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    return $path
}

proc names {objects} {
    return [lmap object $objects { get_full_name $object }]
}

# the corner's views, the slow corner unless CORNER names another
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set corner slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} { set corner $::env(CORNER) }
if {![dict exists $corners $corner]} { fail "unknown corner $corner (slow, typ or fast)" }
lassign [dict get $corners $corner] cell_library macro_corner

set result build/checks/clear_path_$corner.txt
if {[info exists ::env(RESULT)]} { set result $::env(RESULT) }
file delete $result
set sdc constraints/func.sdc
if {[info exists ::env(SDC)]} { set sdc $::env(SDC) }
set spef [input SPEF]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_liberty [readable $kit/sg13g2_stdcell/lib/$cell_library.lib]
foreach macro $macros { read_liberty [readable $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib] }

if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
    read_db [input ODB]
} else {
    # the flow's technology LEF, whose via rules the routed DEF names
    set def [input DEF]
    read_lef [readable $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
    read_lef [readable $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
    foreach macro $macros { read_lef [readable $kit/sg13g2_sram/lef/$macro.lef] }
    read_def $def
}
if {[ord::get_db_block] eq "NULL"} { fail "no design was read" }

# The timer follows a flip-flop's clear arc only with this variable set. It is set before the constraints, so that
# constraints which turn it off leave no path and fail the check.
set ::sta_preset_clear_arcs_enabled 1

# functional mode, as sign-off times it
set ::env(TEST_INPUTS_FREE) 0
set ::clock_tree_built 1
read_sdc [readable $sdc]
read_spef $spef
set_propagated_clock [all_clocks]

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

# last flip-flop of the core reset synchronizer
set synchronizer [get_cells -quiet {u_core_reset\/stage2_q*}]
if {[llength $synchronizer] != 1 || ![get_property $synchronizer is_sequential]} {
    fail "no single last flip-flop of the core reset synchronizer (u_core_reset/stage2_q)"
}
set synchronizer_name [get_full_name $synchronizer]

# flip-flops that drive macro BIST pins and are cleared by the core reset
set bist_pins {}
foreach macro [get_cells -quiet -filter "is_memory == 1" *] {
    foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
        if {[string match *_BIST_* [get_property $pin name]]} { lappend bist_pins $pin }
    }
}
if {![llength $bist_pins]} { fail "no macro BIST pin in the design" }

set cleared {}
set clear_pins {}
foreach cell [get_fanin -to $bist_pins -startpoints_only -only_cells] {
    if {[get_full_name $cell] eq "" || ![get_property $cell is_sequential]} continue
    foreach edge [get_timing_edges -of_objects $cell] {
        if {[$edge role] ne "Reg Set/Clr"} continue
        set clear_pin [get_property $edge from_pin]
        if {$synchronizer_name ni [names [get_fanin -to $clear_pin -startpoints_only -only_cells]]} continue
        lappend cleared [get_full_name $cell]
        dict set clear_pins [get_full_name $clear_pin] $clear_pin
    }
}
set cleared [lsort -unique $cleared]
set clear_pins [dict values $clear_pins]
if {![llength [lsearch -all -glob $cleared u_memory_test.test_q*]]} {
    fail "the TEST flip-flop (u_memory_test.test_q) is not among the flip-flops that the core reset clears\
        and that drive BIST pins: $cleared"
}

# BIST pins behind the cleared flip-flops
set endpoint_pins {}
foreach pin $bist_pins {
    foreach source [names [get_fanin -to $pin -startpoints_only -only_cells]] {
        if {$source in $cleared} {
            dict set endpoint_pins [get_full_name $pin] $pin
            break
        }
    }
}
set endpoints [lsort [dict keys $endpoint_pins]]
if {![llength $endpoints]} { fail "no BIST pin is driven by a flip-flop that the core reset clears" }

# one path per endpoint through a clear arc, for each check
proc clear_paths {delay} {
    set found {}
    foreach path [find_timing_paths -from $::synchronizer -through $::clear_pins -to [dict values $::endpoint_pins] \
            -path_delay $delay -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        set endpoint [get_full_name [get_property $path endpoint]]
        if {![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 0]} {
            dict set found $endpoint [list $slack $path]
        }
    }
    return $found
}

proc through_clear {path} {
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$previous ne "" && [get_full_name [get_property $previous instance]] eq [get_full_name [get_property $pin instance]]} {
            foreach edge [get_timing_edges -from $previous -to $pin] {
                if {[$edge role] eq "Reg Set/Clr"} { return [get_full_name $previous] }
            }
        }
        set previous $pin
    }
    return ""
}

set failures {}
set worst {}
foreach {check delay} {setup max hold min} {
    set found [clear_paths $delay]
    if {![dict size $found]} {
        fail "no $check path from $synchronizer_name through a clear pin to a BIST pin"
    }
    set untimed {}
    foreach endpoint $endpoints {
        if {![dict exists $found $endpoint]} { lappend untimed $endpoint }
    }
    if {[llength $untimed]} {
        lappend failures "[llength $untimed] of [llength $endpoints] BIST pins have no $check path through the clear,\
            first [lindex $untimed 0]"
    }
    set ranked [lsort -real -index 1 [lmap {endpoint entry} $found { list $endpoint [lindex $entry 0] }]]
    lassign [lindex $ranked 0] endpoint slack
    set path [lindex [dict get $found $endpoint] 1]
    set clear_pin [through_clear $path]
    if {$clear_pin eq ""} { fail "the worst $check path to $endpoint passes no clear arc of a flip-flop" }
    dict set worst $check [list $slack $endpoint $clear_pin $found]
}

# report
puts "reset through the clear of TEST and the BIST strobes to the BIST pins, $corner corner, func, clear arcs followed"
puts "parasitics $spef"
puts "start $synchronizer_name"
puts "cleared flip-flops [llength $cleared]: [join $cleared {, }]"
puts "endpoints [llength $endpoints]"
puts ""
puts [format "%-40s %12s %12s" "BIST pin" "setup (ns)" "hold (ns)"]
foreach endpoint $endpoints {
    set slacks {}
    foreach check {setup hold} {
        set found [lindex [dict get $worst $check] 3]
        if {[dict exists $found $endpoint]} {
            lappend slacks [format %.3f [lindex [dict get $found $endpoint] 0]]
        } else {
            lappend slacks untimed
        }
    }
    puts [format "%-40s %12s %12s" $endpoint {*}$slacks]
}
puts ""
foreach check {setup hold} {
    lassign [dict get $worst $check] slack endpoint clear_pin
    puts [format "worst %s slack %.3f ns at %s, through %s" $check $slack $endpoint $clear_pin]
}
foreach {check delay} {setup max hold min} {
    lassign [dict get $worst $check] slack endpoint
    puts ""
    puts "worst $check path"
    report_checks -from $synchronizer -through $clear_pins -to [dict get $endpoint_pins $endpoint] -path_delay $delay \
        -format full_clock_expanded -digits 3
}

file mkdir [file dirname $result]
set stream [open $result w]
puts $stream "clear_path_corner $corner"
puts $stream "clear_path_endpoints [llength $endpoints]"
foreach check {setup hold} {
    lassign [dict get $worst $check] slack endpoint
    puts $stream [format "clear_path_%s_slack_ns %.3f" $check $slack]
    puts $stream "clear_path_${check}_endpoint $endpoint"
}
close $stream

foreach check {setup hold} {
    lassign [dict get $worst $check] slack endpoint
    if {$slack < 0} { lappend failures [format "worst %s slack %.3f ns at %s" $check $slack $endpoint] }
}
if {[llength $failures]} {
    foreach failure $failures { puts "clear_path: FAIL: $failure" }
    exit 1
}
puts "clear_path: PASS"
