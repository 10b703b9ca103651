read_db $::env(DATABASE)
set design [[ord::get_db_block] getName]
set views $::env(VIEWS_DIR)

# abstract
# Every routing layer that the block uses is blocked over the whole die, so the chip routes across it on TopMetal2
# alone.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# netlists without fill
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend fillers [$master getName]
        }
    }
}
puts "views: left out of the netlists: $fillers"
write_verilog -remove_cells $fillers $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $fillers $views/$design.pg.v

source [file join [file dirname [info script]] views_cuts.tcl]

# parasitics for each corner, on the capacitance scaled as sign-off scales it
foreach {corner factor} $::env(VIEWS_CORNER_SCALES) {
    set rules $::env(RULES_DIR)/rcx_$corner.rules
    puts [exec python3 [file join [file dirname [info script]] scale_rules.py] $::env(RCX_RULES) $rules \
        --factor $factor]
    extract_parasitics -ext_model_file $rules
    write_spef $views/${design}_$corner.spef
}
