# The functional patch on the released routed design: the patched logic joins the layout beside the released cells,
# which stay where they are, and the logic that no longer drives anything leaves it.
source $::env(ECO_PATCH)

read_db $::env(START_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# fill comes out first, so that the new cells find free sites in the rows
remove_fillers

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc ::reference_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        inst {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no instance $name in the layout"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco1_[string map {/ _ . _ \[ _ \] _ $ _} $name]_$pin"]
                $iterm connect $net
            }
        }
    }
    if {$net eq "NULL"} {
        error "eco: reference $reference has no net"
    }
    return $net
}

# new registers, swapped for their scan twins as the floorplan swapped the released ones
set scan_enable [[$block findBTerm scan_en] getNet]
set new_registers {}
# The database keeps the brackets of a register's name escaped, as the released registers have them, so that the
# netlist and the parasitics name a new register alike.
foreach entry $::eco_registers {
    lassign $entry name master clock outputs inputs
    set twin [$db findMaster [dict get $scan_twins $master]]
    set inst [odb::dbInst_create $block $twin [string map {\[ \\\[ \] \\\]} $name]]
    dict for {pin net} $outputs {
        [$inst findITerm $pin] connect [::reference_net [list net $net]]
    }
    dict for {pin reference} $inputs {
        [$inst findITerm $pin] connect [::reference_net $reference]
    }
    dict set new_registers $inst $clock
}

# new logic
set new_cells {}
foreach entry $::eco_cells {
    lassign $entry name master outputs inputs
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    dict for {pin net} $outputs {
        [$inst findITerm $pin] connect [::reference_net [list net $net]]
    }
    dict for {pin reference} $inputs {
        [$inst findITerm $pin] connect [::reference_net $reference]
    }
    lappend new_cells $inst
}

# tie cells whose macro pin now takes the other constant: the other tie cell in the same place, under the same name
foreach entry $::eco_reties {
    lassign $entry name master
    set old [$block findInst $name]
    set location [$old getLocation]
    set orient [$old getOrient]
    set status [$old getPlacementStatus]
    set net ""
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    odb::dbInst_destroy $old
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
}
puts "eco: [llength $::eco_reties] tie cells inverted in place"

# changed registers and macro pins take their new logic
set released_nets {}
foreach entry $::eco_connections {
    lassign $entry name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [::reference_net $reference]
    if {$old ne "NULL"} {
        lappend released_nets [$old getName]
    }
}
puts "eco: [dict size $new_registers] registers and [llength $new_cells] cells added, [llength $::eco_connections] pins reconnected"

# logic left without loads goes, back to the registers; registers and macros stay
proc ::port_buffer {inst} {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return 0
    }
    set input [[$inst findITerm A] getNet]
    return [expr {$input ne "NULL" && [llength [$input getBTerms]] > 0}]
}
set removed {}
set port_buffers {}
while {[llength $released_nets]} {
    set net [$block findNet [lindex $released_nets 0]]
    set released_nets [lrange $released_nets 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    foreach driver $drivers {
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]} continue
        # a port's buffer stays for the new logic, which reads the port behind it (below)
        if {[::port_buffer $driver]} {
            lappend port_buffers $driver
            continue
        }
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
                lappend released_nets [$input getName]
            }
        }
        lappend removed "[$driver getName] ([$master getName])"
        odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $removed] released cells without loads removed, [llength $port_buffers] port buffers kept"

# clock tree: the parents of the ungated leaves, where each new group of registers gets a leaf buffer of its own,
# since the released leaves are full to the fanout limit of eight
proc ::clock_root {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                return [::clock_root [[$inst findITerm A] getNet]]
            }
            return ""
        }
    }
    return ""
}

proc ::drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set parents {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads 0
    set leaf_master ""
    set other 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        incr loads
        set load [$iterm getInst]
        if {[string match sg13g2_buf_* [[$load getMaster] getName]] && [::drives_registers [[$load findITerm X] getNet]]} {
            set leaf_master [[$load getMaster] getName]
        } elseif {![string match sg13g2_antenna* [[$load getMaster] getName]]} {
            incr other
        }
    }
    if {$driver eq "" || $leaf_master eq "" || $other || $loads >= 8} continue
    set root [::clock_root $net]
    if {$root eq ""} continue
    dict lappend parents $root [list $net $driver $loads $leaf_master]
}
dict for {root list} $parents {
    puts "eco: [llength $list] parents of ungated $root leaves with room for a leaf more"
}

proc ::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc ::pin_point {iterm} {
    set inst [$iterm getInst]
    if {![$inst isPlaced] && [info exists ::target($inst)]} {
        return $::target($inst)
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }
    return [list $x $y]
}

# New cells go where their wires go: each at the median of the driver of every net that it reads and of the loads of
# every net that it drives, the released pins fixed and the new ones refined over a few rounds. A driven net of more
# than twelve loads counts as its loads' median, once for every eight loads, and a read one not at all, so that a
# shared control signal does not gather the logic that it reaches into one place.
set new_insts [concat [dict keys $new_registers] $new_cells]

proc ::median {values} {
    set values [lsort -real $values]
    set middle [expr {[llength $values] / 2}]
    if {[llength $values] % 2} {
        return [lindex $values $middle]
    }
    return [expr {round(([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0)}]
}

proc ::bterm_point {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::anchors {inst fixed_only} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        # a widely shared signal is read from the nearest net of its buffer tree below
        if {[$iterm isInputSignal] && [llength [$net getITerms]] > 13} continue
        set others {}
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} continue
            if {$fixed_only && [info exists ::target($other_inst)]} continue
            lappend others [::pin_point $other]
        }
        foreach bterm [$net getBTerms] {
            lappend others [::bterm_point $bterm]
        }
        # a wide driven net counts once for every eight loads, as its buffer tree will
        if {[llength $others] > 12} {
            set centre [list [::median [lmap point $others {lindex $point 0}]] \
                [::median [lmap point $others {lindex $point 1}]]]
            set others [lrepeat [expr {([llength $others] + 7) / 8}] $centre]
        }
        lappend points {*}$others
    }
    return $points
}

proc ::refine_targets {insts rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $insts {
            set points [::anchors $inst 0]
            if {[llength $points]} {
                set ::target($inst) [list [::median [lmap point $points {lindex $point 0}]] \
                    [::median [lmap point $points {lindex $point 1}]]]
            }
        }
    }
}

# first targets from the released pins alone, the die's centre for cells that reach none
set die [$block getDieArea]
foreach inst $new_insts {
    set ::target($inst) [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}
set first {}
foreach inst $new_insts {
    set points [::anchors $inst 1]
    if {[llength $points]} {
        dict set first $inst [list [::median [lmap point $points {lindex $point 0}]] \
            [::median [lmap point $points {lindex $point 1}]]]
    }
}
dict for {inst point} $first {
    set ::target($inst) $point
}
::refine_targets $new_insts 30

# new registers in groups of up to eight within 150 um of one another, each group on a new leaf buffer at the group's
# centre, fed by a buffer beside the driver of the nearest parent net with room
# The parent's released wire, which its released leaves share, then hardly grows, the registers stay beside the
# memories and logic that they serve, and the leaf's own wire stays short. A leaf buffer beside the parent's driver
# alone (trial e14) left its own wire a few hundred micrometres long and its far registers' clock slew at 184 ps at
# the typical corner, over the limit of 150 ps; a leaf buffer at the centre on the parent's own net (trial e15)
# lengthened four released parents by up to 314 um; and groups of eight spread over the die (trial e17) gave a leaf
# buffer 0.233 pF of wire and its registers a clock at 2.838 ns.
set groups {}
dict for {inst clock} $new_registers {
    dict lappend groups $clock $inst
}
set leaf_count 0
dict for {clock members} $groups {
    while {[llength $members]} {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            incr sum_x [lindex $::target($inst) 0]
            incr sum_y [lindex $::target($inst) 1]
        }
        set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        set seed [lindex [lsort -integer -decreasing -index 1 [lmap inst $members {
            list $inst [::distance $centre $::target($inst)]
        }]] 0 0]
        set nearest [lsort -integer -index 1 [lmap inst $members {
            list $inst [::distance $::target($seed) $::target($inst)]
        }]]
        set group {}
        set rest {}
        foreach entry $nearest {
            lassign $entry inst distance
            if {[llength $group] < 8 && $distance <= 150 * $dbu} {
                lappend group $inst
            } else {
                lappend rest $inst
            }
        }
        set members $rest
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            incr sum_x [lindex $::target($inst) 0]
            incr sum_y [lindex $::target($inst) 1]
        }
        set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set best ""
        foreach parent [dict get $parents $clock] {
            lassign $parent net driver loads master
            if {$loads >= 8} continue
            set distance [::distance $centre [$driver getLocation]]
            if {$best eq "" || $distance < $best_distance} {
                set best $parent
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "eco: no parent net of $clock leaves has room for a leaf more"
        }
        lassign $best parent_net parent_driver loads master
        set parents [dict map {root list} $parents {
            lmap entry $list {
                if {[lindex $entry 0] eq $parent_net} {
                    lset entry 2 [expr {[lindex $entry 2] + 1}]
                }
                set entry
            }
        }]
        # The feed buffer stands beside the parent's driver on that driver's own input net where it has room and
        # the driver is a buffer, so that the feed takes the driver's place in the new leaf's path and the new
        # registers arrive with the parent's released leaves. On the parent's own net the feed's delay came on top,
        # and in trial e21 a group of eight arrived at 2.730 ns after the route, so that the repair took a
        # register-tree delay cell out; from the driver's input net they came to 2.625 ns and none went (e22).
        set feed_source $parent_net
        if {[string match sg13g2_buf_* [[$parent_driver getMaster] getName]]} {
            set above [[$parent_driver findITerm A] getNet]
            set above_loads 0
            foreach iterm [$above getITerms] {
                if {[$iterm isInputSignal]} {
                    incr above_loads
                }
            }
            if {$above_loads < 8 && [llength [$above getBTerms]] == 0} {
                set feed_source $above
            }
        }
        incr leaf_count
        set feed [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] eco1_clock_leaf${leaf_count}_feed]
        set ::target($feed) [$parent_driver getLocation]
        lappend new_insts $feed
        [$feed findITerm A] connect $feed_source
        set feed_net [odb::dbNet_create $block eco1_clock_leaf${leaf_count}_feed_net]
        $feed_net setSigType CLOCK
        [$feed findITerm X] connect $feed_net
        set leaf [odb::dbInst_create $block [$db findMaster $master] eco1_clock_leaf$leaf_count]
        set ::target($leaf) $centre
        lappend new_insts $leaf
        [$leaf findITerm A] connect $feed_net
        set leaf_net [odb::dbNet_create $block eco1_clock_leaf${leaf_count}_net]
        $leaf_net setSigType CLOCK
        [$leaf findITerm X] connect $leaf_net
        foreach inst $group {
            [$inst findITerm CLK] connect $leaf_net
        }
        puts "eco: leaf buffer $leaf_count ($master) for [llength $group] registers on [$parent_net getName],\
            [expr {$best_distance / $dbu}] um from the group, fed from [$feed_source getName]"
    }
}

proc ::net_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return ""
}

# Scan enables come from the nearest net of the released scan enable tree that has scan_en's polarity and room under
# the fanout limit, not from the port's own net, which feeds the tree's first inverter.
set enable_nets {}
set queue [list [list $scan_enable 0]]
for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net inverted
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend queue [list [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
    if {!$inverted && $index > 0} {
        dict set enable_nets $net $loads
    }
}
set enable_distances {}
foreach inst [dict keys $new_registers] {
    set best ""
    dict for {net loads} $enable_nets {
        if {$loads >= 8} continue
        set point [::net_point $net]
        set distance [::distance $::target($inst) $point]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no net of the scan enable tree has room for [$inst getName]"
    }
    [$inst findITerm SCE] connect $best
    dict incr enable_nets $best
    lappend enable_distances [expr {$best_distance / $dbu}]
}
puts "eco: [llength $enable_distances] scan enables from the released tree, at most\
    [lindex [lsort -real $enable_distances] end] um away"

# the logic follows the registers to their leaves
::refine_targets $new_cells 10

# A released signal that the new logic reads joins it at the nearest net of its buffer tree with room under the
# fanout limit, so that a reset, a scan enable or a port keeps its buffers and the root keeps its load.
proc ::buffer_tree {net} {
    set tree [list $net]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach iterm [[lindex $tree $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && [lsearch -exact $tree $output] < 0} {
                    lappend tree $output
                }
            }
        }
    }
    return $tree
}


set moved_pins 0
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match eco1_* [$net getName]]} continue
        set root [$net getName]
        if {![info exists trees($root)]} {
            set trees($root) [::buffer_tree $net]
        }
        set tree $trees($root)
        if {[llength $tree] < 2} continue
        set best ""
        foreach candidate $tree {
            # a port's own net feeds its port buffer alone
            if {[llength [$candidate getBTerms]]} continue
            set loads 0
            foreach other [$candidate getITerms] {
                if {![$other isOutputSignal]} {
                    incr loads
                }
            }
            if {$loads >= 8} continue
            set point [::net_point $candidate]
            if {$point eq ""} continue
            set distance [::distance $::target($inst) $point]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq "" && [llength [$net getBTerms]]} {
            foreach candidate $tree {
                if {[llength [$candidate getBTerms]] == 0} {
                    set best $candidate
                    break
                }
            }
        }
        if {$best ne "" && $best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr moved_pins
        }
    }
}
puts "eco: $moved_pins pins of new cells moved to the nearest net of their signal's buffer tree"

# a kept port buffer that no new logic reads goes too
foreach driver [lsort -unique $port_buffers] {
    set output [[$driver findITerm X] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    lappend removed "[$driver getName] ([[$driver getMaster] getName])"
    odb::dbInst_destroy $driver
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
}
# An input port whose own net would feed new logic and no released buffer gets a new buffer beside its pin, and the
# new logic reads behind it (pwdata[18], whose released inverter left with the old cone in trial e4), since the
# sign-off wants a buffer between a port and its logic. A released inverter or delay cell beside it does not count:
# in trial e20 new gates stayed on paddr[2]'s net beside its released inverter, and the electrical check failed.
# The new scan enables, for which trial e6 had found a port buffer on scan_en too many, come from the released
# scan-enable tree and not from the port's net.
set port_buffer_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [lmap iterm [$net getITerms] {
        expr {[info exists ::target([$iterm getInst])] && [$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {![llength $loads]} continue
    set buffered_already 0
    foreach iterm [$net getITerms] {
        if {![info exists ::target([$iterm getInst])] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
            set buffered_already 1
        }
    }
    if {$buffered_already} continue
    incr port_buffer_count
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco1_port_buffer$port_buffer_count]
    set buffered [odb::dbNet_create $block eco1_port_buffer${port_buffer_count}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    set ::target($buffer) [::net_point $net]
    lappend new_insts $buffer
    puts "eco: new port buffer $port_buffer_count for [llength $loads] new loads of [$bterm getName]"
}

puts "eco: [llength $removed] released cells removed in all"
set stream [open $::env(ECO_REPORTS)/removed.txt w]
puts $stream [join [lsort $removed] \n]
close $stream

# placement: new cells at their targets, legalized with every released cell locked
foreach inst $new_insts {
    $inst setLocation {*}$::target($inst)
    $inst setPlacementStatus PLACED
}
set released_status {}
foreach inst [$block getInsts] {
    if {![info exists ::target($inst)]} {
        dict set released_status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst status} $released_status {
    $inst setPlacementStatus $status
}
check_placement

set moved 0
foreach inst $new_insts {
    incr moved [expr {[::distance $::target($inst) [$inst getLocation]] / $dbu}]
}
puts "eco: new cells placed, legalization moved them [expr {$moved / max(1, [llength $new_insts])}] um on average"

# scan: each new register joins the chain of its clock right after the nearest released register of that chain
proc ::successor {inst} {
    set net [[$inst findITerm Q] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
    }
    return ""
}

set chained {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [info exists ::target($inst)]} continue
    if {[::successor $inst] eq ""} continue
    set root [::clock_root [[$inst findITerm CLK] getNet]]
    dict lappend chained $root $inst
}
foreach inst [dict keys $new_registers] {
    set clock [dict get $new_registers $inst]
    set best ""
    foreach candidate [dict get $chained $clock] {
        set distance [::distance [$inst getLocation] [$candidate getLocation]]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    set next [::successor $best]
    $next disconnect
    $next connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect [[$best findITerm Q] getNet]
    puts "eco: [$inst getName] follows [$best getName] in the scan chain, [expr {$best_distance / $dbu}] um away"
}

# chains as they now stand, walked from each scan input through the buffers, inverter pairs and delay cells of the
# scan paths, in the form of the floorplan's report
proc ::scan_next {net} {
    set port ""
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list register $inst]
            }
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                set port [list port [$bterm getName]]
            }
        }
    }
    return $port
}

# clock domain of a clock pin, back through the tree's buffers and clock gates
proc ::clock_domain {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                return [::clock_domain [[$inst findITerm A] getNet]]
            }
            if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
                return [::clock_domain [[$inst findITerm CLK] getNet]]
            }
        }
    }
    return ""
}

set stream [open $::env(ECO_REPORTS)/scan_chains.txt w]
set index 0
while {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set members {}
    set next [::scan_next [$bterm getNet]]
    while {[lindex $next 0] eq "register"} {
        lappend members [lindex $next 1]
        set next [::scan_next [[[lindex $next 1] findITerm Q] getNet]]
    }
    if {$next ne [list port "scan_out\[$index\]"] || [llength $members] == 0} {
        error "eco: chain $index does not run from scan_in to scan_out: $next"
    }
    set domain [::clock_domain [[[lindex $members 0] findITerm CLK] getNet]]
    puts $stream "chain $index $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    incr index
}
close $stream

set stream [open $::env(ECO_REPORTS)/new_registers.txt w]
foreach inst [dict keys $new_registers] {
    puts $stream [$inst getName]
}
close $stream

write_db $::env(PATCHED_DATABASE)
