# the report and its verdict go to the result file, the verdict last
proc finish {verdict} {
    file mkdir [file dirname $::result]
    set stream [open $::result w]
    foreach line $::report {
        puts $stream $line
        puts $line
    }
    puts $stream $verdict
    close $stream
    puts $verdict
    exit [expr {![string match "*: PASS*" $verdict]}]
}

proc fail {message} {
    finish "register_copies: FAIL: $message"
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set (ODB names the placed database)" }
    if {![file readable $::env($name)]} { fail "$name: cannot read $::env($name)" }
    return $::env($name)
}

set result build/triage/register_copies.txt
if {[info exists ::env(RESULT)]} { set result $::env(RESULT) }
set report {}
file delete $result
set sdc constraints/func.sdc
if {[info exists ::env(SDC)]} { set sdc $::env(SDC) }

# slow corner views, those of the flow's placed timing unless LIB_FILES names others
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros { lappend libraries $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }
if {[info exists ::env(LIB_FILES)] && $::env(LIB_FILES) ne ""} { set libraries $::env(LIB_FILES) }
foreach library $libraries {
    if {![file readable $library]} { fail "cannot read $library" }
    read_liberty $library
}

# The placed database and not a DEF of it, because the estimate leads wires round the layers that the
# floorplan closed, which a DEF does not carry. A DEF read 0.65 ns more slack on the worst path.
read_db [input ODB]
if {[ord::get_db_block] eq "NULL"} { fail "no design was read" }

# ideal clocks and wires estimated from placement
unset -nocomplain ::clock_tree_built
if {![file readable $sdc]} { fail "cannot read $sdc" }
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# registers that the RTL copies once per lane
set copied_names {step op b_operand shift}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] $cell
}

set groups {}
dict for {name cell} $registers {
    if {![regexp {^u_solver\.g_lane\[([0-9]+)\]\.([a-z_]+)\[([0-9]+)\](\$.*)?$} $name -> lane register bit]} continue
    if {$register ni $copied_names} continue
    dict set groups "$register\[$bit\]" $lane $cell
}

# loads of an output pin, on its own net and through buffers and inverters
proc is_repeater {cell} {
    set master [get_property $cell ref_name]
    if {![dict exists $::repeaters $master]} {
        set library_cell [get_lib_cells -of_objects $cell]
        dict set ::repeaters $master [expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]}]
    }
    return [dict get $::repeaters $master]
}
set repeaters {}

proc net_loads {net} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]
}

proc fanout {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return {0 0} }
    set direct [llength [net_loads $net]]
    set leaves 0
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach load [net_loads $net] {
            set cell [get_cells -quiet -of_objects $load]
            if {$cell ne "" && [is_repeater $cell]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ne ""} { lappend pending $next }
                }
            } else {
                incr leaves
            }
        }
    }
    list $direct $leaves
}

proc output_pin {cell} {
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $pins] != 1} { fail "[get_full_name $cell] has [llength $pins] outputs" }
    return [lindex $pins 0]
}

proc setup_slack {pin} {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e6} { return "" }
    return $slack
}

proc slack_text {slack} {
    if {$slack eq ""} { return "untimed" }
    format "%.3f" $slack
}

# one line a copied bit
set lanes {}
dict for {group copies} $groups { foreach lane [dict keys $copies] { dict set lanes $lane 1 } }
set lanes [lsort -integer [dict keys $lanes]]

set lines {}
set summary {}
set single {}
set worst_copy ""
foreach group [lsort -dictionary [dict keys $groups]] {
    set copies [dict get $groups $group]
    if {[dict size $copies] < [llength $lanes]} { lappend single $group }
    if {[dict size $copies] < 2} continue
    regexp {^([a-z_]+)\[} $group -> register
    set before 0
    set after 0
    set columns {}
    set slacks {}
    foreach lane $lanes {
        if {![dict exists $copies $lane]} {
            lappend columns "-" "-"
            continue
        }
        set pin [output_pin [dict get $copies $lane]]
        lassign [fanout $pin] direct leaves
        set slack [setup_slack $pin]
        incr before $leaves
        set after [expr {max($after, $leaves)}]
        lappend columns "$leaves ($direct)" [slack_text $slack]
        if {$slack ne ""} {
            lappend slacks $slack
            if {$worst_copy eq "" || $slack < [lindex $worst_copy 0]} {
                set worst_copy [list $slack "u_solver.g_lane\[$lane\].$group"]
            }
        }
    }
    lappend lines [list $group $before $after {*}$columns]

    set entry {groups 0 before 0 after 0}
    if {[dict exists $summary $register]} { set entry [dict get $summary $register] }
    dict incr entry groups
    dict set entry before [expr {max([dict get $entry before], $before)}]
    dict set entry after [expr {max([dict get $entry after], $after)}]
    foreach slack $slacks {
        if {![dict exists $entry slack] || $slack < [dict get $entry slack]} { dict set entry slack $slack }
    }
    dict set summary $register $entry
}

# registers on the worst placed paths that drive many loads without a copy
set endpoint_count 200
set load_limit 32
set copied_cells {}
dict for {group copies} $groups { dict for {lane cell} $copies { dict set copied_cells [get_full_name $cell] 1 } }

set path_ends [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]
set path_ends [lrange $path_ends 0 [expr {$endpoint_count - 1}]]
if {![llength $path_ends]} { fail "no setup path was found" }
set worst_slack [get_property [lindex $path_ends 0] slack]

set candidates {}
set starts {}
foreach path_end $path_ends {
    set start [get_property $path_end startpoint]
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq ""} continue
    set name [get_full_name $cell]
    if {![dict exists $registers $name] || [dict exists $starts $name]} continue
    dict set starts $name 1
    if {[dict exists $copied_cells $name] || [get_property $cell is_macro]} continue
    set pin $start
    if {[get_property $start direction] ne "output"} { set pin [output_pin $cell] }
    lassign [fanout $pin] direct leaves
    if {$leaves > $load_limit} {
        lappend candidates [list $name $leaves $direct [setup_slack $pin]]
    }
}
set candidates [lsort -integer -decreasing -index 1 $candidates]

# report
lappend report "register copies of the solver's lanes, placed layout, slow corner, ideal clocks, wires estimated from placement"
lappend report "loads are counted through buffers and inverters, with the pins of the register's own net in brackets"
lappend report "before is the sum of the loads of one bit over its copies, after the loads of its largest copy"
lappend report ""
set heading [format "%-16s %7s %6s" register before after]
foreach lane $lanes { append heading [format "  %14s %13s" "lane $lane loads" "lane $lane slack"] }
lappend report $heading
foreach line $lines {
    set columns [lassign $line group before after]
    set text [format "%-16s %7d %6d" $group $before $after]
    foreach {loads slack} $columns { append text [format "  %14s %13s" $loads $slack] }
    lappend report $text
}

lappend report ""
lappend report [format "%-10s %6s %14s %13s %11s" register copied "largest before" "largest after" "worst slack"]
set missing {}
foreach register $copied_names {
    if {![dict exists $summary $register]} {
        lappend missing $register
        lappend report [format "%-10s %6d %14s %13s %11s" $register 0 - - -]
        continue
    }
    set entry [dict get $summary $register]
    set slack untimed
    if {[dict exists $entry slack]} { set slack [format "%.3f" [dict get $entry slack]] }
    lappend report [format "%-10s %6d %14d %13d %11s" $register [dict get $entry groups] \
        [dict get $entry before] [dict get $entry after] $slack]
}

lappend report ""
lappend report [format "uncopied registers over %d loads that start one of the %d worst setup paths (worst slack %.3f ns)" \
    $load_limit [llength $path_ends] $worst_slack]
if {[llength $candidates]} {
    lappend report [format "%-60s %6s %9s" register loads slack]
    foreach candidate $candidates {
        lassign $candidate name leaves direct slack
        lappend report [format "%-60s %6s %9s" $name "$leaves ($direct)" [slack_text $slack]]
    }
} else {
    lappend report "none"
}
lappend report ""

if {![llength $lines]} { fail "no copied register of [join $copied_names {, }] was found" }
if {[llength $missing]} { fail "no copies of [join $missing {, }] were found" }
if {[llength $single]} { fail "[llength $single] bits are missing in some lanes ([lrange $single 0 4])" }
if {$worst_copy eq ""} { fail "no copy is timed" }

set largest_before [tcl::mathfunc::max {*}[lmap line $lines { lindex $line 1 }]]
set largest_after [tcl::mathfunc::max {*}[lmap line $lines { lindex $line 2 }]]
finish [format "register_copies: PASS: %d bits of %s copied in %d lanes, at most %d loads before and %d after, worst copy %.3f ns at %s; %d uncopied registers over %d loads on the %d worst paths" \
    [llength $lines] [join $copied_names {, }] [llength $lanes] $largest_before $largest_after \
    {*}$worst_copy [llength $candidates] $load_limit [llength $path_ends]]
