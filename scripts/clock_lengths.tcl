read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set stream [open $::env(LENGTHS) w]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    puts $stream [format "%s %.1f" [$net getName] [expr {double($length) / $dbu}]]
}
close $stream
