foreach library $::env(LIB_FILES) {
    read_liberty $library
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# functional mode, clocks propagated once the tree stands
# Before the tree, the clock pins see an ideal clock, with the slew of a leaf of the tree that is still to come.
set ::env(TEST_INPUTS_FREE) 0
set ::clock_tree_built 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set ::clock_tree_built 1
        break
    }
}
read_sdc $::env(SDC_FILE)
if {!$::clock_tree_built} {
    set_clock_transition 0.05 [all_clocks]
}

# wires from placement, or extracted where the layout is routed
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(REPORT).spef
    read_spef $::env(REPORT).spef
} else {
    estimate_parasitics -placement
}

# workload activity of every net that the simulated netlist has, by name; the time unit is the Liberty's ns
set activity {}
set stream [open $::env(ACTIVITY)]
while {[gets $stream line] >= 0} {
    dict set activity [lindex $line 0] [lrange $line 1 2]
}
close $stream

set found 0
set missed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [string map {\\ {}} [$net getName]]
    if {![dict exists $activity $name]} {
        incr missed
        continue
    }
    lassign [dict get $activity $name] density duty
    set pins [lmap iterm [$net getITerms] { sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    if {[llength [$net getBTerms]]} {
        set port [get_ports [[lindex [$net getBTerms] 0] getName]]
        if {[get_property $port direction] eq "input" && ![sta::is_clock_src [sta::get_port_pin $port]]} {
            set_power_activity -input_ports $port -density $density -duty $duty
        }
    }
    if {[llength $pins]} {
        set_power_activity -pins $pins -density $density -duty $duty
    }
    incr found
}
puts [format "power: %d nets annotated from the simulation, %d nets of the layout not in it" $found $missed]

# clock networks
# Each clock port and each clock gate passes its rate in the simulation down its tree to the flip-flops, through the
# buffers, inverters and delay cells that the layout adds, which the simulated netlist does not have. A copy of a
# gate takes the rate of the gate that it was copied from, whose name it carries with a suffix.
proc ::subtree_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
        dict set ::tree_cells [$inst getName] $::root_kind
        foreach output {X Y} {
            set driven [$inst findITerm $output]
            if {$driven ne "NULL" && [$driven getNet] ne "NULL"} {
                lappend pins {*}[::subtree_pins [$driven getNet]]
            }
        }
    }
    return $pins
}

proc ::net_rate {net} {
    upvar #0 activity activity
    set name [string map {\\ {}} [$net getName]]
    return [expr {[dict exists $activity $name] ? [dict get $activity $name] : ""}]
}

set ::tree_cells {}
set roots {}
foreach port {clk pclk} {
    set net [[$block findBTerm $port] getNet]
    dict set roots $port [list $net [::net_rate $net]]
}
set gates [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? $inst : [continue]} }]
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
        dict set roots [$gate getName] [list $gated [::net_rate $gated]]
    }
}
set unknown {}
dict for {root entry} $roots {
    lassign $entry net rate
    if {$rate eq ""} {
        regsub {_copy[0-9]+$} $root {} original
        if {[dict exists $roots $original]} {
            set rate [lindex [dict get $roots $original] 1]
        }
    }
    if {$rate eq ""} {
        lappend unknown $root
        continue
    }
    lassign $rate density duty
    set ::root_kind [expr {$root in {clk pclk} ? "port" : "gate"}]
    set_power_activity -pins [::subtree_pins $net] -density $density -duty $duty
}
puts [format "power: clocks from 2 ports and %d gates, %d without a rate from the simulation" [llength $gates] \
    [llength $unknown]]
foreach root [lrange $unknown 0 9] {
    puts "power:   no rate for the clock of $root"
}

report_power -digits 4 > $::env(REPORT)

# clock network by part
proc ::group_power {names} {
    if {![llength $names]} {
        return 0.0
    }
    set cells [lmap name $names { sta::find_instance $name }]
    set file $::env(REPORT).part
    report_power -instances $cells -digits 6 -format json > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    file delete $file
    set total 0.0
    foreach {match watts} [regexp -all -inline {"total": ([-0-9.e+]+)} $text] {
        set total [expr {$total + $watts}]
    }
    return [expr {$total * 1000}]
}

set parts {memory_branch {} register_delay {} gates {} gated_tree {} leaves {} tree {}}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
        dict lappend parts gates $name
    } elseif {[string match clk_memory_* $name]} {
        dict lappend parts memory_branch $name
    } elseif {[string match clk_register_delay* $name]} {
        dict lappend parts register_delay $name
    } elseif {![dict exists $::tree_cells $name]} {
        continue
    } elseif {[dict get $::tree_cells $name] eq "gate"} {
        dict lappend parts gated_tree $name
    } else {
        set leaf 0
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            foreach iterm [[$output getNet] getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]
                    && [$master getName] ne "sg13g2_slgcp_1"} {
                    set leaf 1
                }
            }
        }
        dict lappend parts [expr {$leaf ? "leaves" : "tree"}] $name
    }
}
set stream [open $::env(REPORT) a]
puts $stream "\nclock network by part, mW"
set network 0.0
dict for {part names} $parts {
    set part_power [::group_power $names]
    set network [expr {$network + $part_power}]
    puts $stream [format "  %-16s %5d cells %8.3f" $part [llength $names] $part_power]
}
puts $stream [format "  %-16s %5d cells %8.3f" total [llength [concat {*}[dict values $parts]]] $network]
close $stream
puts [exec cat $::env(REPORT)]
