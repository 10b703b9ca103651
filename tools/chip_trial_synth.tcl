set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set views $::env(BLOCK_VIEWS)

set_thread_count $::env(SYNTH_THREADS)

# slow corner, the block's timing model last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $views/charente_ce_slow_1p08V_125C.lib

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/charente_ce.lef

set_dont_use {
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# one register for each port bit, as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top $::env(SYNTH_SOURCES)
read_sdc $::env(SYNTH_SDC)

synthesize -effort medium

report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
write_netlist $out/$top.v
