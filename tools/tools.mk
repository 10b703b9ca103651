# synthesis, the router and the equivalence checker, by name

SYNTHESIS := gatesyn
ROUTER := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck

SYNTH_THREADS ?= 4
ROUTER_THREADS ?= 4

# synthesis from tools/synth.tcl; its settings come in the environment
SYNTH_RUN = $(SYNTHESIS) tools/synth.tcl

# reference netlist of the RTL for the equivalence check
SYNTH_REFERENCE = $(SYNTHESIS) ref

# the layout flow runs the router in place of openroad
export OPENROAD_EXE := $(ROUTER)

# a script in the router's own session
ROUTER_RUN = $(ROUTER) -no_init -no_splash -exit -threads $(ROUTER_THREADS)

# proof of a netlist against the RTL
EQUIVALENCE_RUN = tools/equivalence.sh

# the router's own commands, in hooks that the layout's scripts source
export ROUTE_LAYERS_HOOK := $(CURDIR)/tools/route_layers.tcl
export ROUTED_REPAIR_HOOK := $(CURDIR)/tools/routed_repair.tcl

# four-state X check of the RTL after reset
XCHECK_RUN = tools/xcheck.sh
