foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DATABASE)

# the constraints as written, so that a name that matches nothing is reported by the reader
puts "ci: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
puts "ci: constraints read"

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}
set lines {}

# every endpoint constrained, every register clocked
sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
    lappend failures "check_setup:\n$setup_report"
}
lappend lines "check_setup: [expr {$setup_report eq {} ? {clean} : {findings}}]"

# The timer lists an endpoint that only a set_max_delay from an unclocked port reaches (a reset synchronizer's
# first stage) as unconstrained, so each listed endpoint counts as constrained when a timed path ends there.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_report [sta::redirect_string_end]
set unconstrained {}
foreach line [split $endpoint_report "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning:*" $pin]} {
        continue
    }
    set objects [get_pins -quiet $pin]
    if {[llength $objects] == 0} {
        set objects [get_ports -quiet $pin]
    }
    if {[catch {find_timing_paths -to $objects -path_delay max} paths] || [llength $paths] == 0
        || [[lindex $paths 0] slack] > 1e29} {
        lappend unconstrained $pin
    }
}
if {[llength $unconstrained]} {
    lappend failures "unconstrained endpoints: [lrange $unconstrained 0 19]"
}
lappend lines "unconstrained endpoints: [llength $unconstrained]"

# macros placed, fixed, inside the core, on the manufacturing grid, apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
}
foreach first $macros {
    foreach second $macros {
        lassign $first name left bottom right top
        lassign $second other other_left other_bottom other_right other_top
        if {$name < $other && $left < $other_right && $other_left < $right && $bottom < $other_top
            && $other_bottom < $top} {
            lappend failures "macros $name and $other overlap"
        }
    }
}
lappend lines "macros: [llength $macros] checked"

# every supply pin on its net, and each net's grid whole
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
lappend lines "supply pins unconnected: $open_pins"

write_def $::env(DEF_FILE)
write_verilog $::env(NETLIST)

# rails reach the cells only once they sit in rows, so the grid is judged on a legalized copy
detailed_placement
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
        lappend lines "grid $net: fails"
    } else {
        lappend lines "grid $net: connected"
    }
}

set channel [open $::env(CHECK_REPORT) w]
puts $channel [join $lines "\n"]
foreach failure $failures {
    puts $channel "FAIL $failure"
}
close $channel
if {[llength $failures]} {
    puts "ci: [llength $failures] failures"
    exit 1
}
puts "ci: every check passed"
