name,figure,value
charente_ce,bench_bin_latency,201
charente_ce,bench_busy_from_ns,218941
charente_ce,bench_busy_to_ns,724341
charente_ce,bench_profile_latency,4
charente_ce,bench_slot_cycles,22558
charente_ce,bin_latency_spread,0
charente_ce,cell_area_um2,1.64386e+06
charente_ce,core_area_um2,3.20612e+06
charente_ce,die_area_um2,3.26196e+06
charente_ce,excepted_endpoints,3744
charente_ce,exceptions,18
charente_ce,hold_slack_ns,0.106504
charente_ce,max_delays_ns,57.512
charente_ce,period_ns,7.512
charente_ce,power_mw,37.6943
charente_ce,setup_slack_ns,0.358543
charente_ce,synth_cells,75125
charente_ce,timed_endpoints,58315
charente_ce,wire_length_um,6.84159e+06
charente_ce_eco1,bench_bin_latency,201
charente_ce_eco1,bench_busy_from_ns,218941
charente_ce_eco1,bench_busy_to_ns,724341
charente_ce_eco1,bench_profile_latency,4
charente_ce_eco1,bench_slot_cycles,22558
charente_ce_eco1,bin_latency_spread,0
charente_ce_eco1,cell_area_um2,1.64091e+06
charente_ce_eco1,core_area_um2,3.20612e+06
charente_ce_eco1,die_area_um2,3.26196e+06
charente_ce_eco1,excepted_endpoints,2782
charente_ce_eco1,exceptions,18
charente_ce_eco1,hold_slack_ns,0.103094
charente_ce_eco1,max_delays_ns,57.512
charente_ce_eco1,period_ns,7.512
charente_ce_eco1,power_mw,61.5623
charente_ce_eco1,setup_slack_ns,0.267174
charente_ce_eco1,synth_cells,76385
charente_ce_eco1,timed_endpoints,57889
charente_ce_eco1,wire_length_um,7.33326e+06
