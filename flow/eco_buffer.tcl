# The patch's own nets are buffered for the library's limits along their Steiner trees before they are routed, so that
# the repair on the routed design starts from no long unbuffered net. Released cells and nets stay as they are.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# the repair's own limit, on its margin
set_max_transition 0.75 [current_design]

set block [ord::get_db_block]
set new_registers [split [string trim [exec cat $::env(ECO_NEW_REGISTERS)]] \n]
proc ::new_cell {inst} {
    expr {[string match eco1_* [$inst getName]] || [$inst getName] in $::new_registers}
}

# only nets that a new cell drives, or that reach a BIST input, may gain buffers
# A released net that only gained a load beside its driver (a capture flip-flop read by the memory test) passed the
# limits as routed in release 1.0, and the estimate from placement would buffer it for nothing (56 buffers in trial
# e11); the repair on the routed design still mends it where its new route needs it.
set held_insts {}
foreach inst [$block getInsts] {
    if {[::new_cell $inst]} continue
    dict set held_insts $inst [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set changed 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [::new_cell [$iterm getInst]] || [string match *_BIST_* [[$iterm getMTerm] getName]]} {
            set changed 1
            break
        }
    }
    if {$changed && [$net getSigType] eq "SIGNAL" && ![llength [$net getBTerms]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
# The smallest buffers and inverters stay out, so that long nets take fewer, stronger buffers (657 against 709 on
# one placement of the patch).
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2}
repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)

# new buffers take the patch's prefix, so that the routed repair may change them as it does the patch's cells
set count 0
set new_buffers {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    incr count
    $inst rename eco1_net_buffer$count
    $inst setPlacementStatus PLACED
    lappend new_buffers $inst
}
detailed_placement

dict for {inst status} $held_insts {
    $inst setPlacementStatus [lindex $status 0]
    $inst setDoNotTouch [lindex $status 1]
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
check_placement
puts "eco: $count buffers on the patch's nets before routing"
