# Released clock wires through an ECO's routing. The router may move a routed net to make way for the changed nets,
# clock nets too, and a moved clock wire can come back much longer: in trial e3 and run 11 a gated leaf of three
# registers went from 508 um to 900 um, in steps between Metal4 and Metal5, and its pins' slew rose from under 65 ps
# to 224 ps at the typical corner, over the limit of 150 ps. Such a net is routed again, ahead of all others.
# A long net that grows by a few percent stays as routed: the parent of the profile pair's capture leaves grows from
# 1,541 um to 1,653 um round the pair's west end, and routed first (trial e5) it took a way of 802 um through the
# channel that the changed nets use, after which the repair's routing failed round by round and setup ended 3.9 ns
# short. Its delay is left to the removal of register-tree delay cells in the repair.

# wire length of every routed clock net, in database units
proc ::clock_wire_lengths {} {
    set lengths {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            dict set lengths [$net getName] [[$net getWire] getLength]
        }
    }
    return $lengths
}

# the clock nets of the reference that have come out more than 10% and 20 um longer
proc ::longer_clock_nets {reference} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set longer {}
    dict for {name length} $reference {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        set now [[$net getWire] getLength]
        if {$now > 1.1 * $length && $now - $length > 20 * $dbu} {
            lappend longer $net
            puts [format "clock wires: %s %.1f um against %.1f um" $name [expr {double($now) / $dbu}] \
                [expr {double($length) / $dbu}]]
        }
    }
    return $longer
}

# the nets lose their wires and are routed again, first and giving way last
proc ::route_first {nets} {
    global_route -start_incremental
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -first_nets [lmap net $nets { $net getName }]
}

# Routes the changed nets until the detailed route is clean and no clock net of the reference is much longer, for up
# to three rounds; returns the last route's result.
proc ::route_keeping_clock_wires {reference what} {
    for {set round 1} {$round <= 3} {incr round} {
        set result [::route_changed_nets]
        puts "eco: routed the $what: $result"
        if {[dict get $result violations] > 0} {
            error "eco: the detailed route of the $what left violations"
        }
        set longer [::longer_clock_nets $reference]
        if {![llength $longer]} {
            return $result
        }
        ::route_first $longer
    }
    error "eco: clock nets still longer than before the route: [lmap net $longer { $net getName }]"
}
