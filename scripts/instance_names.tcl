read_db $::env(DATABASE)

set stream [open $::env(NAMES) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $stream [$inst getName]
}
close $stream
