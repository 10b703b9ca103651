# release 1.1 ECO: the router's own rerouting of the nets that the patch changed
export ECO_ROUTE_HOOK := $(CURDIR)/tools/eco_route.tcl

