# The stage after routing has copied 5_route.odb to 6_1_fill.odb; this hook repairs what the extracted routed design
# still misses and writes the result over that copy.
source [file join [file dirname [info script]] clock_report.tcl]
source $::env(ROUTED_REPAIR_HOOK)

set_propagated_clock [all_clocks]

# timing before
::extract_for_timing
set before [list [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
    [worst_slack -min -scene fast] [worst_slack -min -scene slow]]

# insertion cap
# Where routing has taken a register past the specification's cap of 2.7 ns, the delay cells at the root of the
# register tree come out, the last first. The flow's extraction reads the latest register about 0.25 ns earlier than
# sign-off's slow corner does, so the cells come out until it stands at 2.45 ns here. The memories' hold margin that
# this takes is restored by hold repair below.
set block [ord::get_db_block]
set routed [::report_clock_arrivals "routed"]
set excess [expr {[dict get $routed register_latest] - 2.45}]
set bypassed {}
if {$excess > 0} {
    source [file join [file dirname [info script]] fastroute.tcl]
    source [file join [file dirname [info script]] global_route.tcl]
    global_route -start_incremental
}
while {$excess > 0} {
    set last ""
    foreach inst [$block getInsts] {
        if {![string match clk_register_delay* [$inst getName]]} continue
        set driven 0
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[string match clk_register_delay* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
                set driven 1
            }
        }
        if {!$driven} {
            set last $inst
        }
    }
    if {$last eq ""} break
    set name [$last getName]
    set delay [expr {[::clock_arrival [get_pins $name/X]] - [::clock_arrival [get_pins $name/A]]}]
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $last} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
    }
    $last setDoNotTouch 0
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    lappend bypassed $name
    set excess [expr {$excess - $delay}]
}
if {[llength $bypassed]} {
    global_route -end_incremental
    detailed_route
    puts "eco: [llength $bypassed] register tree delay cells taken out: $bypassed"
}

# Slews over 0.75 ns leave the library's tables, where the flow's timer and sign-off's part by up to 0.8 ns on one
# gate (a buf_2 into 0.53 pF of wire round the profile memories, then a nand2_1 of 1.3 or 2.1 ns). The repair holds
# every net of the routed design under that, well inside the library's own limit of 2.5 ns.
set_max_transition 0.75 [current_design]

# fillers come out so that repair has room, and go back after the last route
remove_fillers
::repair_routed $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_LIMIT_MARGIN)
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# timing after
::extract_for_timing
set after [list [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
    [worst_slack -min -scene fast] [worst_slack -min -scene slow]]

set stream [open $::env(REPORTS_DIR)/eco.rpt w]
puts $stream "extracted routed design, before and after the ECO"
foreach label {"setup slack, slow" "total negative setup slack, slow" "hold slack, fast" "hold slack, slow"} \
    first $before second $after {
    puts $stream [format "  %-34s %8.3f %8.3f ns" $label $first $second]
}
puts $stream [format "  antenna violations %d" [check_antennas]]
close $stream
puts [exec cat $::env(REPORTS_DIR)/eco.rpt]
::report_clock_arrivals "after the ECO"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
