source [file join [file dirname [info script]] clock_report.tcl]

# early memory branch
# Every memory gets a chain of buffers from the clock port, all chains of one depth and routed on Metal4 and Metal5,
# so the memories are clocked well ahead of the register tree. The lead gives the read paths their time and covers
# most of the macros' hold. The chains see every edge and drive a few memory clock pins, so they take sg13g2_buf_8,
# which cost 0.4 mW less than sg13g2_buf_16 on the workload for about 0.1 ns of the lead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set memory_net [$block findNet clk_memory]
set stage_length 700.0
set leaf_offset 25.0
set ::memory_buffer sg13g2_buf_8

proc ::memory_stage {name x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::memory_buffer] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

# point at a distance along the path from the root, down first and then across
proc ::memory_path_point {from to distance} {
    lassign $from x0 y0
    lassign $to x1 y1
    set down [expr {abs($y1 - $y0)}]
    if {$distance <= $down} {
        return [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]]
    }
    set across [expr {$distance - $down}]
    return [list [expr {$x0 + ($x1 > $x0 ? $across : -$across)}] $y1]
}

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] [expr {[$core yMax] / double($dbu) - 10.0}]]

# one leaf beside the clock pins of each memory, outside its halo on the side that its pins face
set pins {}
foreach iterm [$memory_net getITerms] {
    dict lappend pins [$iterm getInst] $iterm
}
set leaves {}
dict for {inst iterms} $pins {
    set box [$inst getBBox]
    set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
    set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    if {$y > ([$box yMin] + [$box yMax]) / 2.0 / $dbu} {
        set y [expr {[$box yMax] / double($dbu) + $leaf_offset}]
    } else {
        set y [expr {[$box yMin] / double($dbu) - $leaf_offset}]
    }
    dict set leaves $inst [list $x $y]
}

set depth 1
dict for {inst leaf} $leaves {
    set length [expr {abs([lindex $leaf 0] - [lindex $root 0]) + abs([lindex $leaf 1] - [lindex $root 1])}]
    set depth [expr {max($depth, int(ceil($length / $stage_length)))}]
}

set root_net [::memory_stage clk_memory_root {*}$root $clock_net]
set index 0
dict for {inst leaf} $leaves {
    set length [expr {abs([lindex $leaf 0] - [lindex $root 0]) + abs([lindex $leaf 1] - [lindex $root 1])}]
    set net $root_net
    for {set stage 0} {$stage <= $depth} {incr stage} {
        set point [::memory_path_point $root $leaf [expr {$length * $stage / $depth}]]
        set net [::memory_stage clk_memory_${index}_$stage {*}$point $net]
    }
    foreach iterm [dict get $pins $inst] {
        $iterm disconnect
        $iterm connect $net
    }
    incr index
}
odb::dbNet_destroy $memory_net
puts [format "clock: memory branch of %d chains, %d stages each after the root" [dict size $leaves] [expr {$depth + 1}]]

global_connect
set_dont_touch [get_cells clk_memory_*]
source $::env(ROUTE_LAYERS_HOOK)
detailed_placement

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
::report_clock_arrivals "tree built"

# clock leaves
# Every tree buffer that drives flip-flop clock pins alone takes the smallest buffer whose flip-flops still see a
# slew under the aim and arrive within the tree's spread as built. The tree builder sizes the leaves for its own
# balance, and about one leaf in eight comes out larger than its load needs. The aim at the slow corner on placement
# wires keeps the routed clock pins near 65 ps at the typical corner; a lower aim costs more power than the smaller
# leaves save.
set leaf_slew_aim 0.10
set leaf_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_pins [all_registers -clock clk -edge_triggered -clock_pins]
set spread [lmap pin $clock_pins { get_property $pin arrival_max_rise }]
set earliest [tcl::mathfunc::min {*}$spread]
set latest [tcl::mathfunc::max {*}$spread]
set resized {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $leaf_sizes $master] < 0 || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![[$load getMaster] isSequential] || [[$load getMaster] getName] eq "sg13g2_slgcp_1"
            || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            set sinks {}
            break
        }
        lappend sinks [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    }
    if {![llength $sinks]} continue

    set chosen $master
    foreach size $leaf_sizes {
        replace_cell $inst $size
        set slews [lmap pin $sinks { get_property $pin slew_max }]
        set times [lmap pin $sinks { get_property $pin arrival_max_rise }]
        if {[tcl::mathfunc::max {*}$slews] <= $leaf_slew_aim && [tcl::mathfunc::max {*}$times] <= $latest
            && [tcl::mathfunc::min {*}$times] >= $earliest} {
            set chosen $size
            break
        }
    }
    replace_cell $inst $chosen
    if {$chosen ne $master} {
        dict lappend resized "$master to $chosen" [$inst getName]
    }
}
dict for {change names} $resized {
    puts [format "clock: %4d leaves from %s" [llength $names] $change]
}
detailed_placement
estimate_parasitics -placement
set arrivals [::report_clock_arrivals "leaves sized"]

# register tree delay
# Delay cells at the root of the register tree hold it back until the memories lead its mean by about 1.3 ns, as far
# as the specification's insertion cap of 2.7 ns allows with 0.35 ns kept for routing. Delay cells come first and
# buffers fill the rest in smaller steps.
set lead_target 1.3
set register_aim 2.35
set wanted [expr {$lead_target - ([dict get $arrivals register_mean] - [dict get $arrivals memory_latest])}]
set room [expr {$register_aim - [dict get $arrivals register_latest]}]
set root_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getName] ne "clk_memory_root"} {
        lappend root_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
set start [::clock_arrival [lindex $root_pins 0]]
set added 0.0
set cells 0
foreach {master step} {sg13g2_dlygate4sd1_1 0.22 sg13g2_buf_2 0.1} {
    while {$wanted - $added > $step / 2 && $added + 1.1 * $step <= $room} {
        insert_buffer -buffer_cell $master -load_pins $root_pins -buffer_name clk_register_delay \
            -net_name clk_register_delay
        incr cells
        estimate_parasitics -placement
        set now [expr {[::clock_arrival [lindex $root_pins 0]] - $start}]
        set step [expr {$now - $added}]
        set added $now
    }
}
puts [format "clock: %d cells hold the register tree back by %.3f ns, %.3f ns wanted, %.3f ns of room" \
    $cells $added $wanted $room]
if {$cells} {
    set_dont_touch [get_cells clk_register_delay*]
    detailed_placement
    estimate_parasitics -placement
    ::report_clock_arrivals "register tree held back"
}

# worst paths of the built tree, before and after repair
set report $::env(REPORTS_DIR)/4_cts_paths.rpt
file delete $report
::report_to $report "setup before repair, slow corner" \
    {report_checks -path_delay max -scene slow -group_path_count 20 -format end -digits 3}
::report_to $report "worst setup paths before repair, slow corner" \
    {report_checks -path_delay max -scene slow -group_path_count 3 -fields {slew cap fanout} -digits 3}

repair_timing_helper
source [file join [file dirname [info script]] reset_clear.tcl]
detailed_placement
estimate_parasitics -placement
::report_clock_arrivals "tree repaired"

::report_to $report "setup after repair, slow corner" \
    {report_checks -path_delay max -scene slow -group_path_count 20 -format end -digits 3}
::report_to $report "hold after repair, fast corner" \
    {report_checks -path_delay min -scene fast -group_path_count 20 -format end -digits 3}
