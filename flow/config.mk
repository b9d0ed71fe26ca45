export DESIGN_NAME = acq_engine
export DESIGN_NICKNAME = acq_engine
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export HOOKS_DIR := $(PROJECT_DIR)/flow

# SOURCES AND CONSTRAINTS
export VERILOG_FILES = $(shell python3 $(HOOKS_DIR)/sources.py $(PROJECT_DIR))
export SDC_FILE = $(PROJECT_DIR)/constraints/acq_engine_func.sdc
# Read by the SDC: scan_en stays free in the flow, held only at sign-off
export SCAN_ENABLE_FREE = 1
export MODE_SDC_FILES = $(PROJECT_DIR)/constraints/acq_engine_func.sdc $(PROJECT_DIR)/constraints/acq_engine_shift.sdc

# MACROS
# The kit's fast SRAM views are at -55 C, the only fast ones it has.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
# The 256 x 29 twiddle table is a constant case statement that maps to
# gates. Every real memory is a macro.
export SYNTH_MEMORY_MAX_BITS = 8192

# FLOORPLAN
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(HOOKS_DIR)/outline.tcl
export TARGET_UTILIZATION = 53
# Outline fixed at RTL freeze: the logic area of the frozen RTL's synthesis,
# which gives a die of 3659.52 x 1220.94 um
export LOGIC_AREA_UM2 = 498949
export MAKE_TRACKS = $(HOOKS_DIR)/tracks.tcl
export FASTROUTE_TCL = $(HOOKS_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(HOOKS_DIR)/keepouts.tcl
export MACRO_HALO_UM = 10
export MACRO_PLACE_HALO = $(MACRO_HALO_UM) $(MACRO_HALO_UM)
export WEST_COLUMN_UM = 200
export MACRO_CHANNEL_UM = 20
export TAPCELL_TCL = $(HOOKS_DIR)/rows.tcl
export PDN_TCL = $(HOOKS_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# SCAN
# Flops are swapped before the power grid, where scan_replace still works on
# this kit. Chains are stitched by location after the placement without pins,
# so that the pin placer puts the scan ports at the chain ends, and again
# before resizing in the order of the final global placement.
export POST_FLOORPLAN_TCL = $(HOOKS_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(HOOKS_DIR)/pre_resize.tcl

# PARASITIC ESTIMATES
# Wire capacitance is calibrated against the nominal extraction of a routed
# run. The slow corner takes that extraction's capacitance times 1.12, and
# one net in ten lies 30% above the estimate, so repair aims 30% under the
# capacitance limits and 25% under the slew limits.
export LAYER_PARASITICS_FILE = $(HOOKS_DIR)/layer_rc.tcl
export CAP_MARGIN = 30
export SLEW_MARGIN = 25

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(HOOKS_DIR)/pins.tcl
export PIN_LIST = $(HOOKS_DIR)/pins_1.1.csv
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY = 0.60
# The placer's routability estimate counts the space over the macros, where
# Metal2 to Metal4 are blocked, as overflow and inflates cells without effect.
# Congestion is judged by a global route of the placed design instead.
export GPL_ROUTABILITY_DRIVEN = 0
# The candidate output buffer goes to the box beside its pins after global
# placement (cand_buffer.tcl). The spare clusters are placed before resizing,
# once the port registers stand at their pins (pre_resize.tcl).
export POST_GLOBAL_PLACE_TCL = $(HOOKS_DIR)/post_global_place.tcl
export CAND_BUFFER_BOX_UM = 200
export POST_DETAIL_PLACE_TCL = $(HOOKS_DIR)/supplies.tcl

# CLOCK TREE
# The SRAM clock pins leave clk_core before the tree and get their own short
# early branches after it, about 0.9 ns ahead of the flip-flops at the slow
# corner and 0.4 ns at the fast one, which covers the macro inputs' hold.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 -distance_between_buffers 100 -repair_clock_nets
export PRE_CTS_TCL = $(HOOKS_DIR)/cts.tcl
export MACRO_CLOCK_ADVANCE_SLOW_NS = 0.9
export MACRO_CLOCK_ADVANCE_FAST_NS = 0.4

# TIMING REPAIR AFTER THE TREE
# Port budgets follow the tree, so the SDC is read again before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS_DIR)/post_cts.tcl
export TREE_SDC_FILE := $(SDC_FILE)
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.05

# ROUTING
# A diode stands beside every macro input and every gate that a macro drives
# (macro_diodes.tcl). One on the same net within this reach counts.
export MACRO_DIODE_REACH_UM = 50
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOKS_DIR)/global_route.tcl

# DECOUPLING AND FILL
# Decap cells are placed before detailed routing, after the last placement
# repair. Placed with the fillers after routing, they broke the kit's Metal1
# spacing rule (M1.b) beside some cells, so fill uses plain fillers only.
# 1 nF is three times the workload's switched capacitance per cycle (about 57 mW
# at 1.2 V and 120 MHz) and takes about a fifth of the free row area, which
# leaves room for the ECO's buffers. Cell values are from
# scripts/decap_capacitance.sh.
export PRE_DETAIL_ROUTE_TCL = $(HOOKS_DIR)/decap.tcl
export DECAP_TARGET_PF = 1000
export DECAP_8_PF = 0.0355
export DECAP_4_PF = 0.0179
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
