# The stage after routing has copied 5_route.odb to 6_1_fill.odb; this hook repairs what the extracted routed design
# still misses and writes the result over that copy.
source [file join [file dirname [info script]] clock_report.tcl]
source $::env(ROUTED_REPAIR_HOOK)

set_propagated_clock [all_clocks]

# cut resistances
# The platform's RC script sets every via to 2 ohms, a tenth of the kit's. Sign-off extracts with the technology
# LEF's values, so they are put back before any extraction.
set layer ""
set stream [open $::env(TECH_LEF)]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} continue
    if {[regexp {^\s*END\s} $line]} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        set cut [[ord::get_db_tech] findLayer $layer]
        if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
            puts "eco: $layer at $ohms ohms a cut"
            $cut setResistance $ohms
        }
    }
}
close $stream

# rules for each corner
# Sign-off times the slow corner on 1.12 times the extracted capacitance and the fast corner on 0.88 times, so
# setup is read and repaired on rules scaled up, and hold checked on rules scaled down.
foreach {corner factor} [list slow $::env(ECO_SLOW_SCALE) fast $::env(ECO_FAST_SCALE)] {
    set ::rules($corner) $::env(OBJECTS_DIR)/rcx_$corner.rules
    puts [exec python3 [file join [file dirname [info script]] scale_rules.py] $::env(RCX_RULES) $::rules($corner) \
        --factor $factor]
}

proc ::read_corners {} {
    ::extract_for_timing $::rules(slow)
    set setup [list [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [worst_slack -min -scene slow]]
    ::extract_for_timing $::rules(fast)
    set hold [worst_slack -min -scene fast]
    ::extract_for_timing $::rules(slow)
    return [linsert $setup 2 $hold]
}

# timing before
set before [::read_corners]

# insertion cap
# Where routing has taken a register past the specification's cap of 2.7 ns, the delay cells at the root of the
# register tree come out, the last first, until the latest register stands 50 ps under the cap, since the ECO's
# repair can add about 35 ps to it. The memories' hold margin that this takes is restored by hold repair below.
set block [ord::get_db_block]
set routed [::report_clock_arrivals "routed"]
set excess [expr {[dict get $routed register_latest] - 2.65}]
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

# clock leaf slews
# A leaf whose routed wire leaves a flip-flop's clock pin above 0.1 ns at the slow corner takes the next larger buffer.
# That is about 65 ps at the typical corner, where sign-off reads the clock slew, and the tree was sized for it on
# placement wires.
set leaf_slew_aim 0.1
set slow_leaves {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max] <= $leaf_slew_aim} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {[regexp {^sg13g2_buf_(\d+)$} $master -> size] && $size < 16} {
        dict set slow_leaves [get_full_name [get_cells -of_objects $driver]] sg13g2_buf_[expr {2 * $size}]
    }
}
if {[dict size $slow_leaves]} {
    source [file join [file dirname [info script]] fastroute.tcl]
    source [file join [file dirname [info script]] global_route.tcl]
    global_route -start_incremental
    dict for {leaf size} $slow_leaves {
        replace_cell [get_cells $leaf] $size
    }
    detailed_placement
    global_route -end_incremental
    detailed_route
    ::extract_for_timing $::rules(slow)
    puts "eco: [dict size $slow_leaves] clock leaves upsized for their routed slew: [dict keys $slow_leaves]"
}

# BIST enable hold
# With both corners loaded the constraints give the BIST enable pins the slow corner's strobe hold at the fast corner
# too, 0.446 ns over its own. Repair then strings delay cells on TEST, which the core reset's clear path to the far
# memories has to cross, and which no timer here sees. Repair takes the fast corner's own margin, as sign-off, one
# corner at a time, does. At the slow corner these pins keep about 2 ns of hold.
# The margins are read from the constraints' own table, since the stage's SDC holds only the values it resolved to.
set stream [open [file join [file dirname $::env(CONSTRAINTS_SDC)] memory_test.sdc]]
set text [read $stream]
close $stream
if {![regexp {\nset strobe_margins \{([^\n]*)\}} $text -> strobe_margins]
        || ![dict exists $strobe_margins slow] || ![dict exists $strobe_margins fast]} {
    error "eco: no strobe margins of the slow and fast corners in the memory test constraints"
}
set bist_period [get_property [get_clocks clk] period]
proc ::bist_enable_hold {margin period} {
    foreach pin [get_pins {*/A_BIST_EN */B_BIST_EN}] {
        set clock_pin [get_pins [string map {_BIST_EN _CLK} [get_full_name $pin]]]
        set_data_check -rise_from $clock_pin -to $pin -hold [expr {$margin + $period}]
    }
}
set fast_hold [lindex [dict get $strobe_margins fast] 1]
set loaded_hold [expr {max($fast_hold, [lindex [dict get $strobe_margins slow] 1])}]
::bist_enable_hold $fast_hold $bist_period

::repair_routed $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_LIMIT_MARGIN) $::rules(slow)

# hold at the fast corner, on its own smaller capacitance
::extract_for_timing $::rules(fast)
if {[worst_slack -min -scene fast] < $::env(ECO_HOLD_MARGIN)} {
    ::repair_routed $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_LIMIT_MARGIN) $::rules(fast)
}
::bist_enable_hold $loaded_hold $bist_period
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# timing after
set after [::read_corners]

set stream [open $::env(REPORTS_DIR)/eco.rpt w]
puts $stream "extracted routed design, before and after the ECO, capacitance scaled for each corner as sign-off does"
foreach label {"setup slack, slow" "total negative setup slack, slow" "hold slack, fast" "hold slack, slow"} \
    first $before second $after {
    puts $stream [format "  %-34s %8.3f %8.3f ns" $label $first $second]
}
puts $stream [format "  antenna violations %d" [check_antennas]]

# clock gate enables, checked at each gate's own clock pin
set enables [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "lib_pin_name == GATE"]
set enable_slacks [lsort -real [lmap pin $enables { get_property $pin slack_max }]]
puts $stream [format "  clock gate enables %d, worst setup slack, slow %8.3f ns" [llength $enables] \
    [lindex $enable_slacks 0]]
close $stream
puts [exec cat $::env(REPORTS_DIR)/eco.rpt]

# the core reset through the clears of TEST and the BIST strobes, as the project's own check times it
::extract_for_timing $::rules(slow)
set ::sta_preset_clear_arcs_enabled 1
report_checks -path_delay max -scene slow -from [get_cells u_core_reset/stage2_q*] \
    -to [get_pins {*/A_BIST_* */B_BIST_*}] -format end -group_path_count 5 -digits 3
set ::sta_preset_clear_arcs_enabled 0
::report_clock_arrivals "after the ECO"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
