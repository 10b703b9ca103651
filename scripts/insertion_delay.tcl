proc fail {message} {
    puts "insertion_delay: FAIL: $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set (DEF or ODB, and SPEF, name the routed layout)" }
    if {![file readable $::env($name)]} { fail "$name: cannot read $::env($name)" }
    return $::env($name)
}

set limit 2.7
set result build/checks/insertion_delay.txt
if {[info exists ::env(RESULT)]} { set result $::env(RESULT) }
set sdc constraints/func.sdc
if {[info exists ::env(SDC)]} { set sdc $::env(SDC) }

# the corner's views, the slow corner unless CORNER names another; the cap holds at every corner
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set corner slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} { set corner $::env(CORNER) }
if {![dict exists $corners $corner]} { fail "unknown corner $corner (slow, typ or fast)" }
lassign [dict get $corners $corner] cell_library macro_corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/$cell_library.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib }

if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
    read_db [input ODB]
} else {
    # the flow's technology LEF, whose via rules the routed DEF names
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
    read_def [input DEF]
}
if {[ord::get_db_block] eq "NULL"} { fail "no design was read" }

set ::clock_tree_built 1
read_sdc $sdc
read_spef [input SPEF]
set_propagated_clock [all_clocks]

# late arrival of the rising clk edge, from the arrival report of the pin
proc clk_rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    foreach transition {r f} {
        if {[regexp "\\(clk \\^\\) $transition (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} { return $late }
    }
    return ""
}

set macro_cells {}
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} { lappend macro_cells [$instance getName] }
}

set source [clk_rise_arrival [get_ports clk]]
if {$source eq ""} { fail "clk has no arrival at its port" }

# flip-flop and macro clock pins
set clock_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
}
# a macro's BIST clock pins count too wherever they are on clk, although the timer marks only the functional ones
# as register clocks
foreach name $macro_cells {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $pin is_register_clock] || [string match *_BIST_CLK [get_property $pin lib_pin_name]]} {
            dict set clock_pins [get_full_name $pin] $pin
        }
    }
}

set sinks {}
set kinds {}
set clocked {}
set flops 0
set rams 0
dict for {name pin} $clock_pins {
    set arrival [clk_rise_arrival $pin]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell in $macro_cells} {
        if {$arrival eq ""} continue
        dict set clocked $cell 1
        incr rams
    } else {
        if {$arrival eq ""} { fail "$name has no clk arrival" }
        incr flops
    }
    lappend sinks [list [expr {$arrival - $source}] $name]
    dict lappend kinds [expr {$cell in $macro_cells ? "macro" : "flip-flop"}] [expr {$arrival - $source}]
}

if {![llength $sinks]} { fail "no clock pin is reached by clk" }
foreach name $macro_cells {
    if {![dict exists $clocked $name]} { fail "macro $name has no clock pin reached by clk" }
}
set sinks [lsort -real -index 0 $sinks]
lassign [lindex $sinks 0] minimum first
lassign [lindex $sinks end] maximum last

puts [format "clk insertion delay, late at the %s corner, to %d flip-flop and %d macro clock pins" $corner $flops $rams]
puts [format "  minimum %.3f ns at %s" $minimum $first]
puts [format "  maximum %.3f ns at %s" $maximum $last]
dict for {kind delays} $kinds {
    puts [format "  %s clock pins from %.3f to %.3f ns" $kind [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
}
set over [lmap sink $sinks { expr {[lindex $sink 0] > $limit ? $sink : [continue]} }]
foreach sink [lrange [lreverse $over] 0 9] {
    puts [format "  over %.1f ns: %.3f ns at %s" $limit {*}$sink]
}

file mkdir [file dirname $result]
set stream [open $result w]
puts $stream [format "insertion_delay_ns %.3f" $maximum]
puts $stream [format "insertion_delay_min_ns %.3f" $minimum]
puts $stream [format "insertion_delay_pins %d" [llength $sinks]]
close $stream

if {[llength $over]} { fail "[llength $over] clock pins above $limit ns" }
puts "insertion_delay: PASS"
