set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(BLOCK_VIEWS)
set reports $::env(REPORTS)
set flow [file join [file dirname [info script]] .. flow]

# libraries, slow and fast, the block's models among them
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/charente_ce.lef
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $views/charente_ce_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $views/charente_ce_fast_1p32V_m40C.lib

read_verilog $::env(NETLIST)
link_design chip_trial
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_*}

# die
# The block sits with a margin on every side for the port registers, its origin on the Metal2 and Metal3 track
# grid so that its pins lie on tracks.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster charente_ce]
set block_width [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
set margin 120.0
set origin_x [expr {ceil($margin / 0.48) * 0.48}]
set origin_y [expr {ceil($margin / 0.42) * 0.42}]
set die_width [expr {2 * $origin_x + $block_width}]
set die_height [expr {2 * $origin_y + $block_height}]
set core_margin 10.08
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $flow/tracks.tcl
source $flow/fastroute.tcl
puts [format "trial: die %.2f x %.2f um, block at %.2f %.2f" $die_width $die_height $origin_x $origin_y]

# block, fixed, with a halo that keeps cells off its edges
place_macro -macro_name u_block -location [list $origin_x $origin_y] -orientation R0 -exact
[$block findInst u_block] setPlacementStatus FIRM
set halo 20.0
cut_rows -halo_width_x $halo -halo_width_y $halo
set dbu [$block getDbUnitsPerMicron]
set box [[$block findInst u_block] getBBox]
odb::dbBlockage_create $block [expr {[$box xMin] - round($halo * $dbu)}] [expr {[$box yMin] - round($halo * $dbu)}] \
    [expr {[$box xMax] + round($halo * $dbu)}] [expr {[$box yMax] + round($halo * $dbu)}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid
# The TopMetal2 stripes cross the block where its IR-drop figure has them, one of each net every 151.2 um, with VDD
# 13.6 um above its south edge and VSS half a pitch higher. TopMetal1 carries on the block's own stripes over the
# rows round it.
proc stripes {master net} {
    set stripes {}
    foreach pin [[$master findMTerm $net] getMPins] {
        foreach box [$pin getGeometry] {
            lappend stripes [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]]
        }
    }
    return [lsort -real -index 0 $stripes]
}
lassign [lindex [stripes $master VSS] 0] ground_x stripe_width
set stripe_pitch [expr {[lindex [stripes $master VSS] 1 0] - $ground_x}]
set power_x [lindex [stripes $master VDD] 0 0]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set stripe_offset [expr {fmod($origin_x + $ground_x - $core_x, $stripe_pitch)}]
set strap_pitch 151.2
set strap_width 4.0
set strap_offset [expr {fmod($origin_y + 13.6 - $core_y, $strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
    -spacing [expr {$power_x - $ground_x - $stripe_width}] -offset $stripe_offset -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# the block's TopMetal1 pins, joined from the TopMetal2 stripes above them
define_pdn_grid -name block -macro -cells charente_ce -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# top pins beside the block pins that they serve
set sides {
    left {rx_*}
    right {est_* prof_*}
    top {clk rst_n pclk presetn scan_* test_mode psel penable pwrite paddr* pwdata* prdata* pready pslverr}
}
foreach {side patterns} $sides {
    set_io_pin_constraint -pin_names [lmap port [get_ports $patterns] {get_name $port}] -region $side:*
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 50 -min_distance 2

# delay ahead of the output registers
# The tree brings the port registers to the latest register clock that the block's models give, which comes after
# the registers that the port budgets count from (about 0.25 ns later for clk at the slow corner). The output
# budgets let an output change as early as those registers' clock, so every register that takes a block output
# gets a delay cell ahead of it.
if {$::env(OUTPUT_DELAY)} {
    foreach pin [get_pins -of_objects [get_cells u_block] -filter "direction == output"] {
        if {![regexp {^(rx_|est_|prof_|prdata|pready|pslverr)} [get_property $pin lib_pin_name]]} continue
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        set_dont_touch [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads \
            -buffer_name output_delay -net_name output_delay]
    }
}

# placement
global_placement -density 0.3
estimate_parasitics -placement
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design
detailed_placement

# clock trees
# The block's models give the latency of its registers behind the clock pins, so the tree brings the port
# registers to it.
clock_tree_synthesis -sink_clustering_size 8
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# routing
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin 0.05
detailed_placement
global_route
repair_antennas -ratio_margin 30
detailed_placement
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 20
check_antennas -report_file $reports/antenna.rpt

# every signal pin of the block on a routed net
set unrouted {}
set pins 0
foreach iterm [[$block findInst u_block] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { lappend unrouted [[$iterm getMTerm] getName] }
}
puts "trial: [expr {$pins - [llength $unrouted]}] of $pins block signal pins on routed nets,\
    [detailed_route_num_drvs] routing violations"
if {[llength $unrouted]} {
    puts "trial: FAIL: block pins without a routed net: $unrouted"
    exit 1
}
if {[detailed_route_num_drvs] > 0} {
    puts "trial: FAIL: the routing has [detailed_route_num_drvs] violations, see $reports/route_drc.rpt"
    exit 1
}

write_def $::env(DEF_FILE)
write_verilog $::env(NETLIST_OUT)
