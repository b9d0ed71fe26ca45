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

# SIGN-OFF: the flow to GDS, the own checks, then the whole sign-off run
.PHONY: signoff
signoff: finish xcheck
	PLACED_ODB=$(FLOW_DIR)/$(RESULTS)/3_place.odb openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl
	RESULTS_DIR=$(FLOW_DIR)/$(RESULTS) openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_chains.tcl
	scripts/scan_flush.sh $(FLOW_DIR)/$(RESULTS) build/scan_flush
	signoff run signoff/acq_engine.toml -D results=$(FLOW_DIR)/$(RESULTS) --out build/signoff/acq_engine -j $(NUM_CORES)
