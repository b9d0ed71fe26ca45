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

# XCHECK_NETLIST=path/6_final.v checks that netlist instead of the RTL
XCHECK_NETLIST =
xcheck:
	XCHECK_NETLIST=$(XCHECK_NETLIST) scripts/xcheck.sh build/xcheck$(if $(XCHECK_NETLIST),_net)

# SIGN-OFF GROUPS
bench:
	signoff run signoff/acq_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(NUM_CORES)

early: check
	signoff run signoff/acq_engine.toml --early $(FLOW_DIR)/$(RESULTS)/3_place.odb --out build/signoff/early -j $(NUM_CORES)

# Mutants that survive the bench, proved unable to change their unit's ports
.PHONY: mutant-proofs
mutant-proofs:
	tests/mutants/prove.sh

# CI: every landing
ci: model-check xcheck mutant-proofs bench early

# ECO ON THE ROUTED DATABASE
# A variant of the flow that takes the routed design, repairs the limits and
# the hold margin that extraction shows, routes the changes and streams the
# GDS again. Each round's result is extracted and timed one corner a session,
# and a second round mends what the first one's estimates missed. The run
# target hides a failing script, so each output is removed first and tested.
ECO_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/acq_engine/eco
ECO_REPORTS = $(FLOW_DIR)/reports/ihp-sg13g2/acq_engine/eco
ECO = $(ORFS) FLOW_VARIANT=eco ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules ECO_HOLD_TARGET_NS=0.04

define eco_extract
	$(ECO) ECO_DB=$(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=$(1)_extract
	test -s $(ECO_RESULTS)/$(1)_slow.spef
	test -s $(ECO_RESULTS)/$(1)_fast.spef
	for corner in slow fast; do \
	  $(ECO) ECO_DB=$(1) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=$(1)_timing_$$corner && \
	  grep -q "^ECO TIMING $(1) $$corner:" $(ECO_REPORTS)/$(1)_timing_$$corner.rpt || exit 1; \
	done
endef

define eco_round
	$(ECO) ECO_DB=$(1) ECO_OUT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(2)
	test -s $(ECO_RESULTS)/$(2).odb
endef

.PHONY: eco
eco:
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_*.spef $(ECO_RESULTS)/6_1_*.odb $(ECO_RESULTS)/6_final.* $(ECO_REPORTS)/6_*_timing_*.rpt
	cp $(FLOW_DIR)/$(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco_input.odb
	cp $(FLOW_DIR)/$(RESULTS)/3_place.sdc $(ECO_RESULTS)/6_0_eco_input.sdc
	cp $(FLOW_DIR)/$(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(call eco_extract,6_0_eco_input)
	$(call eco_round,6_0_eco_input,6_1_eco)
	$(call eco_extract,6_1_eco)
	$(call eco_round,6_1_eco,6_1_fill)
	$(call eco_extract,6_1_fill)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO) do-6_report do-gds
	cat $(ECO_REPORTS)/6_*_timing_*.rpt | grep "^ECO TIMING"

# WORST PATHS
# The three worst setup paths and each unit's worst register-to-register path
# at slow, and the worst hold path at fast, from a routed result and the ECO's
# extraction of it. PATHS_RESULTS may be another build's results folder, which
# is only read. The run target can hide a failing script, so each report is
# removed first and tested.
PATHS_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/acq_engine/$(VARIANT)
PATHS_REPORTS = $(FLOW_DIR)/reports/ihp-sg13g2/acq_engine/$(VARIANT)
PATHS_DB = 6_final
PATHS_SPEF = 6_1_fill
PATHS_RUN = $(ORFS) FLOW_VARIANT=$(VARIANT) RESULTS_DIR=$(abspath $(PATHS_RESULTS)) PATHS_DB=$(PATHS_DB) PATHS_SPEF=$(PATHS_SPEF)

.PHONY: worst-paths
worst-paths:
	rm -f $(PATHS_REPORTS)/$(PATHS_DB)_worst_paths_*.rpt
	for corner in slow fast; do \
	  $(PATHS_RUN) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/scripts/worst_paths.tcl RUN_LOG_NAME_STEM=6_worst_paths_$$corner && \
	  grep -q " slack " $(PATHS_REPORTS)/$(PATHS_DB)_worst_paths_$$corner.rpt || exit 1; \
	done

# CHECKS OF THE ECO RESULT
# No pin within 5% of its capacitance or slew limit at slow, on the ECO's
# routed result and its own extraction. Sign-off judges the limits; this
# margin is the project's own target.
MARGIN_DB = 6_1_fill
MARGIN_REPORT = $(ECO_REPORTS)/$(MARGIN_DB)_margin_slow.rpt
.PHONY: electrical-margin spare-report
electrical-margin:
	rm -f $(MARGIN_REPORT)
	$(ECO) ECO_DB=$(MARGIN_DB) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/scripts/electrical_margin.tcl RUN_LOG_NAME_STEM=$(MARGIN_DB)_margin_slow
	cat $(MARGIN_REPORT)
	grep -q "^ELECTRICAL MARGIN PASS" $(MARGIN_REPORT)

# Spare clusters of the ECO result: places, ties and reach. The run target
# can hide a failing script, so the target passes only on the PASS line.
SPARE_LOG = $(FLOW_DIR)/logs/ihp-sg13g2/acq_engine/eco/6_spare_report.log
spare-report:
	rm -f $(SPARE_LOG)
	$(ECO) run RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl RUN_LOG_NAME_STEM=6_spare_report
	grep -q "^SPARE REPORT PASS" $(SPARE_LOG)

# HAND-OFF VIEWS
# From the signed-off ECO result, one openroad session a corner and mode, so
# that each timing model sees only its own corner's libraries. The models
# are written from a copy of each mode's SDC without set_driving_cell, which
# write_timing_model would count into every arc. The func session of a
# corner writes its SPEF, which the shift session reads, so func comes
# first. The run target can hide a failing script, so every view is tested.
VIEWS_DIR = build/views
VIEWS_WORK = build/views_work
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift
UNDRIVEN_SDC = $(abspath $(VIEWS_WORK))/acq_engine_$${mode}_undriven.sdc
VIEWS_VARIANT = eco
VIEWS_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/acq_engine/$(VIEWS_VARIANT)
VIEWS_RUN = $(ORFS) FLOW_VARIANT=$(VIEWS_VARIANT) ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
  run VIEWS_DIR=$(abspath $(VIEWS_DIR))

.PHONY: views views-sdc view-check
views:
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	for mode in $(VIEW_MODES); do \
	  sed '/^ *set_driving_cell /d' constraints/acq_engine_$$mode.sdc > $(UNDRIVEN_SDC) && \
	  ! grep -q set_driving_cell $(UNDRIVEN_SDC) || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    model=acq_engine_$$corner.lib; \
	    test $$mode = func || model=acq_engine_$${mode}_$$corner.lib; \
	    $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$${mode}_$$corner \
	      CORNERS=$${corner%%_*} VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_SDC=$(UNDRIVEN_SDC) && \
	    test -s $(VIEWS_DIR)/$$model && test -s $(VIEWS_DIR)/acq_engine_$$corner.spef || exit 1; \
	  done; \
	done
	$(MAKE) views-sdc FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(NUM_CORES)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=7_views_abstract
	test -s $(VIEWS_DIR)/acq_engine.lef
	test -s $(VIEWS_DIR)/acq_engine.v
	test -s $(VIEWS_DIR)/acq_engine_physical.v
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/acq_engine.gds

# The sign-off SDC picks its reference registers through the sign-off tool's
# helper, and the pick differs between corners. Each mode and corner gets a
# hand-off SDC of its own with the picked pins written out, from the corner's
# SPEF, so the corner's views must be written first. Only a '$' inside braces
# (a register name) may remain.
views-sdc:
	rm -f $(VIEWS_DIR)/acq_engine_*.sdc
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    sdc=$(VIEWS_DIR)/acq_engine_$${mode}_$$corner.sdc; \
	    $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_sdc_$${mode}_$$corner \
	      CORNERS=$${corner%%_*} VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_SIGNOFF_SDC=$(CURDIR)/constraints/acq_engine_$$mode.sdc && \
	    test -s $$sdc && \
	    ! grep -q -e source -e /opt -e at_mean_arrival $$sdc && \
	    ! sed 's/{[^{}]*}//g' $$sdc | grep -q '[$$]' || exit 1; \
	  done; \
	done

# Each model is checked in two sessions, the routed block and then the model
# in a top of its own, both under the model's own SDC. A failed step leaves
# no result, which the verdict counts as a failure, and the target passes
# only on the verdict's PASS line.
VIEW_CHECK_DIR = $(abspath $(VIEWS_WORK))/check
VIEW_CHECK = $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl VIEW_CHECK_DIR=$(VIEW_CHECK_DIR)
VIEW_CHECK_LOG = $(FLOW_DIR)/logs/ihp-sg13g2/acq_engine/$(VIEWS_VARIANT)/7_view_check.log

view-check:
	rm -rf $(VIEW_CHECK_DIR) $(VIEW_CHECK_LOG)
	mkdir -p $(VIEW_CHECK_DIR)
	-for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    $(VIEW_CHECK) VIEW_CHECK_STEP=block VIEWS_MODE=$$mode VIEWS_SDC=$(UNDRIVEN_SDC) CORNERS=$${corner%%_*} VIEWS_CORNER=$$corner \
	      RUN_LOG_NAME_STEM=7_view_check_$${mode}_$${corner}_block; \
	    $(VIEW_CHECK) VIEW_CHECK_STEP=model VIEWS_MODE=$$mode VIEWS_SDC=$(UNDRIVEN_SDC) VIEWS_CORNER=$$corner \
	      RUN_LOG_NAME_STEM=7_view_check_$${mode}_$${corner}_model; \
	  done; \
	done
	$(VIEW_CHECK) VIEW_CHECK_STEP=verdict RUN_LOG_NAME_STEM=7_view_check
	grep -q "^VIEW CHECK PASS" $(VIEW_CHECK_LOG)

# HAND-OFF SDC AGAINST SIGN-OFF'S
# Each mode and corner is timed in two sessions on the hand-off netlist and
# SPEF, one with the sign-off SDC and its helper and one with the hand-off
# SDC, and every port's slack must agree within 1 ps. The session with the
# sign-off SDC is also compared with sign-off's own figures in SIGNOFF_DIR.
# HANDOFF_SDC_DIR may point at other hand-off SDC files.
SIGNOFF_DIR = build/signoff/acq_engine
HANDOFF_SDC_DIR = $(VIEWS_DIR)
HANDOFF_CHECK_DIR = $(abspath $(VIEWS_WORK))/handoff_sdc
HANDOFF_CHECK_CSV = $(abspath build)/handoff_sdc_check.csv
HANDOFF_CHECK = $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_handoff_sdc.tcl HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) \
  SIGNOFF_DIR=$(abspath $(SIGNOFF_DIR)) VIEW_MODES="$(VIEW_MODES)" VIEW_CORNERS="$(VIEW_CORNERS)"
HANDOFF_CHECK_LOG = $(FLOW_DIR)/logs/ihp-sg13g2/acq_engine/$(VIEWS_VARIANT)/7_handoff_sdc_check.log

.PHONY: handoff-sdc-check
handoff-sdc-check:
	rm -rf $(HANDOFF_CHECK_DIR) $(HANDOFF_CHECK_LOG) $(HANDOFF_CHECK_CSV)
	mkdir -p $(HANDOFF_CHECK_DIR)
	-for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    $(HANDOFF_CHECK) HANDOFF_CHECK_STEP=session HANDOFF_CHECK_SIDE=signoff VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
	      HANDOFF_CHECK_SDC=$(CURDIR)/constraints/acq_engine_$$mode.sdc RUN_LOG_NAME_STEM=7_handoff_sdc_$${mode}_$${corner}_signoff; \
	    $(HANDOFF_CHECK) HANDOFF_CHECK_STEP=session HANDOFF_CHECK_SIDE=handoff VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
	      HANDOFF_CHECK_SDC=$(abspath $(HANDOFF_SDC_DIR))/acq_engine_$${mode}_$$corner.sdc RUN_LOG_NAME_STEM=7_handoff_sdc_$${mode}_$${corner}_handoff; \
	  done; \
	done
	$(HANDOFF_CHECK) HANDOFF_CHECK_STEP=verdict HANDOFF_CHECK_CSV=$(HANDOFF_CHECK_CSV) RUN_LOG_NAME_STEM=7_handoff_sdc_check
	grep -q "^HANDOFF SDC PASS" $(HANDOFF_CHECK_LOG)

# The kit's extra DRC rules on a routed result, in a run of its own that
# takes four to five hours on this die, most of it in the latch-up deck on
# one core (the release bars leave them out)
.PHONY: drc-extra
drc-extra:
	signoff run signoff/acq_engine_extra_drc.toml -D results=$(FLOW_DIR)/results/ihp-sg13g2/acq_engine/$(VARIANT) \
	  --only drc --out build/signoff/drc_extra_$(VARIANT) -j $(NUM_CORES)

# STRICT ANTENNA CHECK
# The kit's antenna deck counts a diode or driver that only a higher metal
# joins, and neither it nor sign-off's check sees the metal and gates inside
# the SRAMs through their abstracts. A copy of the deck made at run time
# counts each diode or driver only from the metal that joins it, on the whole
# GDS with the macros' own layout. About 20 minutes at six threads.
ANTENNA_DIR = build/antenna_$(VARIANT)
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
.PHONY: antenna-strict
antenna-strict:
	rm -rf $(ANTENNA_DIR)
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	test $$(diff $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_DIR)/strict.drc | grep -c '^>') -eq 4
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(FLOW_DIR)/results/ihp-sg13g2/acq_engine/$(VARIANT)/6_final.gds \
	  -rd topcell=acq_engine -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd threads=$(NUM_CORES) > $(ANTENNA_DIR)/antenna.log 2>&1
	python3 scripts/antenna_markers.py $(ANTENNA_DIR)/antenna.lyrdb

# Routed picture, reports/.../6_routed.png of the variant
picture:
	QT_QPA_PLATFORM=offscreen $(ORFS) FLOW_VARIANT=$(VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/routed_picture.tcl RUN_LOG_NAME_STEM=6_routed_picture

# ROUTED CHECKS
# The clock check passes only on its own PASS line. The feed points for the
# IR-drop check are generated from the grid and must match the committed ones.
.PHONY: clock-check supply-sources picture
VARIANT = base
clock-check:
	mkdir -p $(FLOW_DIR)
	rm -f $(FLOW_DIR)/logs/ihp-sg13g2/acq_engine/$(VARIANT)/6_clock_check.log
	$(ORFS) FLOW_VARIANT=$(VARIANT) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock.tcl RUN_LOG_NAME_STEM=6_clock_check
	grep -q "^CLOCK CHECK PASS" $(FLOW_DIR)/logs/ihp-sg13g2/acq_engine/$(VARIANT)/6_clock_check.log

supply-sources:
	mkdir -p build
	ODB=$(FLOW_DIR)/$(RESULTS)/2_floorplan.odb SOURCES=build/supply_sources.toml openroad -exit -no_splash scripts/supply_sources.tcl
	cmp build/supply_sources.toml signoff/supply_sources.toml

# Decap cell capacitance for the decap insertion (DECAP_*_PF in flow/config.mk)
.PHONY: decap-capacitance
decap-capacitance:
	scripts/decap_capacitance.sh build/decap

# Wire capacitance estimate against a routed extraction (COMPARE_SPEF)
.PHONY: compare-rc
compare-rc:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/compare_rc.tcl RUN_LOG_NAME_STEM=6_compare_rc

# SIGN-OFF
# The flow to GDS and the ECO stage on the routed database, then the own
# checks on the ECO's result and the whole sign-off run on it, which writes
# its rows of runs/signoff.csv. A failed own check does not stop the others
# or the sign-off run, and fails the target at the end. A release run
# (SIGNOFF_ARGS=--release) applies the release bars and compares its figures
# with that record instead.
SIGNOFF_ARGS = --record
OWN_FAILED = build/own_checks_failed.txt
.PHONY: signoff
signoff: finish
	rm -f $(OWN_FAILED)
	$(MAKE) xcheck || echo "four-state check, RTL" >> $(OWN_FAILED)
	PLACED_ODB=$(FLOW_DIR)/$(RESULTS)/3_place.odb openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl \
	  || echo "floorplan and pin check" >> $(OWN_FAILED)
	$(MAKE) eco FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(NUM_CORES)
	cp $(FLOW_DIR)/$(RESULTS)/chains.txt $(ECO_RESULTS)/chains.txt
	SCAN_ODB=6_final.odb RESULTS_DIR=$(ECO_RESULTS) openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_chains.tcl \
	  || echo "chain check" >> $(OWN_FAILED)
	SCAN_ODB=6_final.odb scripts/scan_flush.sh $(ECO_RESULTS) build/scan_flush || echo "scan flush" >> $(OWN_FAILED)
	$(MAKE) xcheck XCHECK_NETLIST=$(ECO_RESULTS)/6_final.v || echo "four-state check, final netlist" >> $(OWN_FAILED)
	$(MAKE) spare-report FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(NUM_CORES) || echo "spare report" >> $(OWN_FAILED)
	$(MAKE) electrical-margin FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(NUM_CORES) || echo "electrical margin" >> $(OWN_FAILED)
	$(MAKE) clock-check FLOW_DIR=$(FLOW_DIR) VARIANT=eco || echo "clock check" >> $(OWN_FAILED)
	$(MAKE) supply-sources FLOW_DIR=$(FLOW_DIR) || echo "feed points" >> $(OWN_FAILED)
	$(MAKE) antenna-strict FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(NUM_CORES) VARIANT=eco || echo "strict antenna check" >> $(OWN_FAILED)
	signoff run signoff/acq_engine.toml -D results=$(ECO_RESULTS) --out build/signoff/acq_engine -j $(NUM_CORES) $(SIGNOFF_ARGS) \
	  || echo "signoff run" >> $(OWN_FAILED)
	if test -s $(OWN_FAILED); then echo "FAILED:"; cat $(OWN_FAILED); exit 1; fi
	echo "OWN CHECKS AND SIGN-OFF PASSED"

# The release bars on the result of an earlier make signoff, against the
# record that it wrote and that is now committed
.PHONY: release-check
release-check:
	signoff run signoff/acq_engine.toml -D results=$(ECO_RESULTS) --out build/signoff/release -j $(NUM_CORES) --release

# RELEASE 1.1 REBUILT
# The release commit is exported into the build folder and rebuilt by its own
# make signoff at the release run's seven threads, with no --record, so that
# its record check compares the figures. The start (the rebuilt 1.0 result)
# and the 1.1 result must equal the release's checksums. The export has no
# lock beside it, so its lock check has nothing to compare.
RELEASE_1_1_COMMIT = 16cdbc0
RELEASE_1_1_DIR = build/release-1.1
RELEASE_1_1_RESULTS = $(RELEASE_1_1_DIR)/build/flow/results/ihp-sg13g2/acq_engine

.PHONY: release-1.1
release-1.1:
	rm -rf $(RELEASE_1_1_DIR)
	mkdir -p $(RELEASE_1_1_DIR)
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_DIR)
	status=0; \
	env -u MAKEFLAGS -u MFLAGS $(MAKE) -C $(RELEASE_1_1_DIR) signoff NUM_CORES=7 SIGNOFF_ARGS= || status=1; \
	{ sha1sum $(RELEASE_1_1_RESULTS)/eco/6_final.odb | sed 's|  .*/|  start/|'; \
	  sha1sum $(RELEASE_1_1_RESULTS)/grid_flag/6_final.odb | sed 's|  .*/|  grid_flag/|'; \
	  python3 scripts/gds_sum.py $(RELEASE_1_1_RESULTS)/grid_flag/6_final.gds | sed 's|^\([0-9a-f]*\)  |\1  grid_flag/|'; \
	} > build/release_1.1.sha1 || status=1; \
	if cmp -s build/release_1.1.sha1 runs/release_1.1.sha1; then echo "RELEASE 1.1 REBUILT"; \
	else echo "RELEASE 1.1 DIFFERS"; diff runs/release_1.1.sha1 build/release_1.1.sha1; status=1; fi; \
	exit $$status

# TIMING OF A ROUTED RESULT AT THE CURRENT PERIOD
# Failing endpoints by class (port, SRAM read, SRAM write, loop, unit), with
# WNS and TNS of each and the twenty worst, from a routed result and its own
# extraction, under the committed functional SDC. The run target can hide a
# failing script, so each report is removed first and tested.
.PHONY: period-gap
period-gap:
	mkdir -p $(FLOW_DIR)
	rm -f $(PATHS_REPORTS)/$(PATHS_DB)_period_gap_*.rpt
	for corner in slow fast; do \
	  $(PATHS_RUN) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/scripts/period_gap.tcl RUN_LOG_NAME_STEM=6_period_gap_$$corner && \
	  grep -q "^TWENTY WORST HOLD" $(PATHS_REPORTS)/$(PATHS_DB)_period_gap_$$corner.rpt || exit 1; \
	done
