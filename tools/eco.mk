# ECO flow: the router's own rerouting of the nets that a patch changed
export ECO_ROUTE_HOOK := $(CURDIR)/tools/eco_route.tcl

