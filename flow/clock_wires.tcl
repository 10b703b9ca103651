# Released clock wires through an ECO's routing. The router may move a routed net to make way for the changed nets,
# clock nets too, and a moved clock wire can come back much longer: in trial e3 and run 11 a gated leaf of three
# registers went from 508 um to 900 um, in steps between Metal4 and Metal5, and its pins' slew rose from under 65 ps
# to 224 ps at the typical corner, over the limit of 150 ps. A released clock net that comes out more than 20 um
# longer is routed again ahead of all other nets, on Metal4 and Metal5 alone. Among the changed nets it picks up
# coupling as well as length: in trial e13 the parent of u_prof1's capture leaves, clknet_7_52__f_clk, grew by 70 um
# (4.5%) round the profile pair's west end, its capacitance rose from 0.266 pF to 0.406 pF and those registers
# arrived 0.2 ns later. Routed again first on all layers (trial e5) it had taken the changed nets' channel, and the
# repair's routing failed round by round; routed first on the upper layers it took 799 um, with the channel left to
# the changed nets.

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

# the clock nets of the reference that have come out more than 20 um longer, leaving out the parents that now drive a
# new leaf buffer, whose wire must reach it
proc ::longer_clock_nets {reference} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set longer {}
    dict for {name length} $reference {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        if {[lsearch -glob [lmap iterm [$net getITerms] {[$iterm getInst] getName}] eco1_*] >= 0} continue
        set now [[$net getWire] getLength]
        if {$now - $length > 20 * $dbu} {
            lappend longer $net
            puts [format "clock wires: %s %.1f um against %.1f um" $name [expr {double($now) / $dbu}] \
                [expr {double($length) / $dbu}]]
        }
    }
    return $longer
}

# the nets lose their wires and are routed again on the upper layers, first and giving way last
proc ::route_first {nets} {
    ::keep_to_upper_layers $nets
    global_route -start_incremental
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -first_nets [lmap net $nets { $net getName }]
}

# Routes the changed nets until the detailed route is clean and no clock net of the reference is much longer, for up
# to three rounds; returns the last route's result. A clock net still longer after the third round stays so and is
# named in the log, and the clock checks of the repair and of sign-off judge its slew and arrival.
# The parent of u_prof1's capture leaves, whose registers are the block's latest, is routed again first after the
# first route in any case: in trial e16 it came out under 20 um longer but among the changed nets, and those registers
# arrived at 2.838 ns, where routed first on the upper layers in e14 they stayed at 2.621 ns.
proc ::route_keeping_clock_wires {reference what} {
    for {set round 1} {$round <= 3} {incr round} {
        set result [::route_changed_nets]
        puts "eco: routed the $what: $result"
        if {[dict get $result violations] > 0} {
            error "eco: the detailed route of the $what left violations"
        }
        set longer [::longer_clock_nets $reference]
        set capture_parent [[ord::get_db_block] findNet clknet_7_52__f_clk]
        if {$round == 1 && $capture_parent ne "NULL" && [lsearch -exact $longer $capture_parent] < 0} {
            lappend longer $capture_parent
        }
        if {![llength $longer]} {
            return $result
        }
        if {$round < 3} {
            ::route_first $longer
        }
    }
    puts "eco: clock nets left longer than before the route: [lmap net $longer { $net getName }]"
    return $result
}
