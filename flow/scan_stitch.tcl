# chains 0 to 6 share the clk flops, chain 7 takes the pclk ones
set chain_plan {clk 7 pclk 1}

set block [ord::get_db_block]

# clock domain of a clock pin: back through buffers, inverters and clock gates to a port
proc clock_source {net} {
    if {[info exists ::clock_source_of($net)]} {
        return $::clock_source_of($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
                set source [clock_source [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set source [clock_source [[$inst findITerm A] getNet]]
            } else {
                error "scan: clock net [$net getName] comes from [$inst getName] ($master)"
            }
        }
    }
    set ::clock_source_of($net) $source
    return $source
}

# synchronizer instances, as synthesis kept them; their flops are named PATH/REGISTER
set ::synchronizers {}
set list_file $::env(SCAN_SYNCHRONIZERS)
set channel [open $list_file]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} {
        lappend ::synchronizers [string trim $line]
    }
}
close $channel
if {[llength $::synchronizers] == 0} {
    error "scan: $list_file names no synchronizer"
}

proc synchronizer_of {name} {
    foreach path $::synchronizers {
        if {[string first "$path/" $name] == 0} {
            return $path
        }
    }
    return ""
}

# a first stage is a synchronizer flop whose data comes from no flop of its own synchronizer
proc first_stage {inst} {
    set path [synchronizer_of [$inst getName]]
    if {$path eq ""} {
        return 0
    }
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[$driver getMaster] getName]]
                && [synchronizer_of [$driver getName]] eq $path} {
                return 0
            }
        }
    }
    return 1
}

set domains {}
set first_stages 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        error "scan: [$inst getName] is not placed"
    }
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $chain_plan $domain]} {
        error "scan: [$inst getName] is clocked from '$domain'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $domain [list $inst $x $y]
    if {[first_stage $inst]} {
        set ::first($inst) 1
        incr first_stages
    }
}
puts "scan: $first_stages synchronizer first stages, kept off chain ends"

# order by location: columns of equal count, each walked in a serpentine of rows
proc order_by_location {flops columns} {
    set band [expr {round(50.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set flops [lsort -integer -index 1 $flops]
    set size [expr {int(ceil(double([llength $flops]) / $columns))}]
    set chains {}
    for {set column 0} {$column < $columns} {incr column} {
        set members [lrange $flops [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
        set keyed {}
        foreach flop $members {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $inst [expr {-$row}] $along]
        }
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 $keyed]
        set chain {}
        foreach flop $keyed {
            lappend chain [lindex $flop 0]
        }
        lappend chains $chain
    }
    return $chains
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return $bterm
}

# the scan output was tied low until now: free the port from its tie cell
proc free_output {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]
            && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            return
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

set chain_index 0
set report {}
foreach {domain columns} $chain_plan {
    foreach chain [order_by_location [dict get $domains $domain] $columns] {
        # the end of a chain is no first stage
        set last [expr {[llength $chain] - 1}]
        while {[info exists ::first([lindex $chain $last])]} {
            incr last -1
        }
        if {$last < 0} {
            error "scan: chain $chain_index holds only synchronizer first stages"
        }
        set end [expr {[llength $chain] - 1}]
        if {$last != $end} {
            set moved [lindex $chain $last]
            set chain [lreplace $chain $last $last]
            lappend chain $moved
        }

        set scan_in [port_net "scan_in\[$chain_index\]"]
        set in_net [$scan_in getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
            $scan_in connect $in_net
        }
        set previous $in_net
        foreach inst $chain {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
        }
        set scan_out [port_net "scan_out\[$chain_index\]"]
        free_output $scan_out
        $scan_out connect $previous

        lappend report [format "chain %d %s %d %s %s" $chain_index $domain [llength $chain] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr chain_index
    }
}

foreach line $report {
    puts "scan: $line"
}
set channel [open $::env(SCAN_REPORT) w]
puts $channel [join $report "\n"]
close $channel
