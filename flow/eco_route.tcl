# the nets that the patch changed are routed again; other wires move only where the router makes way
source $::env(ECO_ROUTE_HOOK)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PATCHED_DATABASE)
source [file join [file dirname [info script]] eco_buffer.tcl]
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] global_route.tcl]

source [file join [file dirname [info script]] clock_wires.tcl]

# Global routing of the changed nets may leave edges over their adjusted capacity, which keeps spare tracks on each
# layer; the detailed route has to end without a violation, and the released clock wires about as long as before.
set result [::route_keeping_clock_wires [::clock_wire_lengths] "changed nets"]

write_db $::env(ROUTED_DATABASE)
