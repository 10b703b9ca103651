set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $::env(SYNTH_THREADS)

# slow corner, standard cells first for the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# pads, fill, probes, delay cells and tristates stay out of the logic
# scan flip-flops come in by the swap after the floorplan, so none may serve as an enable flop here
set_dont_use {
    sg13g2_IOPad* sg13g2_Filler* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
    sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# per-lane copies of the sequencer selects and the pivot broadcast are equal from reset and must stay apart
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# wrappers of special cells stay modules, so that the scan stitch can find synchronizer stages by name
set_keep_hierarchy sync_cell reset_sync

set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters $::env(SYNTH_SOURCES)

foreach folder $::env(SYNTH_SDC_DIRS) {
    lappend sdc_dirs -read_dir $folder
}
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt

write_netlist $out/$top.v
write_register_record $out/registers.tsv
