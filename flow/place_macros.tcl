proc microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc find_memory {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $name"
    }
    return [lindex $found 0]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc memories {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend found $inst
        }
    }
    return $found
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

proc place_memory {name x y orientation} {
    set inst [find_memory $name]
    $inst setOrient $orientation
    $inst setLocation [microns $x] [microns $y]
    $inst setPlacementStatus FIRM
    lassign [box_of $inst] left bottom right top
    if {$left != [microns $x] || $bottom != [microns $y]} {
        error "floorplan: $name landed at [to_microns $left] [to_microns $bottom], not $x $y"
    }
    puts [format "floorplan: %-8s %s at (%.3f, %.3f) %s" $name [$inst getName] $x $y $orientation]
}

proc add_blockage {left bottom right top} {
    lassign [core_box] core_left core_bottom core_right core_top
    set left [expr {max($left, $core_left)}]
    set bottom [expr {max($bottom, $core_bottom)}]
    set right [expr {min($right, $core_right)}]
    set top [expr {min($top, $core_top)}]
    if {$right > $left && $top > $bottom} {
        odb::dbBlockage_create [ord::get_db_block] $left $bottom $right $top
    }
}

# a halo round every macro, and the whole of every channel that would leave less than a useful row
proc block_gaps {} {
    set halo [microns $::halo]
    set reach [expr {2 * $halo + [microns $::useful_row]}]
    set boxes {}
    foreach inst [memories] {
        lappend boxes [box_of $inst]
    }
    lassign [core_box] core_left core_bottom core_right core_top
    set count 0
    foreach box $boxes {
        lassign $box left bottom right top
        add_blockage [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]
        incr count

        # channels to the core edge
        if {$left - $core_left < $halo + [microns $::useful_row]} {
            add_blockage $core_left $bottom $left $top
        }
        if {$core_right - $right < $halo + [microns $::useful_row]} {
            add_blockage $right $bottom $core_right $top
        }
        if {$bottom - $core_bottom < $halo + [microns $::useful_row]} {
            add_blockage $left $core_bottom $right $bottom
        }
        if {$core_top - $top < $halo + [microns $::useful_row]} {
            add_blockage $left $top $right $core_top
        }

        # channels to other macros
        foreach other $boxes {
            lassign $other other_left other_bottom other_right other_top
            set low [expr {max($bottom, $other_bottom)}]
            set high [expr {min($top, $other_top)}]
            if {$high > $low && $other_left >= $right && $other_left - $right < $reach} {
                add_blockage $right $low $other_left $high
                incr count
            }
            set low [expr {max($left, $other_left)}]
            set high [expr {min($right, $other_right)}]
            if {$high > $low && $other_bottom >= $top && $other_bottom - $top < $reach} {
                add_blockage $low $top $high $other_bottom
                incr count
            }
        }
    }
    puts "floorplan: $count halo and channel blockages"
}

# free stretches of a core edge, outside macros that stand within a halo of it
proc free_stretches {edge} {
    set halo [microns $::halo]
    lassign [core_box] core_left core_bottom core_right core_top
    if {$edge eq "west" || $edge eq "east"} {
        set start $core_bottom
        set end $core_top
    } else {
        set start $core_left
        set end $core_right
    }
    set taken {}
    foreach inst [memories] {
        lassign [box_of $inst] left bottom right top
        switch $edge {
            west {set near [expr {$left - $core_left <= $halo}]; set span [list $bottom $top]}
            east {set near [expr {$core_right - $right <= $halo}]; set span [list $bottom $top]}
            north {set near [expr {$core_top - $top <= $halo}]; set span [list $left $right]}
            south {set near [expr {$bottom - $core_bottom <= $halo}]; set span [list $left $right]}
        }
        if {$near} {
            lappend taken [list [expr {[lindex $span 0] - $halo}] [expr {[lindex $span 1] + $halo}]]
        }
    }
    set stretches {}
    set position $start
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span low high
        if {$low > $position} {
            lappend stretches [list $position $low]
        }
        set position [expr {max($position, $high)}]
    }
    if {$end > $position} {
        lappend stretches [list $position $end]
    }
    return $stretches
}

proc port_key {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        return [list $base $index]
    }
    return [list $name -1]
}

# ports that match the patterns, in pattern order, each bus from bit 0 up
proc place_interface {edge patterns side} {
    set block [ord::get_db_block]
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[regexp $pattern $name] && ![info exists ::placed_port($name)]} {
                lappend group $name
            }
        }
        set group [lsort -command compare_ports $group]
        foreach name $group {
            lappend names $name
            set ::placed_port($name) $edge
        }
    }
    if {[llength $names] == 0} {
        error "floorplan: no port matches $patterns"
    }

    # the longest free stretch, on the chosen side of the edge's middle
    lassign [core_box] core_left core_bottom core_right core_top
    set middle [expr {($core_bottom + $core_top) / 2}]
    set best {}
    set best_length 0
    foreach stretch [free_stretches $edge] {
        lassign $stretch low high
        if {$side eq "above" && $low < $middle} {
            continue
        }
        if {$side eq "below" && $high > $middle} {
            continue
        }
        if {$high - $low > $best_length} {
            set best $stretch
            set best_length [expr {$high - $low}]
        }
    }
    if {$best eq ""} {
        error "floorplan: no free stretch on the $edge edge $side"
    }
    lassign $best low high
    set low [expr {$low + [microns $::pin_margin]}]
    set high [expr {$high - [microns $::pin_margin]}]
    set step [expr {double($high - $low) / [llength $names]}]

    set die [$block getDieArea]
    if {$edge eq "west" || $edge eq "east"} {
        set layer $::horizontal_pin_layer
    } else {
        set layer $::vertical_pin_layer
    }
    set index 0
    foreach name $names {
        set along [expr {$low + ($index + 0.5) * $step}]
        switch $edge {
            west {set location [list [$die xMin] $along]}
            east {set location [list [$die xMax] $along]}
            north {set location [list $along [$die yMax]]}
            south {set location [list $along [$die yMin]]}
        }
        place_pin -pin_name $name -layer $layer \
            -location [list [to_microns [lindex $location 0]] [to_microns [lindex $location 1]]] \
            -force_to_die_boundary
        incr index
    }
    puts [format "floorplan: %3d pins on the %s edge from %.2f to %.2f um, %.2f um apart" \
        [llength $names] $edge [to_microns $low] [to_microns $high] [to_microns $step]]
}

proc compare_ports {first second} {
    lassign [port_key $first] first_base first_index
    lassign [port_key $second] second_base second_index
    if {$first_base ne $second_base} {
        return [string compare $first_base $second_base]
    }
    return [expr {$first_index - $second_index}]
}

proc check_all_pins_placed {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![info exists ::placed_port([$bterm getName])]} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        error "floorplan: ports on no interface: $missing"
    }
}
