# the nets that the patch changed are routed again; every other wire stays
source $::env(ECO_ROUTE_HOOK)

read_db $::env(PATCHED_DATABASE)
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] global_route.tcl]

# Global routing of the changed nets may leave edges over their adjusted capacity, which keeps spare tracks on each
# layer; the detailed route has to end without a violation.
set result [::route_changed_nets]
puts "eco: routed the changed nets: $result"
if {[dict get $result violations] > 0} {
    error "eco: the detailed route of the changed nets left violations"
}

write_db $::env(ROUTED_DATABASE)
