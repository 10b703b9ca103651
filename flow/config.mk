export DESIGN_NAME = charente_ce
export DESIGN_NICKNAME = charente_ce
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD_FLOW ?= $(abspath $(FLOW_DIR)/../build/flow)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export NUM_CORES ?= 4

# netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(BUILD_FLOW)/synth/charente_ce.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(BUILD_FLOW)/synth/charente_ce.sdc

# layout sees the shift paths too; sign-off holds the test inputs by case analysis
export TEST_INPUTS_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 7512

# corners, memories in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
    sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp

# floorplan
-include $(BUILD_FLOW)/floorplan/floorplan.mk
export MAKE_TRACKS = $(FLOW_DIR)tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BUILD_FLOW)/floorplan/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)tapcell.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)first_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)clear_guides.tcl
export SCAN_SYNCHRONIZERS = $(BUILD_FLOW)/synth/synchronizers.txt
export SCAN_REPORT = $(BUILD_FLOW)/reports/scan_chains.txt
export HOLD_SLACK_MARGIN = 0.1

# Repairs keep margins for sign-off, whose slow corner takes 12% more capacitance than the flow's extraction. The
# first routed layout met setup by 0.19 ns here and missed it by 0.38 ns there, and broke slew and load limits by 7%
# and 2%.
export SETUP_SLACK_MARGIN = 0.3
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# clock tree: the library's fanout limit of 8 holds for the leaves too. Without a distance between buffers the
# tree is 10 to 12 levels deep, against 32 at 100 um, and its latency and skew are lower.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts.tcl
export CONSTRAINTS_SDC ?= $(abspath $(FLOW_DIR)/../constraints/func.sdc)

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route.tcl

# finishing: fill cells only, as decap cells break Metal1 rules
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ECO on the routed design: the stage after routing copies 5_route.odb to 6_1_fill.odb, and eco.tcl repairs that copy.
# The stage clears the flow's own hold margin and fill list, so they come under names of their own.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)eco.tcl
export ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ECO_SLOW_SCALE = 1.12
export ECO_FAST_SCALE = 0.88

# The ECO reads setup as sign-off does. The block's Liberty model takes no credit for the clock paths that launch
# and capture share (0.12 to 0.15 ns on the worst paths), so its minimum period is met only with that much slack.
export ECO_SETUP_MARGIN = 0.2
export ECO_LIMIT_MARGIN = $(SLEW_MARGIN)
export ECO_FILL_CELLS = $(FILL_CELLS)
