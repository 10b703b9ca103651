# Placement regions, set before the first global placement and cleared after the last (clear_guides.tcl). They are
# inclusive, so their members stay inside and other cells may share the room: an exclusive region for the output
# stage once closed the north-east corner to every other cell and overflowed global routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set capture_density 0.5
set output_density 0.55
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

proc ::cell_area {instances} {
    set area 0.0
    foreach inst $instances {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

proc ::add_region {name box instances} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances {
        $group addInst $inst
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "place: region %s, %d cells from (%.1f, %.1f) to (%.1f, %.1f) um" $name [llength $instances] \
        {*}[lmap value $box { expr {double($value) / $dbu} }]]
}

# read capture at every memory
# The flip-flops that a memory's outputs drive stand in a strip in front of its pin face, because the read leaves
# about 1.2 ns of the cycle after the access while the captured word has a whole cycle to reach its loads.
set capture_top {}
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    set captures {}
    set pin_y {}
    foreach iterm [$memory getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend pin_y [lindex [$iterm getAvgXY] 2]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                lappend captures [$load getInst]
            }
        }
    }
    set captures [lsort -unique $captures]
    if {![llength $captures]} continue

    set box [$memory getBBox]
    set rows [expr {int(ceil([::cell_area $captures] / ($capture_density * [$box getDX] * $row_height)))}]
    set depth [expr {$rows * $row_height}]
    if {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y] > ([$box yMin] + [$box yMax]) / 2} {
        set strip [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $depth}]]
        dict set capture_top [$memory getName] [lindex $strip 3]
    } else {
        set strip [list [$box xMin] [expr {[$box yMin] - $halo - $depth}] [$box xMax] [expr {[$box yMin] - $halo}]]
    }
    ::add_region [string map {. _} [$memory getName]]_capture $strip $captures
}

# output stage
# The output stage lies north of the profile pair against the east edge, beside the est_ pins. Its registers and
# gates are found by name, and the logic that serves them alone by its loads, since synthesis names that logic by
# number.
set output {}
foreach inst [$block getInsts] {
    if {[string match u_output.* [$inst getName]]} {
        dict set output $inst 1
    }
}
set grown 1
while {$grown} {
    set grown 0
    foreach member [dict keys $output] {
        foreach iterm [$member getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach driver [$net getITerms] {
                set inst [$driver getInst]
                set master [$inst getMaster]
                if {![$driver isOutputSignal] || [dict exists $output $inst] || [$master isBlock]
                    || [$master isSequential]} continue
                set private 1
                foreach outgoing [$inst getITerms] {
                    set driven [$outgoing getNet]
                    if {![$outgoing isOutputSignal] || $driven eq "NULL"} continue
                    if {[llength [$driven getBTerms]]} {
                        set private 0
                    }
                    foreach load [$driven getITerms] {
                        if {[$load isInputSignal] && ![dict exists $output [$load getInst]]} {
                            set private 0
                        }
                    }
                }
                if {$private} {
                    dict set output $inst 1
                    set grown 1
                }
            }
        }
    }
}
set output [dict keys $output]

set pair_top [dict get $capture_top u_prof1.u_macro]
set height [expr {[$core yMax] - $pair_top}]
set width [expr {round([::cell_area $output] / ($output_density * $height))}]
::add_region output_stage [list [expr {[$core xMax] - $width}] $pair_top [$core xMax] [$core yMax]] $output

