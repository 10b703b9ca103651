# Every clock gate moves to the middle of the flip-flops that it serves. A gate whose flip-flops lie on opposite
# sides of a memory, or of memories that stand within two halos of one another, gets a copy that takes the smaller
# side, and a group spread over more than the span limit gets a copy for each half. A gated clock for both sides of
# the profile pair was routed round the pair's west end: on one layout, 4.3 mm for each output buffer entry, which
# put those registers 0.7 ns behind the rest of the tree.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $units)}]

# flip-flops within 50 um of a memory's end count as beside it
set beside [expr {50 * $units}]

# memories that stand within two halos of one another block as one
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set merged 1
while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $obstacles] && !$merged} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $obstacles] && !$merged} {incr j} {
            lassign [lindex $obstacles $i] left bottom right top
            lassign [lindex $obstacles $j] other_left other_bottom other_right other_top
            if {$other_left - $right < 2 * $halo && $left - $other_right < 2 * $halo
                && $other_bottom - $top < 2 * $halo && $bottom - $other_top < 2 * $halo} {
                set union [list [expr {min($left, $other_left)}] [expr {min($bottom, $other_bottom)}] \
                    [expr {max($right, $other_right)}] [expr {max($top, $other_top)}]]
                set obstacles [lreplace $obstacles $j $j]
                set obstacles [lreplace $obstacles $i $i $union]
                set merged 1
            }
        }
    }
}

# the side of an obstacle that a flip-flop lies on, or none
proc ::obstacle_side {box beside x y} {
    lassign $box left bottom right top
    if {$x >= $left - $beside && $x <= $right + $beside} {
        if {$y >= $top} { return north }
        if {$y <= $bottom} { return south }
    }
    if {$y >= $bottom - $beside && $y <= $top + $beside} {
        if {$x >= $right} { return east }
        if {$x <= $left} { return west }
    }
    return ""
}

proc ::move_to_middle {gate sinks} {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $gate setPlacementStatus PLACED
}

# The register file's entries spread over a millimetre, because each bit feeds operand selects all over the
# solver; one gate in their middle left a gated tree of 0.44 ns on one stage and flip-flops at 2.76 ns.
set span_limit [expr {1000 * $units}]
set smallest_group 8

proc ::split_by_span {group limit smallest} {
    set xs [lmap iterm $group { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $group { lindex [[$iterm getInst] getLocation] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $limit || [llength $group] < 2 * $smallest} {
        return [list $group]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap iterm $group { list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap pair [lrange $sorted 0 [expr {$half - 1}]] { lindex $pair 0 }]
    set high [lmap pair [lrange $sorted $half end] { lindex $pair 0 }]
    return [concat [::split_by_span $low $limit $smallest] [::split_by_span $high $limit $smallest]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}

set copies 0
set taken 0
set moved 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $sinks]} continue

    # groups, split one obstacle at a time
    set groups [list $sinks]
    foreach obstacle $obstacles {
        set split {}
        foreach group $groups {
            set sides {}
            foreach iterm $group {
                lassign [[$iterm getInst] getLocation] x y
                dict lappend sides [::obstacle_side $obstacle $beside $x $y] $iterm
            }
            if {[dict exists $sides north] && [dict exists $sides south]} {
                set pair {north south}
            } elseif {[dict exists $sides east] && [dict exists $sides west]} {
                set pair {east west}
            } else {
                lappend split $group
                continue
            }
            # the smaller of the two opposite sides goes to a copy, every other flip-flop stays
            lassign $pair first second
            set far [expr {[llength [dict get $sides $first]] < [llength [dict get $sides $second]] ? $first : $second}]
            lappend split [concat {*}[dict values [dict remove $sides $far]]] [dict get $sides $far]
        }
        set groups $split
    }

    # a group spread wider than the span limit is halved at its median across its longer side, so that each gated
    # tree stays local and its flip-flops arrive with the ungated ones
    set spread {}
    foreach group $groups {
        lappend spread {*}[::split_by_span $group $span_limit $smallest_group]
    }
    set groups $spread

    # the first group keeps the gate, each other one gets a copy with the same clock, enable and test inputs
    ::move_to_middle $gate [lindex $groups 0]
    incr moved
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block "[$gated getName]_copy$index"]
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
        }
        ::move_to_middle $copy $group
        incr copies
        incr taken [llength $group]
    }
}
detailed_placement
puts "clock: $moved clock gates moved beside their flip-flops; $copies copies across memories or for spread flip-flops take $taken flip-flops"
