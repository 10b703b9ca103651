read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::wire_length {net} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# wire of a gated clock and of every net of the tree below it, with its flip-flops
proc ::subtree {net} {
    set length [::wire_length $net]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lassign [::subtree [$output getNet]] more more_sinks
            set length [expr {$length + $more}]
            incr sinks $more_sinks
        } else {
            incr sinks
        }
    }
    return [list $length $sinks]
}

set total 0.0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        set total [expr {$total + [::wire_length $net]}]
    }
}

set gated 0.0
set units {}
set subtrees {}
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    lassign [::subtree $net] length sinks
    set gated [expr {$gated + $length}]
    set name [string map {\\ {}} [$gate getName]]
    regexp {^([^.]+)} $name -> unit
    if {![dict exists $units $unit]} {
        dict set units $unit 0.0
    }
    dict set units $unit [expr {[dict get $units $unit] + $length}]
    lappend subtrees [list $length $sinks $name]
}

set stream [open $::env(REPORT) w]
puts $stream [format "clock wire %.0f um, %.0f um of it behind %d clock gates" $total $gated [llength $subtrees]]
puts $stream "behind the gates, by unit"
foreach unit [lsort [dict keys $units]] {
    puts $stream [format "  %-16s %9.0f um" $unit [dict get $units $unit]]
}
puts $stream "longest gated clocks"
foreach entry [lrange [lsort -real -decreasing -index 0 $subtrees] 0 9] {
    puts $stream [format "  %7.0f um to %3d flip-flops, %s" {*}$entry]
}
close $stream
puts [exec cat $::env(REPORT)]
