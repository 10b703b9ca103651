# Cells that an ECO added and routed wire of the nets that it touched, by the group of nets that they serve. A group
# is decided for each buffer tree (a driver and every net behind its buffers, inverters and delay cells) by what the
# tree drives: a BIST pin kind, the read multiplexer, the APB response, the scan enables, or else other patch logic
# and released paths.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set released [dict create]
set stream [open $::env(RELEASED_NAMES)]
while {[gets $stream name] >= 0} {
    dict set released $name 1
}
close $stream

if {[dict size $released] == 0} {
    error "eco nets: no released instance names in $::env(RELEASED_NAMES)"
}

proc ::repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc ::physical {inst} {
    regexp {^sg13g2_(fill|decap|antenna)} [[$inst getMaster] getName]
}

proc ::added_kind {inst} {
    set name [$inst getName]
    if {[dict exists $::released $name] || [::physical $inst]} {
        return ""
    }
    foreach {kind pattern} {
        register {^u_memory_test\.}
        patch {^eco1_cell}
        leaf {^eco1_clock_leaf}
        port {^eco1_port_buffer}
        buffer {^eco1_net_buffer}
    } {
        if {[regexp $pattern $name]} {
            return $kind
        }
    }
    return repair
}

proc ::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# root net of a buffer tree, back through repeaters
proc ::root_net {net} {
    while 1 {
        set driver [::driver $net]
        if {$driver eq "" || ![::repeater [$driver getInst]]} {
            return $net
        }
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input eq "NULL"} {
            return $net
        }
        set net $input
    }
}

# patch cells of the read path: those reached from a capture register through patch cells
set read_path [dict create]
set changed 1
proc ::root_inst {net} {
    set driver [::driver [::root_net $net]]
    if {$driver eq ""} {
        return ""
    }
    return [$driver getInst]
}
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {[::added_kind $inst] ne "patch" || [dict exists $read_path [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set source [::root_inst [$iterm getNet]]
            if {$source eq ""} continue
            if {[string match *capture_q* [$source getName]] || [dict exists $read_path [$source getName]]} {
                dict set read_path [$inst getName] 1
                set changed 1
                break
            }
        }
    }
}

# buffer trees that the ECO touched
set trees [dict create]
foreach inst [$block getInsts] {
    set touched [expr {[::added_kind $inst] ne ""}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
        if {$touched || [string match *BIST* [[$iterm getMTerm] getName]]} {
            dict set trees [[::root_net $net] getName] 1
        }
    }
}

proc ::classify {root sinks} {
    set driver [::driver $root]
    set source [expr {$driver eq "" ? "" : [$driver getInst]}]
    set source_name [expr {$source eq "" ? "" : [$source getName]}]
    foreach {group pattern} {
        "BIST address" BIST_ADDR
        "BIST data" BIST_DIN
        "BIST direction" {BIST_[WR]EN}
        "BIST strobes" BIST_MEN
        "BIST_EN" BIST_EN
        "BIST mask ties" BIST_BM
    } {
        foreach sink $sinks {
            if {[regexp "^\[AB\]_$pattern" [lindex $sink 1]]} {
                return $group
            }
        }
    }
    set patch_sink 0
    set apb_sink 0
    set scan_sink 0
    foreach sink $sinks {
        lassign $sink name pin kind
        if {$kind eq "patch"} {
            set patch_sink 1
        }
        if {[string match u_apb.* $name] && $pin eq "D"} {
            set apb_sink 1
        }
        if {$pin eq "SCE"} {
            set scan_sink 1
        }
    }
    if {[string match *capture_q* $source_name] && $patch_sink} {
        return "read multiplexer inputs"
    }
    if {[dict exists $::read_path $source_name]} {
        return [expr {$apb_sink ? "read path to the APB response" : "read multiplexer"}]
    }
    if {$scan_sink || [llength [$root getBTerms]] && [[lindex [$root getBTerms] 0] getName] eq "scan_en"} {
        return "scan enable"
    }
    if {$source ne "" && [::added_kind $source] ne "" || $patch_sink} {
        return "other patch nets"
    }
    return "released paths"
}

set groups {
    "BIST address" "BIST data" "BIST direction" "BIST strobes" "BIST_EN" "BIST mask ties"
    "read multiplexer inputs" "read multiplexer" "read path to the APB response" "scan enable"
    "other patch nets" "released paths"
}
foreach group $groups {
    foreach field {trees nets buffer repair wire} {
        set total($group,$field) 0
    }
}
set counted_repair 0
set counted_buffer 0
set details {}
foreach root_name [dict keys $trees] {
    set root [$block findNet $root_name]
    set nets [list $root]
    set sinks {}
    set buffer 0
    set repair 0
    set wire 0
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set touched 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set kind [::added_kind $inst]
            if {$kind ne "" || [string match *BIST* [[$iterm getMTerm] getName]]} {
                set touched 1
            }
            if {[$iterm isOutputSignal] || [::physical $inst]} continue
            if {[::repeater $inst]} {
                if {$kind eq "repair"} {
                    incr repair
                } elseif {$kind eq "buffer"} {
                    incr buffer
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
                continue
            }
            lappend sinks [list [$inst getName] [[$iterm getMTerm] getName] $kind]
        }
        set routed [$net getWire]
        if {$touched && $routed ne "NULL"} {
            set wire [expr {$wire + [$routed getLength]}]
        }
    }
    set group [::classify $root $sinks]
    incr total($group,trees)
    incr total($group,nets) [llength $nets]
    incr total($group,buffer) $buffer
    incr total($group,repair) $repair
    set total($group,wire) [expr {$total($group,wire) + $wire}]
    incr counted_repair $repair
    incr counted_buffer $buffer
    set driver [::driver $root]
    set source [expr {$driver eq "" ? "-" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
    set sample [lrange [lsort -unique [lmap sink $sinks {lindex $sink 0}]] 0 2]
    lappend details [list $group [expr {$buffer + $repair}] [expr {round($wire / double($dbu))}] $source [llength $sinks] $sample]
}

# buffers outside any tree counted above, such as cells cloned on the way
set repair_cells 0
set buffer_cells 0
foreach inst [$block getInsts] {
    switch [::added_kind $inst] {
        repair { incr repair_cells }
        buffer { incr buffer_cells }
    }
}

set stream [open $::env(REPORT) w]
puts $stream [format "%-32s %7s %7s %8s %8s %10s" group trees nets buffers repair "wire (um)"]
set wire_total 0
foreach group $groups {
    puts $stream [format "%-32s %7d %7d %8d %8d %10.0f" $group $total($group,trees) $total($group,nets) \
        $total($group,buffer) $total($group,repair) [expr {$total($group,wire) / double($dbu)}]]
    set wire_total [expr {$wire_total + $total($group,wire)}]
}
puts $stream [format "%-32s %7s %7s %8d %8d %10.0f" total "" "" $counted_buffer $counted_repair \
    [expr {$wire_total / double($dbu)}]]
puts $stream "buffers before routing in the layout: $buffer_cells, in the trees above: $counted_buffer"
puts $stream "repair cells in the layout: $repair_cells, in the trees above: $counted_repair"
foreach kind {register patch leaf port buffer repair} {
    set count 0
    foreach inst [$block getInsts] {
        if {[::added_kind $inst] eq $kind} {
            incr count
        }
    }
    puts $stream "added $kind cells: $count"
}
close $stream

if {[info exists ::env(DETAILS)]} {
    set stream [open $::env(DETAILS) w]
    foreach entry [lsort -index 2 -integer -decreasing $details] {
        lassign $entry group repair wire source count sample
        puts $stream [format "%-30s %5d %8d %s -> %d sinks %s" $group $repair $wire $source $count $sample]
    }
    close $stream
}
