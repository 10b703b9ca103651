# core reset to the clears of the memory test flip-flops
# A core reset during a memory test clears TEST and the BIST strobe flip-flops, and the BIST pins must settle within
# that cycle. Neither timer follows a clear arc, so repair leaves these clear pins at the far end of the reset tree,
# behind the buffers of every gate enable that takes the reset. After repair, copies of the synchronizer's test-mode
# mux beside these flip-flops, fed by the synchronizer's last flip-flop directly, take their clears off the tree.
set block [ord::get_db_block]

proc ::source_through_buffers {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set synchronizer ""
set mux ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_core_reset/stage2_q*} $name]} { lappend synchronizer $inst }
    if {[string match u_core_reset/* $name] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        lappend mux $inst
    }
}
if {[llength $synchronizer] != 1 || [llength $mux] != 1} {
    error "reset clear: [llength $synchronizer] synchronizer flip-flops and [llength $mux] test-mode muxes in u_core_reset"
}
set synchronizer_net [[$synchronizer findITerm Q] getNet]
set mux_output [[$mux findITerm X] getNet]

set mux_input ""
foreach pin {A0 A1} {
    set source [::source_through_buffers [[$mux findITerm $pin] getNet]]
    if {$source ne "" && [$source getInst] eq $synchronizer} { set mux_input [$mux findITerm $pin] }
}
if {$mux_input eq ""} { error "reset clear: the test-mode mux takes no input from [$synchronizer getName]" }

# flip-flops on the core reset that drive a BIST pin
set bist_pins {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [string match *_BIST_* [[$iterm getMTerm] getName]]} {
            lappend bist_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
set clears {}
foreach cell [get_fanin -to $bist_pins -startpoints_only -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} continue
    set clear [$inst findITerm RESET_B]
    if {$clear eq "NULL" || [$clear getNet] eq "NULL"} continue
    set source [::source_through_buffers [$clear getNet]]
    if {$source ne "" && [$source getInst] eq $mux} { lappend clears $clear }
}
if {![llength $clears]} { error "reset clear: no flip-flop on the core reset drives a BIST pin" }

# one copy for each eight clears, the cell library's fanout limit, grouped from west to east
set clears [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
}}} $clears]
set groups [expr {([llength $clears] + 7) / 8}]
set size [expr {([llength $clears] + $groups - 1) / $groups}]
for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $clears [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set copy [odb::dbInst_create $block [$mux getMaster] core_reset_clear_mux_$group]
    foreach pin {A0 A1 S} {
        if {[$mux findITerm $pin] eq $mux_input} {
            [$copy findITerm $pin] connect $synchronizer_net
        } else {
            [$copy findITerm $pin] connect [[$mux findITerm $pin] getNet]
        }
    }
    set xs [lmap clear $members { lindex [[$clear getInst] getLocation] 0 }]
    set ys [lmap clear $members { lindex [[$clear getInst] getLocation] 1 }]
    $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $copy setPlacementStatus PLACED
    set clear_net [odb::dbNet_create $block core_reset_clear_$group]
    [$copy findITerm X] connect $clear_net
    foreach clear $members {
        $clear disconnect
        $clear connect $clear_net
    }
}
set_dont_touch [get_cells core_reset_clear_mux_*]
set_dont_touch [get_nets core_reset_clear_*]
global_connect
detailed_placement
estimate_parasitics -placement
puts [format "reset clear: %d copies of %s fed by %s drive %d clears" $groups [$mux getName] [$synchronizer getName] \
    [llength $clears]]

# the path as the project's own check times it
set ::sta_preset_clear_arcs_enabled 1
report_checks -path_delay max -scene slow -from [get_cells [$synchronizer getName]] \
    -through [get_pins -of_objects [get_nets core_reset_clear_*] -filter "direction == input"] -to $bist_pins \
    -format end -group_path_count 5 -digits 3
set ::sta_preset_clear_arcs_enabled 0
