FLOW_DIR ?= build/flow
NUM_CORES = 4
ORFS = $(MAKE) -C $(FLOW_DIR) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(NUM_CORES)
RESULTS = results/ihp-sg13g2/acq_engine/base

.PHONY: synth floorplan place cts route finish check clean-flow

synth floorplan cts route finish:
	mkdir -p $(FLOW_DIR)
	$(ORFS) $@

place:
	mkdir -p $(FLOW_DIR)
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/placed_report.tcl RUN_LOG_NAME_STEM=3_6_placed_report

# CI: the flow through placement, then the constraint, layout, floorplan and chain checks
check:
	mkdir -p $(FLOW_DIR)
	$(ORFS) $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_3_check
	PLACED_ODB=$(FLOW_DIR)/$(RESULTS)/3_place.odb openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl
	RESULTS_DIR=$(FLOW_DIR)/$(RESULTS) openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_chains.tcl

clean-flow:
	rm -rf $(FLOW_DIR)

# MODEL, CASES AND OWN CHECKS
.PHONY: cases model-check xcheck bench early ci

cases:
	python3 tests/cases/generate.py

model-check:
	python3 model/test_model.py

xcheck:
	scripts/xcheck.sh build/xcheck

# SIGN-OFF GROUPS
bench:
	signoff run signoff/acq_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(NUM_CORES)

early: check
	signoff run signoff/acq_engine.toml --early $(FLOW_DIR)/$(RESULTS)/3_place.odb --out build/signoff/early -j $(NUM_CORES)

# CI: every landing
ci: model-check xcheck bench early

# ECO ON THE ROUTED DATABASE
# A variant of the flow that takes the routed design, repairs the limits that
# extraction shows, routes the changes and streams the GDS again. The run
# target hides a failing script, so its output is removed first and tested.
ECO_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/acq_engine/eco
ECO = $(ORFS) FLOW_VARIANT=eco ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

.PHONY: eco
eco:
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_0_eco_*.spef $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.*
	cp $(FLOW_DIR)/$(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco_input.odb
	cp $(FLOW_DIR)/$(RESULTS)/3_place.sdc $(ECO_RESULTS)/6_0_eco_input.sdc
	cp $(FLOW_DIR)/$(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract
	test -s $(ECO_RESULTS)/6_0_eco_slow.spef
	test -s $(ECO_RESULTS)/6_0_eco_fast.spef
	$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO) do-6_report do-gds

# Routed picture, reports/.../6_routed.png of the variant
picture:
	QT_QPA_PLATFORM=offscreen $(ORFS) FLOW_VARIANT=$(VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/routed_picture.tcl RUN_LOG_NAME_STEM=6_routed_picture

# ROUTED CHECKS
# The clock check passes only on its own PASS line. The feed points for the
# IR-drop check are generated from the grid and must match the committed ones.
.PHONY: clock-check supply-sources picture
VARIANT = base
clock-check:
	rm -f $(FLOW_DIR)/logs/ihp-sg13g2/acq_engine/$(VARIANT)/6_clock_check.log
	$(ORFS) FLOW_VARIANT=$(VARIANT) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock.tcl RUN_LOG_NAME_STEM=6_clock_check
	grep -q "^CLOCK CHECK PASS" $(FLOW_DIR)/logs/ihp-sg13g2/acq_engine/$(VARIANT)/6_clock_check.log

supply-sources:
	mkdir -p build
	ODB=$(FLOW_DIR)/$(RESULTS)/2_floorplan.odb SOURCES=build/supply_sources.toml openroad -exit -no_splash scripts/supply_sources.tcl
	cmp build/supply_sources.toml signoff/supply_sources.toml

# Wire capacitance estimate against a routed extraction (COMPARE_SPEF)
.PHONY: compare-rc
compare-rc:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/compare_rc.tcl RUN_LOG_NAME_STEM=6_compare_rc

# SIGN-OFF: the flow to GDS, the own checks, then the whole sign-off run
.PHONY: signoff
signoff: finish xcheck
	PLACED_ODB=$(FLOW_DIR)/$(RESULTS)/3_place.odb openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl
	RESULTS_DIR=$(FLOW_DIR)/$(RESULTS) openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_chains.tcl
	scripts/scan_flush.sh $(FLOW_DIR)/$(RESULTS) build/scan_flush
	$(MAKE) eco FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(NUM_CORES)
	$(MAKE) clock-check supply-sources FLOW_DIR=$(FLOW_DIR) VARIANT=eco
	signoff run signoff/acq_engine.toml -D results=$(ECO_RESULTS) --out build/signoff/acq_engine -j $(NUM_CORES) --record
