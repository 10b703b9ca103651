include tools/tools.mk
include tools/eco.mk

DESIGN := charente_ce
BUILD := build/flow
STAMPS := $(BUILD)/stamps
REPORTS := $(BUILD)/reports
PYTHON ?= python3

SOURCES ?= $(shell if [ -f design.json ]; then $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv 2>/dev/null; fi)
SDC ?= constraints/func.sdc
SDC_DIRS ?= $(dir $(SDC)) /opt/signoff
PARAMETERS ?=
CONSTRAINT_FILES = $(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc))

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(CURDIR)/$(BUILD)/orfs BUILD_FLOW=$(CURDIR)/$(BUILD) FLOW_VARIANT=base CONSTRAINTS_SDC=$(abspath $(SDC))
RESULTS := $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/base
LOGS := $(BUILD)/orfs/logs/ihp-sg13g2/$(DESIGN)/base

.PHONY: all synth floorplan globalplace place pictures routed-picture signoff ci-flow check-floorplan test-check-floorplan equivalence ci ci-bench ci-early clean
all: place pictures check-floorplan

# a stage is redone when the hash of its inputs changes, not their dates
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stage $(notdir $@): inputs changed"; fi
endef

FORCE:

# synthesis
SYNTH_OUT := $(BUILD)/synth
SYNTH_SETTINGS = top=$(DESIGN) parameters=$(PARAMETERS) sources=$(SOURCES) sdc=$(SDC) threads=$(SYNTH_THREADS)

$(STAMPS)/synth: FORCE
	$(call stamp,$(SOURCES) $(CONSTRAINT_FILES) tools/synth.tcl tools/tools.mk flow/synth_report.py,$(SYNTH_SETTINGS))

$(SYNTH_OUT)/$(DESIGN).v: $(STAMPS)/synth
	@test -n "$(SOURCES)" || { echo "synthesis: no RTL sources"; exit 1; }
	@test -f $(SDC) || { echo "synthesis: no constraints $(SDC)"; exit 1; }
	rm -rf $(SYNTH_OUT).new && mkdir -p $(SYNTH_OUT).new $(REPORTS)
	SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(SYNTH_OUT).new SYNTH_SOURCES="$(SOURCES)" SYNTH_SDC=$(SDC) \
	SYNTH_SDC_DIRS="$(SDC_DIRS)" SYNTH_PARAMETERS="$(PARAMETERS)" SYNTH_THREADS=$(SYNTH_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_RUN) > $(SYNTH_OUT).new/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_OUT).new/synth.log; exit 1; }
	rm -rf $(SYNTH_OUT) && mv $(SYNTH_OUT).new $(SYNTH_OUT)
	$(PYTHON) flow/synth_report.py --cell-usage $(SYNTH_OUT)/cell_usage.txt --netlist $@ \
	    --report $(REPORTS)/synth_area.txt --synchronizers $(SYNTH_OUT)/synchronizers.txt
	@grep -E '^(cells|registers|area|worst slack|total negative)' $(SYNTH_OUT)/results.txt

# the constraints source their parts from their own folder, so the layout reads them where they stand
$(SYNTH_OUT)/$(DESIGN).sdc: $(SYNTH_OUT)/$(DESIGN).v
	echo 'source $(abspath $(SDC))' > $@

synth: $(SYNTH_OUT)/$(DESIGN).v $(SYNTH_OUT)/$(DESIGN).sdc

# floorplan: outline, macros, pins, scan swap, power grid
FLOORPLAN_OUT := $(BUILD)/floorplan
FLOORPLAN_INPUTS = $(SYNTH_OUT)/$(DESIGN).v $(SYNTH_OUT)/$(DESIGN).sdc $(CONSTRAINT_FILES) $(SYNTH_OUT)/cell_usage.txt \
    flow/config.mk flow/floorplan.py flow/place_macros.tcl flow/tracks.tcl flow/fastroute.tcl \
    flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl

$(STAMPS)/floorplan: $(SYNTH_OUT)/$(DESIGN).v $(SYNTH_OUT)/$(DESIGN).sdc FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	mkdir -p $(FLOORPLAN_OUT) $(REPORTS)
	$(PYTHON) flow/floorplan.py --cell-usage $(SYNTH_OUT)/cell_usage.txt \
	    --single-port-lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	    --two-port-lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	    --out $(FLOORPLAN_OUT) | tee $(REPORTS)/floorplan_size.txt
	rm -rf $(RESULTS) $(LOGS)
	$(LAYOUT) do-yosys do-1_synth do-floorplan > $(FLOORPLAN_OUT)/layout.log 2>&1 \
	    || { tail -30 $(FLOORPLAN_OUT)/layout.log; exit 1; }
	@grep -h '^floorplan:\|^scan:' $(LOGS)/2_*.log

floorplan: $(RESULTS)/2_floorplan.odb

# the floorplan as global placement starts, after the scan swap, for the floorplan check's utilization
FLOORPLAN_DEF := $(FLOORPLAN_OUT)/$(DESIGN).def

$(FLOORPLAN_DEF): $(RESULTS)/2_floorplan.odb
	DATABASE=$< DEF_FILE=$@ $(ROUTER_RUN) flow/write_def.tcl > $(FLOORPLAN_OUT)/def.log 2>&1 \
	    || { tail -20 $(FLOORPLAN_OUT)/def.log; exit 1; }

# global placement, with the scan chains stitched after a first placement
$(STAMPS)/globalplace: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk flow/first_place.tcl flow/place_guides.tcl flow/clear_guides.tcl flow/scan_stitch.tcl)

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/globalplace
	mkdir -p $(REPORTS)
	rm -f $(RESULTS)/3_* $(STAMPS)/place
	$(LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > $(BUILD)/globalplace.log 2>&1 \
	    || { tail -30 $(BUILD)/globalplace.log; exit 1; }
	@cat $(REPORTS)/scan_chains.txt

globalplace: $(RESULTS)/3_3_place_gp.odb

# repair and detailed placement, then the slow corner's timing
PLACE_OUT := $(BUILD)/place

$(STAMPS)/place: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,$(RESULTS)/3_3_place_gp.odb $(CONSTRAINT_FILES) flow/config.mk flow/report_timing.tcl)

$(PLACE_OUT)/$(DESIGN).def: $(STAMPS)/place
	mkdir -p $(PLACE_OUT) $(REPORTS)
	$(LAYOUT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc > $(PLACE_OUT)/layout.log 2>&1 \
	    || { tail -30 $(PLACE_OUT)/layout.log; exit 1; }
	DATABASE=$(RESULTS)/3_place.odb SDC_FILE=$(SDC) DEF_FILE=$@ \
	TIMING_REPORT=$(REPORTS)/place_timing.txt LIB_FILES="$(PLACE_SLOW_LIBS)" \
	$(ROUTER_RUN) flow/report_timing.tcl > $(PLACE_OUT)/timing.log 2>&1 \
	    || { tail -30 $(PLACE_OUT)/timing.log; exit 1; }
	@sed -n '1,/^Startpoint/p' $(REPORTS)/place_timing.txt | head -30

PLACE_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

place: $(PLACE_OUT)/$(DESIGN).def

# clock tree, routing, ECO, final reports and GDS, with a DEF of each stage's database
define layout_stage
$$(STAMPS)/$(1): $(2) FORCE
	$$(call stamp,$(2) $$(CONSTRAINT_FILES) flow/config.mk $(3))

$(4): $$(STAMPS)/$(1)
	$$(LAYOUT) $(5) > $$(BUILD)/$(1).log 2>&1 || { tail -30 $$(BUILD)/$(1).log; exit 1; }
	$$(if $(6),DATABASE=$(4) DEF_FILE=$(6) $$(ROUTER_RUN) flow/write_def.tcl > $$(BUILD)/$(1).def.log 2>&1 \
	    || { tail -20 $$(BUILD)/$(1).def.log; exit 1; })

$(1): $(4)
endef

.PHONY: cts route eco final gds
$(eval $(call layout_stage,cts,$(RESULTS)/3_place.odb,flow/cts_prepare.tcl flow/gate_clones.tcl flow/cts.tcl flow/reset_clear.tcl flow/clock_report.tcl tools/route_layers.tcl,$(RESULTS)/4_cts.odb,do-cts,$(RESULTS)/4_cts.def))
$(eval $(call layout_stage,route,$(RESULTS)/4_cts.odb,flow/global_route.tcl tools/route_layers.tcl,$(RESULTS)/5_route.odb,do-route,$(RESULTS)/5_route.def))
$(eval $(call layout_stage,eco,$(RESULTS)/5_route.odb,flow/eco.tcl flow/scale_rules.py flow/clock_report.tcl tools/routed_repair.tcl,$(RESULTS)/6_1_fill.odb,do-6_1_fill do-6_1_fill.sdc,$(RESULTS)/6_1_fill.def))
$(eval $(call layout_stage,final,$(RESULTS)/6_1_fill.odb,,$(RESULTS)/6_final.odb,do-6_final.sdc do-6_report))
$(eval $(call layout_stage,gds,$(RESULTS)/6_final.odb,,$(RESULTS)/6_final.gds,do-gds))

$(RESULTS)/3_place.odb: $(PLACE_OUT)/$(DESIGN).def

# picture of the placed layout
pictures: $(REPORTS)/placed.png

$(REPORTS)/placed.png: $(PLACE_OUT)/$(DESIGN).def flow/picture.tcl
	DEF_FILE=$< IMAGE=$@ LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/picture.log; exit 1; }

# picture of the placed layout by unit, with the unit table
.PHONY: placed-unit-picture
placed-unit-picture: $(REPORTS)/placed_units.png

$(REPORTS)/placed_units.png: $(PLACE_OUT)/$(DESIGN).def scripts/unit_picture.py scripts/layout_units.py
	$(PYTHON) scripts/unit_picture.py --placed --def $< --image $@ $(addprefix --lef ,$(CHECK_LEFS)) \
	    > $(REPORTS)/placed_units.txt || { cat $(REPORTS)/placed_units.txt; exit 1; }
	cat $(REPORTS)/placed_units.txt

# picture of the routed layout, small enough to keep with the run records
PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

routed-picture: runs/routed.png

runs/routed.png: $(RESULTS)/6_final.def flow/picture.tcl
	DEF_FILE=$< IMAGE=$@ IMAGE_WIDTH=480 LEF_FILES="$(PICTURE_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/routed_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/routed_picture.log; exit 1; }

CHECKS := build/checks
FINAL_DEF := $(RESULTS)/6_final.def

# the final report writes the DEF beside the database
$(FINAL_DEF): $(RESULTS)/6_final.odb ;

# picture of the final layout by unit, with the unit table, and the nets that cross or detour round a macro
.PHONY: unit-picture macro-crossings test-unit-picture
unit-picture: runs/units.png

runs/units.png: $(FINAL_DEF) scripts/unit_picture.py scripts/layout_units.py
	@mkdir -p $(REPORTS)
	$(PYTHON) scripts/unit_picture.py --def $< --image $@ $(addprefix --lef ,$(CHECK_LEFS)) \
	    > $(REPORTS)/units.txt || { cat $(REPORTS)/units.txt; exit 1; }
	cat $(REPORTS)/units.txt

macro-crossings: $(FINAL_DEF)
	@mkdir -p $(REPORTS)
	$(PYTHON) scripts/macro_crossings.py --def $< $(addprefix --lef ,$(CHECK_LEFS)) > $(REPORTS)/macro_crossings.txt \
	    || { cat $(REPORTS)/macro_crossings.txt; exit 1; }
	cat $(REPORTS)/macro_crossings.txt

test-unit-picture: $(FINAL_DEF)
	scripts/test_unit_picture.sh $<

# the whole sign-off of the routed layout and the project's own checks, each with its log in build/checks;
# every check runs, and the target fails if any of them failed
.PHONY: signoff-release
signoff: signoff-release

signoff-release: gds $(FLOORPLAN_DEF)
	mkdir -p $(CHECKS)
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) > $(CHECKS)/signoff.log 2>&1 || failed="$$failed signoff"; \
	DEF=$(FINAL_DEF) SPEF=$(SIGNOFF_SLOW_SPEF) RESULT=$(CHECKS)/insertion_delay.txt \
	    $(ROUTER_RUN) scripts/insertion_delay.tcl > $(CHECKS)/insertion_delay.log 2>&1 || failed="$$failed insertion_delay"; \
	for pair in typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	    corner=$${pair%%:*}; \
	    CORNER=$$corner DEF=$(FINAL_DEF) SPEF=$(SIGNOFF_PARASITICS)/$${pair#*:}.spef \
	        RESULT=$(CHECKS)/insertion_delay_$$corner.txt \
	        $(ROUTER_RUN) scripts/insertion_delay.tcl > $(CHECKS)/insertion_delay_$$corner.log 2>&1 \
	        || failed="$$failed insertion_delay_$$corner"; \
	done; \
	$(PYTHON) scripts/utilization.py $(FINAL_DEF) --result $(CHECKS)/utilization.txt \
	    > $(CHECKS)/utilization.log 2>&1 || failed="$$failed utilization"; \
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DEF) $(CHECK_ARGUMENTS) \
	    > $(CHECKS)/check_floorplan.log 2>&1 || failed="$$failed check_floorplan"; \
	scripts/test_check_floorplan.sh $(FINAL_DEF) $(CHECK_ARGUMENTS) \
	    > $(CHECKS)/test_check_floorplan.log 2>&1 || failed="$$failed test_check_floorplan"; \
	{ $(PYTHON) scripts/ir_feed_points.py $(FINAL_DEF) -o $(CHECKS)/feed_points.toml \
	    && diff -I '^#' $(SIGNOFF_FEED_POINTS) $(CHECKS)/feed_points.toml; } \
	    > $(CHECKS)/ir_feed_points.log 2>&1 || failed="$$failed ir_feed_points"; \
	{ $(WRITE_SCAN_NETLIST) && $(PYTHON) scripts/scan_flush.py --netlist $(SCAN_NETLIST) \
	    --work $(OWN)/scan_flush --result $(CHECKS)/scan_flush.txt $(SCAN_FLUSH_ARGUMENTS); } \
	    > $(CHECKS)/scan_flush.log 2>&1 || failed="$$failed scan_flush"; \
	scripts/test_scan_flush.sh $(OWN)/scan_flush_test $(SCAN_NETLIST) $(SCAN_FLUSH_ARGUMENTS) \
	    > $(CHECKS)/test_scan_flush.log 2>&1 || failed="$$failed test_scan_flush"; \
	$(XCHECK_RUN) $(OWN)/xcheck tb/charente_ce_xcheck_tb.sv $(SOURCES) \
	    > $(CHECKS)/xcheck.log 2>&1 || failed="$$failed xcheck"; \
	scripts/test_xcheck.sh "$(XCHECK_RUN)" $(OWN)/xcheck_test tb/charente_ce_xcheck_tb.sv $(SOURCES) \
	    > $(CHECKS)/test_xcheck.log 2>&1 || failed="$$failed test_xcheck"; \
	ODB=$(RESULTS)/3_place.odb RESULT=$(CHECKS)/register_copies.txt \
	    $(ROUTER_RUN) scripts/register_copies.tcl > $(CHECKS)/register_copies.log 2>&1 || failed="$$failed register_copies"; \
	ODB=$(RESULTS)/3_place.odb scripts/test_register_copies.sh "$(ROUTER_RUN)" $(TRIAGE)/test_register_copies \
	    > $(CHECKS)/test_register_copies.log 2>&1 || failed="$$failed test_register_copies"; \
	DEF=$(FINAL_DEF) SPEF=$(SIGNOFF_SLOW_SPEF) RESULT=$(CHECKS)/gate_enables.txt \
	    $(ROUTER_RUN) scripts/gate_enables.tcl > $(CHECKS)/gate_enables.log 2>&1 || failed="$$failed gate_enables"; \
	DEF=$(FINAL_DEF) SPEF=$(SIGNOFF_SLOW_SPEF) scripts/test_gate_enables.sh "$(ROUTER_RUN)" $(TRIAGE)/test_gate_enables \
	    > $(CHECKS)/test_gate_enables.log 2>&1 || failed="$$failed test_gate_enables"; \
	for pair in slow:$(SLOW_CORNER) fast:$(FAST_CORNER); do \
	    corner=$${pair%%:*}; \
	    CORNER=$$corner DEF=$(FINAL_DEF) SPEF=$(SIGNOFF_PARASITICS)/$${pair#*:}.spef RESULT=$(CHECKS)/clear_path_$$corner.txt \
	        $(ROUTER_RUN) scripts/clear_path.tcl > $(CHECKS)/clear_path_$$corner.log 2>&1 || failed="$$failed clear_path_$$corner"; \
	    CORNER=$$corner DEF=$(FINAL_DEF) SPEF=$(SIGNOFF_PARASITICS)/$${pair#*:}.spef \
	        scripts/test_clear_path.sh "$(ROUTER_RUN)" $(TRIAGE)/test_clear_path_$$corner \
	        > $(CHECKS)/test_clear_path_$$corner.log 2>&1 || failed="$$failed test_clear_path_$$corner"; \
	done; \
	scripts/lockstep.sh build/lockstep > $(CHECKS)/lockstep.log 2>&1 || failed="$$failed lockstep"; \
	scripts/test_lockstep.sh build/lockstep_test > $(CHECKS)/test_lockstep.log 2>&1 || failed="$$failed test_lockstep"; \
	scripts/gating_bench.sh build/gating_bench > $(CHECKS)/gating_bench.log 2>&1 || failed="$$failed gating_bench"; \
	scripts/test_channel_bench.sh build/channel_bench_test > $(CHECKS)/test_channel_bench.log 2>&1 \
	    || failed="$$failed test_channel_bench"; \
	scripts/model_check.sh build/model_check > $(CHECKS)/model_check.log 2>&1 || failed="$$failed model_check"; \
	scripts/test_model_check.sh build/model_check_test > $(CHECKS)/test_model_check.log 2>&1 \
	    || failed="$$failed test_model_check"; \
	scripts/memtest_reset.sh build/memtest_reset > $(CHECKS)/memtest_reset.log 2>&1 || failed="$$failed memtest_reset"; \
	scripts/test_memtest_reset.sh build/memtest_reset_test > $(CHECKS)/test_memtest_reset.log 2>&1 \
	    || failed="$$failed test_memtest_reset"; \
	$(XCHECK_RUN) $(OWN)/reset_xcheck tb/charente_ce_reset_xcheck_tb.sv $(SOURCES) \
	    > $(CHECKS)/reset_xcheck.log 2>&1 || failed="$$failed reset_xcheck"; \
	scripts/test_reset_xcheck.sh "$(XCHECK_RUN)" $(OWN)/reset_xcheck_test tb/charente_ce_reset_xcheck_tb.sv $(SOURCES) \
	    > $(CHECKS)/test_reset_xcheck.log 2>&1 || failed="$$failed test_reset_xcheck"; \
	DEF=$(FINAL_DEF) SPEF=$(SIGNOFF_SLOW_SPEF) RESULT=$(CHECKS)/solver_stages.txt \
	    $(ROUTER_RUN) scripts/solver_stages.tcl > $(CHECKS)/solver_stages.log 2>&1 || failed="$$failed solver_stages"; \
	DEF=$(FINAL_DEF) SPEF=$(SIGNOFF_SLOW_SPEF) scripts/test_solver_stages.sh "$(ROUTER_RUN)" $(TRIAGE)/test_solver_stages \
	    > $(CHECKS)/test_solver_stages.log 2>&1 || failed="$$failed test_solver_stages"; \
	scripts/test_own_verdict.sh build/own_verdict_test > $(CHECKS)/test_own_verdict.log 2>&1 \
	    || failed="$$failed test_own_verdict"; \
	for check in $(OWN_CHECK_NAMES); do printf '%-22s %s\n' $$check "$$(tail -1 $(CHECKS)/$$check.log)"; done; \
	$(PYTHON) scripts/own_verdict.py --pending signoff/pending --checks "$(OWN_CHECK_NAMES)" --failed "$$failed"

# every check of make signoff by the name of its log; a failure that signoff/pending lists under its name, without a colon, is open
OWN_CHECK_NAMES := signoff insertion_delay insertion_delay_typ insertion_delay_fast utilization check_floorplan \
    test_check_floorplan ir_feed_points scan_flush test_scan_flush xcheck test_xcheck register_copies \
    test_register_copies gate_enables test_gate_enables clear_path_slow test_clear_path_slow clear_path_fast \
    test_clear_path_fast lockstep test_lockstep gating_bench test_channel_bench model_check test_model_check \
    memtest_reset test_memtest_reset reset_xcheck test_reset_xcheck solver_stages test_solver_stages test_own_verdict

SIGNOFF_FEED_POINTS := signoff/$(DESIGN).feed_points.toml

# register copies on the placed layout and the solver's stage slacks on the routed one
TRIAGE := build/triage

.PHONY: register-copies test-register-copies solver-stages test-solver-stages gate-enables test-gate-enables
register-copies: $(RESULTS)/3_place.odb
	ODB=$< RESULT=$(TRIAGE)/register_copies.txt $(ROUTER_RUN) scripts/register_copies.tcl

test-register-copies: $(RESULTS)/3_place.odb
	ODB=$< scripts/test_register_copies.sh "$(ROUTER_RUN)" $(TRIAGE)/test_register_copies

solver-stages: $(FINAL_DEF)
	DEF=$< SPEF=$(SIGNOFF_SLOW_SPEF) RESULT=$(TRIAGE)/solver_stages.txt $(ROUTER_RUN) scripts/solver_stages.tcl

test-solver-stages: $(FINAL_DEF)
	DEF=$< SPEF=$(SIGNOFF_SLOW_SPEF) scripts/test_solver_stages.sh "$(ROUTER_RUN)" $(TRIAGE)/test_solver_stages

# the clock gate enables' setup at the gates' own clock pins, on the routed layout
gate-enables: $(FINAL_DEF)
	DEF=$< SPEF=$(SIGNOFF_SLOW_SPEF) RESULT=$(TRIAGE)/gate_enables.txt $(ROUTER_RUN) scripts/gate_enables.tcl

test-gate-enables: $(FINAL_DEF)
	DEF=$< SPEF=$(SIGNOFF_SLOW_SPEF) scripts/test_gate_enables.sh "$(ROUTER_RUN)" $(TRIAGE)/test_gate_enables

# the core reset through the clear of TEST and the BIST strobes to the BIST pins, with clear arcs followed, at the
# slow and fast corners; both corners run before the target fails
.PHONY: clear-path test-clear-path
clear-path: $(FINAL_DEF)
	@failed=""; \
	for pair in slow:$(SLOW_CORNER) fast:$(FAST_CORNER); do \
	    corner=$${pair%%:*}; \
	    CORNER=$$corner DEF=$< SPEF=$(SIGNOFF_PARASITICS)/$${pair#*:}.spef RESULT=$(TRIAGE)/clear_path_$$corner.txt \
	        $(ROUTER_RUN) scripts/clear_path.tcl || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "clear-path failed:$$failed"; exit 1; fi

test-clear-path: $(FINAL_DEF)
	@failed=""; \
	for pair in slow:$(SLOW_CORNER) fast:$(FAST_CORNER); do \
	    corner=$${pair%%:*}; \
	    CORNER=$$corner DEF=$< SPEF=$(SIGNOFF_PARASITICS)/$${pair#*:}.spef \
	        scripts/test_clear_path.sh "$(ROUTER_RUN)" $(TRIAGE)/test_clear_path_$$corner || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-clear-path failed:$$failed"; exit 1; fi

# the insertion delay is read on sign-off's own parasitics of the slow corner
SIGNOFF_PARASITICS := build/signoff/$(DESIGN)/parasitics
SIGNOFF_SLOW_SPEF := $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef

# floorplan and scan targets held against the placed layout
CHECK_ARGUMENTS = --config flow/config.mk --cell-usage $(SYNTH_OUT)/cell_usage.txt --floorplan-def $(FLOORPLAN_DEF) \
    $(addprefix --lef ,$(CHECK_LEFS)) --synchronizers $(SYNTH_OUT)/synchronizers.txt

check-floorplan: $(PLACE_OUT)/$(DESIGN).def $(FLOORPLAN_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $< $(CHECK_ARGUMENTS)

CHECK_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
    $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

test-check-floorplan: $(PLACE_OUT)/$(DESIGN).def $(FLOORPLAN_DEF)
	scripts/test_check_floorplan.sh $< $(CHECK_ARGUMENTS)

# the CI subset: synthesis to global placement, with its checks and the placed DEF
CI_OUT := $(BUILD)/ci

ci-flow: $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(CI_OUT)
	TEST_INPUTS_FREE=1 DATABASE=$< SDC_FILE=$(SDC) DEF_FILE=$(CI_OUT)/$(DESIGN).def NETLIST=$(CI_OUT)/$(DESIGN).v \
	LIB_FILES="$(PLACE_SLOW_LIBS)" CHECK_REPORT=$(CI_OUT)/checks.txt \
	$(ROUTER_RUN) flow/ci_checks.tcl > $(CI_OUT)/checks.log 2>&1 || { tail -40 $(CI_OUT)/checks.log; exit 1; }
	@cat $(CI_OUT)/checks.txt
	@if sed -n '/^ci: reading/,/^ci: constraints read/p' $(CI_OUT)/checks.log | grep -iE 'warning|error'; then \
	    echo "ci: the constraints name something that is not in the design"; exit 1; fi
	@grep -q '^ci: constraints read' $(CI_OUT)/checks.log || { echo "ci: the constraints were not read"; exit 1; }

# the netlist of the CI flow, scan stitched, against the RTL
$(CI_OUT)/$(DESIGN).global_place.v: $(RESULTS)/3_3_place_gp.odb flow/write_netlist.tcl
	mkdir -p $(CI_OUT)
	DATABASE=$< NETLIST=$@ $(ROUTER_RUN) flow/write_netlist.tcl > $(CI_OUT)/write_netlist.log 2>&1 \
	    || { tail -20 $(CI_OUT)/write_netlist.log; exit 1; }

equivalence: $(CI_OUT)/$(DESIGN).global_place.v
	$(EQUIVALENCE_RUN) $(DESIGN) $< "$(SOURCES)" "$(PARAMETERS)" $(SYNTH_OUT)/stages

# the checks that every landing runs: bench and mutants on the RTL, the flow through global placement
# with its checks, the proof of its netlist, the constraints on the placed layout, and the floorplan targets
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8
# the record check compares the run's main figures with runs/signoff.csv; SIGNOFF_RECORD=--record renews the file
# after a change whose reason a run record gives
SIGNOFF_RECORD ?=

# the floorplan targets are held on the legalized placement, since global placement may still
# leave cells in the macros' halos
ci: spoil-dry-run solver-table-check model-check ci-benches lockstep gating-bench test-channel-bench memtest-reset \
    reset-xcheck ci-flow equivalence ci-early check-floorplan test-check-floorplan

# every planted fault's patch and every self-test's spoil applied to a copy of the RTL, with nothing run, so that
# an RTL change that leaves one behind fails at its landing
.PHONY: spoil-dry-run test-spoil-dry-run
spoil-dry-run:
	$(PYTHON) scripts/dry_run.py

test-spoil-dry-run:
	scripts/test_dry_run.sh build/dry_run_test

# bench, coverage and mutants on most of the cores, since the mutants take most of the CI's time
CI_BENCH_CORES ?= 14

ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/ci-bench --only lock,design,bench,coverage,mutants

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/ci-early --early $(CI_OUT)/$(DESIGN).def

# the solver's generated tables against their generator
.PHONY: solver-table-check
solver-table-check:
	$(PYTHON) model/solver_schedule.py --check rtl/ldl_solver.sv

# own checks: a shift through every scan chain of the routed netlist, and no unknown control output after reset
OWN := build/own_checks
SCAN_NETLIST := $(OWN)/$(DESIGN).routed.v
STDCELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

SCAN_FLUSH_ARGUMENTS = --chains $(REPORTS)/scan_chains.txt \
    --liberty $(STDCELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    --macro-liberty $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
    --clock-gate tb/sg13g2_slgcp_1.v --testbench tb/scan_flush_tb.sv

.PHONY: scan-flush test-scan-flush xcheck test-xcheck

# the flow's netlist of the final layout, or one written from its database where the flow left none or an older
# one; a shell command and not a sub-make, so that make -n signoff runs nothing
WRITE_SCAN_NETLIST = ( mkdir -p $(OWN) && test -f $(RESULTS)/6_final.odb \
    && if [ -f $(RESULTS)/6_final.v ] && [ ! $(RESULTS)/6_final.v -ot $(RESULTS)/6_final.odb ]; then \
        cp $(RESULTS)/6_final.v $(SCAN_NETLIST); \
    else \
        DATABASE=$(RESULTS)/6_final.odb NETLIST=$(SCAN_NETLIST) $(ROUTER_RUN) flow/write_netlist.tcl \
            > $(OWN)/write_netlist.log 2>&1; \
    fi )

$(SCAN_NETLIST): FORCE
	@$(WRITE_SCAN_NETLIST) || { echo "scan flush: no netlist of $(RESULTS)/6_final.odb"; exit 1; }

scan-flush: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_flush.py --netlist $< --work $(OWN)/scan_flush --result $(OWN)/scan_flush.txt \
	    $(SCAN_FLUSH_ARGUMENTS)

test-scan-flush: $(SCAN_NETLIST)
	scripts/test_scan_flush.sh $(OWN)/scan_flush_test $< $(SCAN_FLUSH_ARGUMENTS)

xcheck:
	$(XCHECK_RUN) $(OWN)/xcheck tb/charente_ce_xcheck_tb.sv $(SOURCES)

test-xcheck:
	scripts/test_xcheck.sh "$(XCHECK_RUN)" $(OWN)/xcheck_test tb/charente_ce_xcheck_tb.sv $(SOURCES)

clean:
	rm -rf $(BUILD)

# hand-off views of the final layout, each Liberty view in a router session with its own corner's libraries alone
.PHONY: views test-views-check

VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEWS_LAYOUT := $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
VIEWS_SCRIPTS := flow/views_layout.tcl flow/views_cuts.tcl flow/views_timing.tcl flow/views_sdc.tcl \
    flow/views_check.py flow/scale_rules.py tools/routed_repair.tcl scripts/abstract_check.py scripts/abstract_reference.txt

# corners and the capacitance scale of each, as sign-off extracts them
SLOW_CORNER := slow_1p08V_125C
TYPICAL_CORNER := typ_1p20V_25C
FAST_CORNER := fast_1p32V_m40C
VIEWS_SCALES := $(SLOW_CORNER) 1.12 $(TYPICAL_CORNER) 1.0 $(FAST_CORNER) 0.88

VIEWS_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

VIEWS_ENVIRONMENT = DATABASE=$(RESULTS)/6_final.odb SDC_FILE=$(SDC) \
    TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

$(STAMPS)/views: $(RESULTS)/6_final.gds FORCE
	$(call stamp,$(VIEWS_LAYOUT) $(CONSTRAINT_FILES) $(VIEWS_SCRIPTS),$(VIEWS_SCALES))

# Liberty view of one corner: name, libraries, further settings
define views_timing
	$(VIEWS_ENVIRONMENT) SPEF_FILE=$(VIEWS)/$(DESIGN)_$(1).spef LIB_FILES="$(2)" LIBRARY_NAME=$(DESIGN)_$(1) \
	LIBERTY_FILE=$(VIEWS)/$(DESIGN)_$(1).lib $(3) \
	$(ROUTER_RUN) flow/views_timing.tcl > $(VIEWS_WORK)/timing_$(1).log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/timing_$(1).log; exit 1; }
endef

$(VIEWS_WORK)/check.txt: $(STAMPS)/views
	rm -rf $(VIEWS) $(VIEWS_WORK) && mkdir -p $(VIEWS) $(VIEWS_WORK)
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	$(VIEWS_ENVIRONMENT) VIEWS_DIR=$(VIEWS) RULES_DIR=$(VIEWS_WORK) VIEWS_CORNER_SCALES="$(VIEWS_SCALES)" \
	$(ROUTER_RUN) flow/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 || { tail -20 $(VIEWS_WORK)/layout.log; exit 1; }
	$(call views_timing,$(SLOW_CORNER),$(PLACE_SLOW_LIBS),CHECK_RULES=$(VIEWS_WORK)/rcx_$(SLOW_CORNER).rules CHECK_TOLERANCE=0.001)
	$(call views_timing,$(FAST_CORNER),$(VIEWS_FAST_LIBS))
	$(VIEWS_ENVIRONMENT) SPEF_FILE=$(VIEWS)/$(DESIGN)_$(SLOW_CORNER).spef LIB_FILES="$(PLACE_SLOW_LIBS)" \
	SDC_OUT=$(VIEWS)/$(DESIGN).sdc $(ROUTER_RUN) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/sdc.log; exit 1; }
	@grep -h '^views:' $(VIEWS_WORK)/*.log | grep -v 'driver left out'
	$(PYTHON) flow/views_check.py --views $(VIEWS) --def $(RESULTS)/6_final.def --result $@.new
	$(PYTHON) scripts/abstract_check.py --lef $(VIEWS)/$(DESIGN).lef --result $(VIEWS_WORK)/abstract_check.txt
	mv $@.new $@
	@ls -l $(VIEWS)

views: $(VIEWS_WORK)/check.txt

# the views check against views spoiled one at a time, and the abstract check against spoiled abstracts
.PHONY: test-abstract-check
test-views-check: $(VIEWS_WORK)/check.txt
	flow/views_check_test.sh $(VIEWS) $(RESULTS)/6_final.def $(VIEWS_WORK)/check_test

test-abstract-check: $(VIEWS_WORK)/check.txt
	scripts/test_abstract_check.sh $(VIEWS)/$(DESIGN).lef $(VIEWS_WORK)/abstract_test

# the hand-off views at chip level: the block as a hard macro among port registers in a larger die, placed, routed
# and timed at the slow and fast corners, each in its own session, against the port budgets
include tools/chip_trial.mk

.PHONY: chip-trial test-chip-trial-check
CHIP_TRIAL ?= build/chip_trial
CHIP_TRIAL_VIEWS ?= $(VIEWS)
CHIP_TRIAL_SDC := integration/chip_trial.sdc
CHIP_TRIAL_BUDGETS := constraints/spectrum.sdc constraints/estimates.sdc constraints/profile.sdc constraints/apb.sdc
CHIP_TRIAL_OUTPUT_DELAY ?= 1
# the interface ignores paddr[1:0], so the models give them no arc
CHIP_TRIAL_NO_ARC := 'paddr[0]' 'paddr[1]'
CHIP_TRIAL_CHECK_ARGUMENTS = --corners $(SLOW_CORNER) $(FAST_CORNER) --lef $(CHIP_TRIAL_VIEWS)/$(DESIGN).lef \
    --budgets $(CHIP_TRIAL_BUDGETS) --no-arc $(CHIP_TRIAL_NO_ARC)

# reference of the port budgets from the block's own netlist and parasitics, then the top's port paths, at a corner
define chip_trial_timing
	CORNER=$(1) BLOCK_VIEWS=$(CHIP_TRIAL_VIEWS) LIB_FILES="$(2)" REPORT=$(CHIP_TRIAL)/timing/reference_$(1).txt \
	$(ROUTER_RUN) integration/reference.tcl > $(CHIP_TRIAL)/timing/reference_$(1).log 2>&1 \
	    || { tail -20 $(CHIP_TRIAL)/timing/reference_$(1).log; exit 1; }
	CORNER=$(1) BLOCK_VIEWS=$(CHIP_TRIAL_VIEWS) DEF_FILE=$(CHIP_TRIAL)/layout/chip_trial.def SDC_FILE=$(CHIP_TRIAL_SDC) \
	CORNER_SCALES="$(VIEWS_SCALES)" WORK=$(CHIP_TRIAL)/timing REPORT=$(CHIP_TRIAL)/timing/ports_$(1).txt \
	$(ROUTER_RUN) integration/timing.tcl > $(CHIP_TRIAL)/timing/timing_$(1).log 2>&1 \
	    || { tail -20 $(CHIP_TRIAL)/timing/timing_$(1).log; exit 1; }
endef

chip-trial:
	@for view in $(DESIGN).lef $(DESIGN)_$(SLOW_CORNER).lib $(DESIGN)_$(FAST_CORNER).lib $(DESIGN).v $(DESIGN).sdc \
	        $(DESIGN)_$(SLOW_CORNER).spef $(DESIGN)_$(FAST_CORNER).spef; do \
	    test -f $(CHIP_TRIAL_VIEWS)/$$view || { echo "chip trial: no $$view in $(CHIP_TRIAL_VIEWS)"; exit 1; }; done
	rm -rf $(CHIP_TRIAL)/synth $(CHIP_TRIAL)/layout $(CHIP_TRIAL)/timing
	mkdir -p $(CHIP_TRIAL)/synth $(CHIP_TRIAL)/layout $(CHIP_TRIAL)/timing
	SYNTH_TOP=chip_trial SYNTH_OUT=$(CHIP_TRIAL)/synth SYNTH_SOURCES=integration/chip_trial.sv SYNTH_SDC=$(CHIP_TRIAL_SDC) \
	SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_VIEWS=$(CHIP_TRIAL_VIEWS) \
	$(CHIP_TRIAL_SYNTH_RUN) > $(CHIP_TRIAL)/synth/synth.log 2>&1 || { tail -20 $(CHIP_TRIAL)/synth/synth.log; exit 1; }
	BLOCK_VIEWS=$(CHIP_TRIAL_VIEWS) NETLIST=$(CHIP_TRIAL)/synth/chip_trial.v SDC_FILE=$(CHIP_TRIAL_SDC) \
	OUTPUT_DELAY=$(CHIP_TRIAL_OUTPUT_DELAY) REPORTS=$(CHIP_TRIAL)/layout DEF_FILE=$(CHIP_TRIAL)/layout/chip_trial.def \
	NETLIST_OUT=$(CHIP_TRIAL)/layout/chip_trial.v \
	$(ROUTER_RUN) integration/layout.tcl > $(CHIP_TRIAL)/layout/layout.log 2>&1 \
	    || { tail -30 $(CHIP_TRIAL)/layout/layout.log; exit 1; }
	@grep -h '^trial:' $(CHIP_TRIAL)/layout/layout.log
	$(call chip_trial_timing,$(SLOW_CORNER),$(PLACE_SLOW_LIBS))
	$(call chip_trial_timing,$(FAST_CORNER),$(VIEWS_FAST_LIBS))
	$(PYTHON) integration/check_timing.py $(foreach corner,$(SLOW_CORNER) $(FAST_CORNER),$(CHIP_TRIAL)/timing/ports_$(corner).txt) \
	    --references $(foreach corner,$(SLOW_CORNER) $(FAST_CORNER),$(CHIP_TRIAL)/timing/reference_$(corner).txt) \
	    $(CHIP_TRIAL_CHECK_ARGUMENTS) --result $(CHIP_TRIAL)/timing/check.txt

# the port check against the trial's reports spoiled one way at a time
test-chip-trial-check:
	integration/test_check_timing.sh $(CHIP_TRIAL)/timing $(CHIP_TRIAL)/check_test $(SLOW_CORNER) $(FAST_CORNER) \
	    $(CHIP_TRIAL_CHECK_ARGUMENTS)

.PHONY: ci-benches
ci-benches:
	@mkdir -p build/signoff
	$(MAKE) --no-print-directory ci-bench SIGNOFF_CORES=$(CI_BENCH_CORES)

# power analysis of a release 1.2 run (doc/power.rst): load duties from a simulation of the workload on the RTL in
# POWER_SOURCE, then the tables from the run's instance power, routed netlist and sign-off report in POWER_RUN
.PHONY: power-table
POWER_RUN ?= build
POWER_SOURCE ?= .
POWER_WORK := build/power
POWER_INSTANCES = $(POWER_RUN)/signoff/charente_ce_eco1/power/instances.tsv
POWER_TABLE_ARGUMENTS = --netlist $(POWER_RUN)/eco1/orfs/results/ihp-sg13g2/$(DESIGN)/base/6_final.v \
    --report $(POWER_RUN)/signoff/charente_ce_eco1/report.json \
    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    --duty $(POWER_WORK)/duty/duty.tsv --run "run 14"

power-table:
	$(PYTHON) scripts/power_duty.py --design $(POWER_SOURCE)/design.json --source $(POWER_SOURCE) \
	    --build $(POWER_WORK)/duty --output $(POWER_WORK)/duty/duty.tsv --threads 4
	$(PYTHON) scripts/power_table.py --instances $(POWER_INSTANCES) $(POWER_TABLE_ARGUMENTS) --output doc/power_tables.rst \
	    --group-list $(POWER_WORK)/duty/groups.tsv
	POWER_TEST_DIR=$(POWER_WORK)/test scripts/test_power_table.sh $(POWER_INSTANCES) $(POWER_TABLE_ARGUMENTS)

# the same tables for this build's own sign-off, with load duties from the workload on this checkout's RTL
.PHONY: power-measured
POWER_MEASURED_RUN ?= release 2.0
POWER_MEASURED_WORK := build/power_measured
# register groups of release 1.2 that release 2.0's RTL names anew
POWER_RENAMES := --rename 'u_solver.g_lane[*].u_lane.acc_real[*]' 'u_solver.g_lane[*].u_lane.g_acc[*].acc_real' \
    --rename 'u_solver.g_lane[*].u_lane.acc_imag[*]' 'u_solver.g_lane[*].u_lane.g_acc[*].acc_imag' \
    --rename 'u_midamble.mem_wdata_q[*]' 'u_midamble.g_port[*].wdata_q'

power-measured:
	$(PYTHON) scripts/power_duty.py --design design.json --source . \
	    --build $(POWER_MEASURED_WORK)/duty --output $(POWER_MEASURED_WORK)/duty/duty.tsv --threads 4
	$(PYTHON) scripts/power_table.py --instances build/signoff/$(DESIGN)/power/instances.tsv \
	    --netlist $(RESULTS)/6_final.v --report build/signoff/$(DESIGN)/report.json \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --duty $(POWER_MEASURED_WORK)/duty/duty.tsv \
	    --run "$(POWER_MEASURED_RUN)" --output doc/power_tables_2_0.rst --group-list $(POWER_MEASURED_WORK)/groups.tsv
	$(PYTHON) scripts/power_compare.py --before doc/power_tables.rst --after doc/power_tables_2_0.rst \
	    --after-groups $(POWER_MEASURED_WORK)/groups.tsv $(POWER_RENAMES) --output doc/power_compare.rst
	scripts/test_power_compare.sh doc/power_tables.rst doc/power_tables_2_0.rst $(POWER_MEASURED_WORK)/groups.tsv \
	    $(POWER_MEASURED_WORK)/compare_test $(POWER_RENAMES)

# release 2.0 against release 1.2 in every cycle: the locked bench's runs with the committed copy of release 1.2's
# RTL bound beside the design, the gating bench's runs, and the four-state reset check of the macro strobes
.PHONY: lockstep test-lockstep lockstep-reset gating-bench reset-xcheck test-reset-xcheck reference-rtl-check
.PHONY: test-channel-bench model-check test-model-check memtest-reset test-memtest-reset
lockstep:
	scripts/lockstep.sh build/lockstep

test-lockstep:
	scripts/test_lockstep.sh build/lockstep_test

# the runs through a core reset from an all-ones start, in which a strobe without reset that a closed gate kept
# from its inactive value stays at 1
lockstep-reset:
	LOCKSTEP_STARTS=ones LOCKSTEP_RUNS="workload core_reset" scripts/lockstep.sh build/lockstep_reset

gating-bench:
	scripts/gating_bench.sh build/gating_bench

# the gating bench's slots of shifted midambles against the conjugated Gram products and a changed channel
test-channel-bench:
	scripts/test_channel_bench.sh build/channel_bench_test

# the model's self-test and the committed cases against the generator
model-check:
	scripts/model_check.sh build/model_check

test-model-check:
	scripts/test_model_check.sh build/model_check_test

# a core reset swept across a memory test access on every port, with the wrappers' assertions on
memtest-reset:
	scripts/memtest_reset.sh build/memtest_reset

test-memtest-reset:
	scripts/test_memtest_reset.sh build/memtest_reset_test

reset-xcheck:
	$(XCHECK_RUN) $(OWN)/reset_xcheck tb/charente_ce_reset_xcheck_tb.sv $(SOURCES)

test-reset-xcheck:
	scripts/test_reset_xcheck.sh "$(XCHECK_RUN)" $(OWN)/reset_xcheck_test tb/charente_ce_reset_xcheck_tb.sv $(SOURCES)

# the committed copy of release 1.2's RTL against its generator, from the fold commit in the repository's history
reference-rtl-check:
	$(PYTHON) scripts/reference_rtl.py --commit 4fa4763 --check

# Power estimates of a stage's layout (POWER_STAGE place, cts, route or final) at the typical corner, on the
# workload's activity. The bench runs on the synthesized netlist with cell models from the typical Liberty, and
# Verilator writes the toggles of every net as SAIF, which the simulator does not; layout nets of the same name take
# them, and the clock trees pass them on to the cells that the layout adds. OpenROAD reports the power, because the
# router's own report gives the flip-flops about 40% less for the same toggles than OpenROAD, which the sign-off uses.
.PHONY: power-activity power-estimate power-signoff clock-wire
POWER := $(BUILD)/power
POWER_STAGE ?= place
POWER_DEFS := place:$(PLACE_OUT)/$(DESIGN).def cts:$(RESULTS)/4_cts.def route:$(RESULTS)/5_route.def \
    final:$(RESULTS)/6_final.def
POWER_DEF = $(patsubst $(POWER_STAGE):%,%,$(filter $(POWER_STAGE):%,$(POWER_DEFS)))
POWER_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(TYPICAL_CORNER).lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$(TYPICAL_CORNER).lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(TYPICAL_CORNER).lib
SRAM_MODELS = $(foreach file,1P_256x32_c2_bm_bist 1P_core_behavioral_bm_bist 2P_256x32_c2_bm_bist \
    2P_core_behavioral_bm_bist_ideal,$(SRAM_DIR)/verilog/RM_IHPSG13_$(file).v)
POWER_SIMULATION = tb/charente_ce_tb.sv tb/sg13g2_slgcp_1.v flow/power_activity.sv flow/power_activity.py

$(STAMPS)/power_activity: $(SYNTH_OUT)/$(DESIGN).v FORCE
	$(call stamp,$(SYNTH_OUT)/$(DESIGN).v $(POWER_SIMULATION))

$(POWER)/activity.txt: $(STAMPS)/power_activity
	rm -rf $(POWER)/simulation && mkdir -p $(POWER)/simulation
	yosys -q -p "read_liberty -ignore_miss_func $(word 1,$(POWER_LIBS)); write_verilog -noattr $(POWER)/simulation/cells.v"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
	    --trace-saif --trace-underscore --trace-depth 3 -j $(ROUTER_THREADS) --Mdir $(POWER)/simulation/obj \
	    --top-module power_activity -o workload -Itb $(POWER)/simulation/cells.v tb/sg13g2_slgcp_1.v $(SRAM_MODELS) \
	    $(SYNTH_OUT)/$(DESIGN).v tb/charente_ce_tb.sv flow/power_activity.sv > $(POWER)/simulation/build.log 2>&1 \
	    || { tail -20 $(POWER)/simulation/build.log; exit 1; }
	$(POWER)/simulation/obj/workload +test=workload +saif=$(POWER)/simulation/workload.saif \
	    > $(POWER)/simulation/workload.log 2>&1 || { tail -20 $(POWER)/simulation/workload.log; exit 1; }
	@grep -q 'BENCH PASS' $(POWER)/simulation/workload.log || { echo "power: the workload failed on the netlist"; exit 1; }
	$(PYTHON) flow/power_activity.py $(POWER)/simulation/workload.saif --scope power_activity/bench/dut --out $@

power-activity: $(POWER)/activity.txt

power-estimate: $(POWER)/activity.txt
	@test -f "$(POWER_DEF)" || { echo "power: no DEF for the stage '$(POWER_STAGE)'"; exit 1; }
	LIB_FILES="$(POWER_LIBS)" LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(CHECK_LEFS)" DEF_FILE=$(POWER_DEF) \
	SDC_FILE=$(SDC) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ACTIVITY=$< \
	REPORT=$(POWER)/$(POWER_STAGE).txt $(ROUTER_RUN) \
	    flow/power_estimate.tcl > $(POWER)/$(POWER_STAGE).log 2>&1 || { tail -20 $(POWER)/$(POWER_STAGE).log; exit 1; }
	@grep '^power:' $(POWER)/$(POWER_STAGE).log
	@cat $(POWER)/$(POWER_STAGE).txt

# the sign-off's own power check on a routed stage's DEF; it refuses a layout without routes
power-signoff:
	signoff run $(SIGNOFF_CONFIG) -D layout_def=$(POWER_DEF) --only power -j $(SIGNOFF_CORES) \
	    --out build/signoff/power-$(POWER_STAGE)

# routed clock wire, and the share of it behind each unit's clock gates
clock-wire: $(RESULTS)/6_final.odb
	@mkdir -p $(REPORTS)
	DATABASE=$< REPORT=$(REPORTS)/clock_wire.txt $(ROUTER_RUN) scripts/clock_wire_by_gate.tcl > $(BUILD)/clock_wire.log 2>&1 \
	    || { tail -20 $(BUILD)/clock_wire.log; exit 1; }
	@cat $(REPORTS)/clock_wire.txt

# Release 2.1's starting point: the final layout timed at the faster clock on sign-off's parasitics, setup and hold at
# the slow and fast corners with the released clock as a control, the failing endpoints by class, the reset clear
# path, the slow view's minimum period and the synthesized area. The constraints are copied with only the clk period
# changed, since they source their parts from their own folder. The reset clear path check may fail here, so its exit
# status is not taken; the table reads its figures from its log and fails when they are missing.
.PHONY: speed-grade-analysis
SPEED_GRADE_PERIOD := 6.975
SPEED_GRADE_RELEASE_PERIOD := 7.512
SPEED_GRADE_WORK ?= build/speed_grade
SPEED_GRADE_SDC := $(SPEED_GRADE_WORK)/constraints/func.sdc

speed-grade-analysis: $(FINAL_DEF)
	rm -rf $(SPEED_GRADE_WORK) && mkdir -p $(SPEED_GRADE_WORK)/constraints
	cp constraints/*.sdc $(SPEED_GRADE_WORK)/constraints/
	sed -i 's/^set ::clk_period $(SPEED_GRADE_RELEASE_PERIOD)$$/set ::clk_period $(SPEED_GRADE_PERIOD)/' $(SPEED_GRADE_SDC)
	@grep -qx 'set ::clk_period $(SPEED_GRADE_PERIOD)' $(SPEED_GRADE_SDC) \
	    || { echo "speed grade: no clk period of $(SPEED_GRADE_RELEASE_PERIOD) ns in $(SDC) to change"; exit 1; }
	@for pair in slow:$(SLOW_CORNER) fast:$(FAST_CORNER); do \
	    corner=$${pair%%:*}; spef=$(SIGNOFF_PARASITICS)/$${pair#*:}.spef; \
	    for period in $(SPEED_GRADE_RELEASE_PERIOD) $(SPEED_GRADE_PERIOD); do \
	        sdc=$(SDC); if [ $$period != $(SPEED_GRADE_RELEASE_PERIOD) ]; then sdc=$(SPEED_GRADE_SDC); fi; \
	        out=$(SPEED_GRADE_WORK)/$${corner}_$$period; mkdir -p $$out; \
	        CORNER=$$corner PERIOD=$$period SDC=$$sdc DEF=$< SPEF=$$spef OUT=$$out \
	            $(ROUTER_RUN) scripts/speed_grade_analysis.tcl > $$out/timing.log 2>&1 \
	            || { tail -5 $$out/timing.log; exit 1; }; \
	        grep -h '^setup:\|^hold:' $$out/timing.log | sed "s/^/$$corner $$period ns: /"; \
	        CORNER=$$corner SDC=$$sdc DEF=$< SPEF=$$spef RESULT=$$out/clear_path.txt \
	            $(ROUTER_RUN) scripts/clear_path.tcl > $$out/clear_path.log 2>&1; \
	        CORNER=$$corner PERIOD=$$period SDC=$$sdc DEF=$< SPEF=$$spef OUT=$$out CLEAR_PATH_LOG=$$out/clear_path.log \
	            $(ROUTER_RUN) scripts/speed_grade_analysis.tcl > $$out/clear_shape.log 2>&1 \
	            || { tail -5 $$out/clear_shape.log; exit 1; }; \
	    done; \
	done
	$(PYTHON) scripts/speed_grade_table.py --work $(SPEED_GRADE_WORK) --period $(SPEED_GRADE_PERIOD) \
	    --release-period $(SPEED_GRADE_RELEASE_PERIOD) --signoff-log $(CHECKS)/signoff.log \
	    --liberty $(VIEWS)/$(DESIGN)_$(SLOW_CORNER).lib --synth-area $(REPORTS)/synth_area.txt \
	    --output $(SPEED_GRADE_WORK)/table.txt
