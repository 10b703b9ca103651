# A clock gate whose registers lie both north and south of the profile pair gets a copy on the far side, which
# takes the registers there. The pair stands against the east edge and blocks Metal1 to Metal4, so one gated
# clock for both sides is routed round the pair's west end: on one layout, 4.3 mm for each output buffer entry,
# which put those registers 0.7 ns behind the rest of the tree.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set pair_left ""
set pair_bottom ""
set pair_top ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^u_prof[01]\.} [$inst getName]]} continue
    set box [$inst getBBox]
    if {$pair_left eq "" || [$box xMin] < $pair_left} { set pair_left [$box xMin] }
    if {$pair_bottom eq "" || [$box yMin] < $pair_bottom} { set pair_bottom [$box yMin] }
    if {$pair_top eq "" || [$box yMax] > $pair_top} { set pair_top [$box yMax] }
}
if {$pair_left eq ""} {
    error "clock gates: no profile memory found"
}

# registers within 50 um west of the pair's west end count as beside it
set beside [expr {$pair_left - 50 * $units}]

set copies 0
set taken 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue

    set sides {north {} south {}}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {$x < $beside} continue
        if {$y >= $pair_top} {
            dict lappend sides north $iterm
        } elseif {$y <= $pair_bottom} {
            dict lappend sides south $iterm
        }
    }
    if {![llength [dict get $sides north]] || ![llength [dict get $sides south]]} continue

    # the copy serves the side away from the gate
    lassign [$gate getLocation] gate_x gate_y
    set far [expr {$gate_y >= ($pair_bottom + $pair_top) / 2 ? "south" : "north"}]
    set sinks [dict get $sides $far]

    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$far"]
    foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$gated getName]_$far"]
    [$copy findITerm GCLK] connect $copy_net

    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $copy setPlacementStatus PLACED
    incr copies
    incr taken [llength $sinks]
}
puts "clock: $copies clock gates copied beside the profile pair, taking $taken registers"
