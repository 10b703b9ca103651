# release 1.1 ECO: the router's own rerouting of the nets that the patch changed
export ECO_ROUTE_HOOK := $(CURDIR)/tools/eco_route.tcl

# the router's note that paths end at the BIST enable pins, macro inputs that no path passes through, which the ECO's
# check of the constraints expects
ECO_EXPECTED_NOTE := STA-3441.*BIST_EN
