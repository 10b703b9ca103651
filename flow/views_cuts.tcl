# cut resistances
# The platform's RC script sets every via to 2 ohms, a tenth of the kit's, and the database keeps what the last
# stage set. Sign-off extracts with the technology LEF's values, so they are put back before any extraction.
set layer ""
set stream [open $::env(TECH_LEF)]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} continue
    if {[regexp {^\s*END\s} $line]} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        set cut [[ord::get_db_tech] findLayer $layer]
        if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
            $cut setResistance $ohms
        }
    }
}
close $stream
