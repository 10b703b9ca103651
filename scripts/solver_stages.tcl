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
    finish "solver_stages: FAIL: $message"
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set (DEF or ODB, and SPEF, name the routed layout)" }
    if {![file readable $::env($name)]} { fail "$name: cannot read $::env($name)" }
    return $::env($name)
}

set result build/triage/solver_stages.txt
if {[info exists ::env(RESULT)]} { set result $::env(RESULT) }
set report {}
file delete $result
set sdc constraints/func.sdc
if {[info exists ::env(SDC)]} { set sdc $::env(SDC) }
set limit 1.5

source [file join [file dirname [info script]] solver_stage_names.tcl]

# The two register files hold results between columns, so their write paths are reported with the stages but left
# out of the spread, which judges the balance of the stages that an operation passes through.
set storage {"reciprocal store" "working register file"}

set spef [input SPEF]

# slow corner views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }

if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
    read_db [input ODB]
} else {
    # the flow's technology LEF, whose via rules the routed DEF names
    set def [input DEF]
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
    read_def $def
}
if {[ord::get_db_block] eq "NULL"} { fail "no design was read" }

# instances of the solver by stage, before any timing, so that a stage without instances fails at once
set members {}
set unstaged {}
foreach instance [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$instance getName]]
    if {![string match u_solver.* $name] || ![[$instance getMaster] isSequential]} continue
    set found ""
    foreach {stage pattern} $stages {
        if {[regexp $pattern $name]} {
            set found $stage
            break
        }
    }
    if {$found ne ""} {
        dict lappend members $found $name
    } else {
        dict lappend unstaged [regsub -all {\[[0-9]+\]} [regsub {\$.*} $name {}] {[]}] $name
    }
}
set empty {}
foreach {stage pattern} $stages {
    if {![dict exists $members $stage]} { lappend empty $stage }
}
if {[llength $empty]} { fail "no register matches the stage [join $empty {, }]" }

# propagated clocks on sign-off's parasitics
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

# a SPEF of another layout leaves driven nets without parasitics; ports that drive nothing have none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> \
        count listed partial]} {
    fail "no annotation counts in: [string trim $annotation]"
}
set names [lsearch -all -inline -not -exact [lmap line [split $listed \n] { string trim $line }] {}]
if {[llength $names] != $count} { fail "$count unannotated drivers counted, [llength $names] listed" }
set unannotated {}
foreach name $names {
    set driver [get_ports -quiet $name]
    if {$driver eq ""} { set driver [get_pins -quiet $name] }
    set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] driven nets have no parasitics in $spef (first [lindex $unannotated 0])"
}
if {$partial > 0} { fail "$partial drivers have only part of their parasitics in $spef" }

proc data_pin {name} {
    foreach pin_name {D GATE} {
        set pin [get_pins -quiet $name/$pin_name]
        if {$pin ne ""} { return $pin }
    }
    fail "$name has neither a D nor a GATE pin"
}

proc setup_slack {pin} {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e6} { return "" }
    return $slack
}

# worst setup slack of each stage
set worst {}
foreach {stage pattern} $stages {
    set endpoints 0
    set low ""
    set at ""
    foreach name [dict get $members $stage] {
        set slack [setup_slack [data_pin $name]]
        if {$slack eq ""} continue
        incr endpoints
        if {$low eq "" || $slack < $low} {
            set low $slack
            set at $name
        }
    }
    if {$low eq ""} { fail "no endpoint of the stage $stage is timed" }
    dict set worst $stage [list $low $endpoints $at]
}

# registers of the solver outside the stages: the input bank that the normalizer writes, the bin tags and the
# output registers
set outside {}
dict for {stem names} $unstaged {
    set low ""
    foreach name $names {
        set slack [setup_slack [data_pin $name]]
        if {$slack ne "" && ($low eq "" || $slack < $low)} { set low $slack }
    }
    lappend outside [list $stem [llength $names] $low]
}

# report
lappend report "worst setup slack of the solver's pipeline stages, routed layout, slow corner, propagated clocks"
lappend report "parasitics $spef"
lappend report ""
lappend report [format "%-28s %9s %10s  %s" stage endpoints "slack (ns)" "worst endpoint"]
foreach {stage pattern} $stages {
    lassign [dict get $worst $stage] low endpoints at
    set note [expr {$stage in $storage ? "  (storage, not in the spread)" : ""}]
    lappend report [format "%-28s %9d %10.3f  %s%s" $stage $endpoints $low $at $note]
}
set ranked {}
set groups {}
dict for {stage entry} $worst {
    lappend groups [list $stage [lindex $entry 0]]
    if {$stage ni $storage} { lappend ranked [list $stage [lindex $entry 0]] }
}
set ranked [lsort -real -index 1 $ranked]
lassign [lindex $ranked 0] lowest smallest
lassign [lindex $ranked end] highest largest
set spread [expr {$largest - $smallest}]
set groups [lsort -real -index 1 $groups]
lassign [lindex $groups 0] group_lowest group_smallest
lassign [lindex $groups end] group_highest group_largest
set group_spread [expr {$group_largest - $group_smallest}]
lappend report ""
lappend report [format "spread %.3f ns over the %d stages, from %.3f to %.3f ns, limit %.1f ns" \
    $spread [llength $ranked] $smallest $largest $limit]
lappend report [format "spread %.3f ns over all %d groups with the storage, from %.3f ns (%s) to %.3f ns (%s), not judged" \
    $group_spread [llength $groups] $group_smallest $group_lowest $group_largest $group_highest]
lappend report ""
lappend report "solver registers in no stage, not in the spread"
lappend report [format "%-40s %9s %10s" register bits "slack (ns)"]
foreach entry [lsort -index 0 $outside] {
    lassign $entry stem bits low
    if {$low ne ""} { set low [format %.3f $low] } else { set low untimed }
    lappend report [format "%-40s %9d %10s" $stem $bits $low]
}
lappend report ""

set text [format "spread %.3f ns over %d stages (limit %.1f ns), from %.3f ns (%s) to %.3f ns (%s)" \
    $spread [llength $ranked] $limit $smallest $lowest $largest $highest]
if {$spread > $limit} { fail $text }
finish "solver_stages: PASS: $text"
