foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
set channel [open $report w]
puts $channel "slow corner, functional mode, placed, wires estimated from placement, ideal clocks"
puts $channel [format "worst setup slack %.3f ns" [sta::worst_slack -max]]
puts $channel [format "total negative setup slack %.3f ns" [sta::total_negative_slack -max]]
puts $channel [format "setup endpoints failing %d" [sta::endpoint_violation_count max]]
close $channel
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report

write_def $::env(DEF_FILE)
