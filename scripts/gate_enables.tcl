proc fail {message} {
    puts "gate_enables: FAIL: $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set (DEF or ODB, and SPEF, name the routed layout)" }
    if {![file readable $::env($name)]} { fail "$name: cannot read $::env($name)" }
    return $::env($name)
}

set result build/checks/gate_enables.txt
if {[info exists ::env(RESULT)]} { set result $::env(RESULT) }
set sdc constraints/func.sdc
if {[info exists ::env(SDC)]} { set sdc $::env(SDC) }

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }

if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
    read_db [input ODB]
} else {
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
    read_def [input DEF]
}
if {[ord::get_db_block] eq "NULL"} { fail "no design was read" }

# functional mode, as sign-off times it
set ::env(TEST_INPUTS_FREE) 0
set ::clock_tree_built 1
read_sdc $sdc
read_spef [input SPEF]
set_propagated_clock [all_clocks]

# The enable of a clock gate is checked against the gate's own clock pin, which the clock reaches a subtree
# earlier than the flip-flops, so these checks come apart from the registers' setup.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates [$inst getName] }
}
if {![llength $gates]} { fail "no clock gate in the design" }

set slacks {}
set untimed {}
foreach gate $gates {
    set slack [get_property [get_pins $gate/GATE] slack_max]
    if {![string is double -strict $slack] || $slack > 1e20} {
        lappend untimed $gate
        continue
    }
    lappend slacks [list $slack $gate]
}
if {[llength $untimed]} { fail "[llength $untimed] clock gate enables untimed, first [lindex $untimed 0]" }
set slacks [lsort -real -index 0 $slacks]
lassign [lindex $slacks 0] worst worst_gate

puts [format "clock gate enables, setup at the slow corner in func: %d gates, worst slack %.3f ns at %s" \
    [llength $gates] $worst $worst_gate]
foreach entry [lrange $slacks 0 4] {
    puts [format "  %.3f ns at %s" {*}$entry]
}
with_output_to_variable path {report_checks -path_delay max -to [get_pins $worst_gate/GATE] -digits 3}
puts $path

file mkdir [file dirname $result]
set stream [open $result w]
puts $stream [format "gate_enable_slack_ns %.3f" $worst]
puts $stream [format "gate_enables %d" [llength $gates]]
close $stream

if {$worst < 0} { fail [format "worst clock gate enable slack %.3f ns at %s" $worst $worst_gate] }
puts "gate_enables: PASS"
