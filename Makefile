# Yellowtail-IFB layout flow

DESIGN_NAME := ifb
LANES ?= 32
NUM_THREADS ?= 8

BUILD_DIR := build/$(DESIGN_NAME)
RESULTS_DIR := $(BUILD_DIR)
REPORTS_DIR := $(BUILD_DIR)/reports
LOG_DIR := $(BUILD_DIR)/logs
STAMP_DIR := $(BUILD_DIR)/stamps
FLOW_DIR := flow

# Kit, read in place at run time
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
# The layout views are the flow platform's, which sign-off reads too; its technology LEF names the top via rules differently
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB_FILES := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
ADDITIONAL_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
ADDITIONAL_SLOW_LIBS := $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Cells that synthesis and the repairs must not use, each for its reason:
#   sg13g2_dfrbp_2                 no reason was written when it was first left out; sg13g2_dfrbp_1 and the dfrbpq cells
#                                  serve, and freeing it would change the synthesized netlist that this release keeps
#   sg13g2_lgcp_1                  clock gates without a test enable; the RTL instantiates sg13g2_slgcp_1, which scan needs
#   sg13g2_sighold                 a bus keeper, no logic function
#   sg13g2_antennanp               an antenna diode, placed by the router's antenna repair only
#   sg13g2_dlh*, sg13g2_dll*       latches: the design has none; the scan lockup latches are placed by the stitch script
#   sg13g2_dlygate*                delay cells, for hold repair alone (HOLD_CELLS below); as logic or setup buffers they are slow
#   sg13g2_ebufn_*, sg13g2_einvn_* three-state drivers: the design has no bus
#   sg13g2_fill_*, sg13g2_decap_*  fill, added after routing; decap cells break the Metal1 rules in the final layout
#   sg13g2_IOPad*, sg13g2_Corner*, sg13g2_Filler*, bondpad_*  pad ring cells: the level has no pads
DONT_USE_CELLS := sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlh* sg13g2_dll* \
  sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_fill_* sg13g2_decap_* sg13g2_IOPad* \
  sg13g2_Corner* sg13g2_Filler* bondpad_*
# Delay cells that hold repair may use, at the clock tree, on the global routes and in the ECO. Each gives the fast-corner
# delay of several sg13g2_buf_1 in about twice its area. Empty, hold repair uses buffers alone.
HOLD_CELLS ?= sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# Synthesis
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILE := constraints/ifb_flow.sdc
SDC_SOURCES := $(sort $(wildcard constraints/*.tcl))
SDC_READ_DIR := /opt/signoff
SYNTH_EFFORT ?= medium

# Floorplan
DIE_AREA := 0 0 3030 2020
CORE_AREA := 20 20 3010 2000
PLACE_SITE := CoreSite
MACRO_HALO := 5
# Channels between the macro rows that face each other, in um
NORTH_CHANNEL ?= 80
SOUTH_CHANNEL ?= 110
# C2 back to back with G5; the other east-side settings are trials, off (see the record of the global-route overflow after
# release 1.1)
C2_BACK_TO_BACK ?= 1
EAST_INSET ?= 0
BLOCK_C2_POCKET ?= 0
ISLAND_EAST ?= 130
IO_PLACER_H := Metal3
IO_PLACER_V := Metal2

# Placement
MIN_ROUTING_LAYER := Metal1
MAX_ROUTING_LAYER := Metal5
PLACE_DENSITY ?= 0.65
GPL_TIMING_DRIVEN ?= 1
GPL_ROUTABILITY_DRIVEN ?= 1
PLACE_ROUTING_RESERVES ?= 1
PLACE_LAYER_ADJUSTMENTS ?=
GPL_SEED ?=
GPL_RC_METRIC ?=
GPL_INFLATION ?=

# Clock tree, with the library's fanout limit of 8 at the leaves
CTS_CLUSTER_SIZE := 8
CTS_MAX_SKEW ?= 0.28
SETUP_SLACK_MARGIN ?= 0.3
HOLD_SLACK_MARGIN ?= 0.1

# Routing: share of each layer's tracks that global routing keeps back for the router
ROUTING_LAYER_ADJUSTMENT := 0.3
ROUTING_LAYER_ADJUSTMENTS ?= Metal1 0.15 Metal2 0.15 Metal3 0.15 Metal4 0.15 Metal5 0.15
GRT_CONGESTION_ITERATIONS ?= 100
GRT_EARLY_END ?= 0
GRT_REPAIR ?= 1
GRT_SETUP_SLACK_MARGIN ?= 0.05

export DESIGN_NAME LANES NUM_THREADS RESULTS_DIR REPORTS_DIR LOG_DIR FLOW_DIR PLATFORM_DIR
export TECH_LEF SC_LEF SLOW_LIB_FILES ADDITIONAL_LEFS ADDITIONAL_SLOW_LIBS DONT_USE_CELLS
export RTL_FILES SDC_FILE SDC_READ_DIR SYNTH_EFFORT
export DIE_AREA CORE_AREA PLACE_SITE MACRO_HALO NORTH_CHANNEL SOUTH_CHANNEL IO_PLACER_H IO_PLACER_V
export EAST_INSET BLOCK_C2_POCKET C2_BACK_TO_BACK ISLAND_EAST
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN
export PLACE_ROUTING_RESERVES PLACE_LAYER_ADJUSTMENTS GPL_SEED GPL_RC_METRIC GPL_INFLATION
export CTS_CLUSTER_SIZE CTS_MAX_SKEW SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_CELLS
DROUTE_END_ITER ?= 64

# Final views: filler cells only, from the routed or the repaired database
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
FINAL_SOURCE ?= 6_eco
# Hold margin of the ECO. The worst hold paths, the cfg port budgets in shift and capture, read 0.04 ns below the ECO's own
# timing in make timing and about level with it at sign-off, so 0.05 ns keeps both positive with half the buffers of 0.1.
ECO_HOLD_SLACK_MARGIN ?= 0.05
ECO_SETUP_SLACK_MARGIN ?= 0.05
# One session at both corners; 1 repairs hold in a session of the fast corner alone, then the rest at the slow corner
ECO_SPLIT ?= 1

export DROUTE_END_ITER FILL_CELLS FINAL_SOURCE ECO_HOLD_SLACK_MARGIN ECO_SETUP_SLACK_MARGIN ECO_SPLIT
export ROUTING_LAYER_ADJUSTMENT ROUTING_LAYER_ADJUSTMENTS GRT_CONGESTION_ITERATIONS GRT_EARLY_END GRT_REPAIR GRT_SETUP_SLACK_MARGIN
export OMP_NUM_THREADS := $(NUM_THREADS)

.PHONY: all synth floorplan place scan cts groute route eco final gds picture check-floorplan test clean
all: place

include tools/flow.mk
include tools/sim.mk
include tools/equivalence.mk
include tools/power.mk

synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb
scan: $(RESULTS_DIR)/3_scan.odb
cts: $(RESULTS_DIR)/4_cts.odb
groute: $(RESULTS_DIR)/5_groute.odb
route: $(RESULTS_DIR)/6_route.odb
eco: $(RESULTS_DIR)/6_eco.odb
final: $(RESULTS_DIR)/6_final.odb
gds: $(RESULTS_DIR)/6_final.gds
picture: $(REPORTS_DIR)/3_place.png

check-floorplan: $(RESULTS_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $(RESULTS_DIR)/3_place.def --lef $(TECH_LEF) \
	  --lef $(SC_LEF) $(foreach lef,$(ADDITIONAL_LEFS),--lef $(lef)) --halo $(MACRO_HALO) \
	  --north-channel $(NORTH_CHANNEL) --south-channel $(SOUTH_CHANNEL) $(if $(filter 1,$(C2_BACK_TO_BACK)),--c2-back-to-back) \
	  --routing-layers $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) --max-utilization 62 --expect-scan \
	  --pins $(FLOW_DIR)/pins.csv

# The floorplan alone, before its cells are placed
.PHONY: check-pins
check-pins: $(RESULTS_DIR)/2_floorplan.odb
	python3 scripts/check_floorplan.py --def $(RESULTS_DIR)/2_floorplan.def --lef $(TECH_LEF) \
	  --lef $(SC_LEF) $(foreach lef,$(ADDITIONAL_LEFS),--lef $(lef)) --halo $(MACRO_HALO) \
	  --north-channel $(NORTH_CHANNEL) --south-channel $(SOUTH_CHANNEL) $(if $(filter 1,$(C2_BACK_TO_BACK)),--c2-back-to-back) \
	  --routing-layers $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) --expect-scan --before-placement \
	  --pins $(FLOW_DIR)/pins.csv

# The floorplan must stop on a pin table that misses a port (kick_limit[5]) or names one that does not exist
.PHONY: floorplan-broken
BROKEN_PINS_DIR := $(BUILD_DIR)-broken-pins
floorplan-broken: $(RESULTS_DIR)/1_synth.v
	@for kind in missing-row extra-row; do \
	  dir=$(BROKEN_PINS_DIR)/$$kind; rm -rf $$dir; mkdir -p $$dir/results; cp -r $(FLOW_DIR) $$dir/flow; \
	  ln -s $(abspath $(RESULTS_DIR))/1_synth.v $(abspath $(RESULTS_DIR))/1_synth.sdc $$dir/results/; \
	  if [ $$kind = missing-row ]; then \
	    grep -v '^kick_limit\[5\],' $(FLOW_DIR)/pins.csv > $$dir/flow/pins.csv; expected='ports without a pin row: 1 '; \
	  else \
	    echo 'kick_limit[8],east,Metal3,1200.000' >> $$dir/flow/pins.csv; expected='pin rows without a port: 1 '; \
	  fi; \
	  if $(MAKE) --no-print-directory floorplan FLOW_DIR=$$dir/flow BUILD_DIR=$$dir/results \
	    -o $$dir/results/1_synth.v -o $$dir/results/1_synth.sdc > $$dir/make.log 2>&1; then \
	    echo "FAIL the floorplan took the $$kind pin table"; exit 1; \
	  fi; \
	  grep -q "FLOORPLAN: .*$$expected" $$dir/results/logs/2_floorplan.log \
	    || { echo "FAIL the floorplan stopped on the $$kind pin table without naming the row"; tail -5 $$dir/make.log; exit 1; }; \
	  echo "PASS the floorplan stops on the $$kind pin table"; \
	done

test:
	python3 tests/test_check_floorplan.py
	python3 tests/test_check_scan_chains.py
	python3 tests/test_pin_table.py
	python3 tests/test_check_views.py
	python3 tests/test_grid_report.py
	python3 tests/test_hold_buffers.py
	python3 tests/test_channel_nets.py

# Hold buffers of a layout by the class of path they serve, and by the earlier layouts that hold them already.
# Global routing writes no DEF, so its buffers count under 6_route, to which the router adds none.
HOLD_LAYOUT ?= $(RESULTS_DIR)/6_final.def
HOLD_STAGES ?= 4_cts=$(RESULTS_DIR)/4_cts.def 6_route=$(RESULTS_DIR)/6_route.def
.PHONY: hold-buffers
hold-buffers: | $(REPORTS_DIR)
	python3 scripts/hold_buffers.py $(HOLD_LAYOUT) --lef $(TECH_LEF) --lef $(SC_LEF) $(foreach lef,$(ADDITIONAL_LEFS),--lef $(lef)) \
	  $(foreach stage,$(HOLD_STAGES),--stage $(stage)) --report $(REPORTS_DIR)/hold_buffers.txt

# Signals routed through the channel between FF1 and FF4, by the units at their ends, from a routed DEF
CHANNEL_LAYOUT ?= $(RESULTS_DIR)/6_final.def
.PHONY: channel-nets
channel-nets: | $(REPORTS_DIR)
	python3 scripts/channel_nets.py $(CHANNEL_LAYOUT) 'gen_ff\[1\]' 'gen_ff\[4\]' > $(REPORTS_DIR)/channel_nets.txt
	head -30 $(REPORTS_DIR)/channel_nets.txt

# Scan chains of the final layout, traced from its DEF
.PHONY: check-scan
check-scan: $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/scan_chains.txt
	python3 scripts/check_scan_chains.py --def $(RESULTS_DIR)/6_final.def --lef $(SC_LEF) \
	  $(foreach lef,$(ADDITIONAL_LEFS),--lef $(lef)) --chains $(RESULTS_DIR)/scan_chains.txt

clean:
	rm -rf $(BUILD_DIR)

# Timing in every mode at the slow and fast corners: placed (modes) or routed and extracted (timing)
STA_TOOL := openroad
FAST_LIB_FILES := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
ADDITIONAL_FAST_LIBS := $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
MODES := func shift bist capture
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export FAST_LIB_FILES ADDITIONAL_FAST_LIBS RCX_RULES

# $(1) DEF, $(2) SPEF stem (STEM_slow.spef, STEM_fast.spef) or nothing, $(3) report, $(4) worst paths of each mode.
# The fast corner also lists every endpoint within 0.3 ns of a hold miss, in REPORT_hold_MODE.txt beside the report.
define mode_timing
	@rm -f $(3) $(4)
	@echo "# Written by flow/sta_modes.tcl: five worst setup paths at the slow corner, five worst hold paths at the fast one" > $(4)
	@echo "mode corner check rank slack_ns startpoint endpoint limit" >> $(4)
	@for mode in $(MODES); do \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(SLOW_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)"; else libs="$(FAST_LIB_FILES) $(ADDITIONAL_FAST_LIBS)"; fi; \
	    if [ $$corner = fast ]; then endpoints=$(basename $(3))_hold_$$mode.txt; else endpoints=; fi; \
	    log=$(LOG_DIR)/$(basename $(notdir $(3)))_$${mode}_$$corner.log; \
	    STA_MODE=$$mode STA_CORNER=$$corner STA_LIB_FILES="$$libs" STA_DEF=$(1) $(if $(2),STA_SPEF=$(2)_$$corner.spef) \
	      STA_ENDPOINTS=$$endpoints $(STA_TOOL) -no_init -exit -threads $(NUM_THREADS) $(FLOW_DIR)/sta_modes.tcl > $$log 2>&1 \
	      || { tail -20 $$log; exit 1; }; \
	    grep '^MODE ' $$log | tee -a $(3); \
	    grep -c '^PATH ' $$log > /dev/null || { echo "no worst paths in $$log"; exit 1; }; \
	    sed -n 's/^PATH //p' $$log >> $(4); \
	  done; \
	done
	@tail -n +2 $(4) | column -t
endef

.PHONY: modes timing
modes: $(RESULTS_DIR)/3_place.def
	$(call mode_timing,$(RESULTS_DIR)/3_place.def,,$(REPORTS_DIR)/modes.txt,$(REPORTS_DIR)/modes_paths.txt)

timing: $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final_slow.spef $(RESULTS_DIR)/6_final_fast.spef
	$(call mode_timing,$(RESULTS_DIR)/6_final.def,$(RESULTS_DIR)/6_final,$(REPORTS_DIR)/final_modes.txt,$(REPORTS_DIR)/final_paths.txt)

# Router violations and unrouted nets of both routing stages, and setup and hold slack of the routed, extracted layout in
# every mode at both corners. A miss fails unless signoff/pending lists its key (router-violations, unrouted-nets,
# setup-slack, hold-slack).
.PHONY: check-routed
check-routed: timing
	python3 scripts/check_routed.py --route $(REPORTS_DIR)/route_summary.txt --eco $(REPORTS_DIR)/eco_route_summary.txt \
	  --timing $(REPORTS_DIR)/final_modes.txt --modes $(MODES) --pending signoff/pending

# Extraction of a routed DEF with the kit's rules. These are nominal only, and the corners scale their capacitance
# by 1.12 (slow, maximum) and 0.88 (fast, minimum), as sign-off's timing does.
$(RESULTS_DIR)/%.spef: $(RESULTS_DIR)/%.def $(FLOW_DIR)/extract.tcl
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(STA_TOOL) -no_init -exit -threads $(NUM_THREADS) $(FLOW_DIR)/extract.tcl \
	  > $(LOG_DIR)/$*_extract.log 2>&1 || (tail -20 $(LOG_DIR)/$*_extract.log; exit 1)
$(RESULTS_DIR)/%_slow.spef: $(RESULTS_DIR)/%.spef scripts/scale_spef.py
	python3 scripts/scale_spef.py $< $@ --cap-scale 1.12
$(RESULTS_DIR)/%_fast.spef: $(RESULTS_DIR)/%.spef scripts/scale_spef.py
	python3 scripts/scale_spef.py $< $@ --cap-scale 0.88

# Hand-off views in build/ifb/views, from the final layout: the GDS, the abstract, a timing model and SPEF at each
# corner, the netlist and the constraints of each mode. The typical corner takes the extracted SPEF unscaled.
TYP_LIB_FILES := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ADDITIONAL_TYP_LIBS := $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
VIEWS_DIR := $(RESULTS_DIR)/views
VIEW_CORNERS := slow typ fast
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.gds .lef .v) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib $(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef) \
  $(foreach mode,$(MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)
PIN_ORDER := flow/pins.csv
export TYP_LIB_FILES ADDITIONAL_TYP_LIBS

include tools/views.mk

.PHONY: views check-views
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

$(VIEWS_DIR):
	mkdir -p $@
$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(RESULTS_DIR)/6_final.gds | $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/$(DESIGN_NAME).v: $(RESULTS_DIR)/6_final.v | $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/$(DESIGN_NAME)_typ.spef: $(RESULTS_DIR)/6_final.spef | $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(RESULTS_DIR)/6_final_%.spef | $(VIEWS_DIR)
	cp $< $@

# The views read back: pins against the RTL and the floorplan's pin order, models against the abstract, and an arc
# for every port that a mode gives a budget
check-views: $(VIEW_FILES)
	python3 scripts/check_views.py --rtl rtl/$(DESIGN_NAME).sv --top $(DESIGN_NAME) --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef \
	  $(foreach corner,$(VIEW_CORNERS),--liberty $(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib) \
	  $(foreach mode,$(MODES),--sdc $(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc) $(if $(wildcard $(PIN_ORDER)),--pins $(PIN_ORDER))

# Layout pictures: units of the placed block and the routed block with its grid for the README, and the placement
# density with the global router's overflowing gcells for the run record. Name the layout's run in PICTURE_RUN.
PICTURE_RUN ?= $(BUILD_DIR)
PICTURE_LEFS := $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))
.PHONY: doc-picture
doc-picture: $(RESULTS_DIR)/3_place.def $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/5_groute.odb | $(LOG_DIR)
	$(PYTHON_EXE) scripts/layout_picture.py units --def $(RESULTS_DIR)/3_place.def $(PICTURE_LEFS) \
	  --png doc/layout_floorplan.png --caption "ifb placed, run $(PICTURE_RUN). SRAM: G gain, FF feedforward, C constrained"
	$(PYTHON_EXE) scripts/layout_picture.py routed --def $(RESULTS_DIR)/6_final.def $(PICTURE_LEFS) \
	  --png doc/layout_final.png --caption "ifb routed, run $(PICTURE_RUN)" 2> $(LOG_DIR)/doc_picture_final.log \
	  || (tail -20 $(LOG_DIR)/doc_picture_final.log; exit 1)
	$(PYTHON_EXE) scripts/layout_picture.py density --def $(RESULTS_DIR)/3_place.def $(PICTURE_LEFS) \
	  --congestion $(REPORTS_DIR)/groute_congestion.rpt --png runs/placement_density.png \
	  --caption "placement density, 20 um bins, run $(PICTURE_RUN). Red: global routing overflow"

# Integration checks, as continuous integration runs them
.PHONY: ci
ci:
	bash scripts/ci.sh

# GDS: the routed DEF merged with the cells' and macros' layouts by KLayout. The technology file is written next
# to the DEF, since its LEF paths count from the DEF's folder.
PYTHON_EXE ?= python3
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(RESULTS_DIR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(RESULTS_DIR) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/klayout.lyt $(GDS_FILES)
	QT_QPA_PLATFORM=offscreen GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(RESULTS_DIR)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(RESULTS_DIR)/klayout.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/6_gds.log 2>&1 || (tail -20 $(LOG_DIR)/6_gds.log; exit 1)
	@grep -iE "error|warning" $(LOG_DIR)/6_gds.log | head -20 || true

# Settings as shell assignments, for running one stage by hand
.PHONY: print-env
print-env:
	@$(foreach name,PDK_ROOT FLOW_HOME PLATFORM_DIR TECH_LEF SC_LEF SLOW_LIB_FILES ADDITIONAL_LEFS ADDITIONAL_SLOW_LIBS DONT_USE_CELLS \
	  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_HALO HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN GRT_CONGESTION_ITERATIONS GRT_REPAIR \
	  GRT_SETUP_SLACK_MARGIN ROUTING_LAYER_ADJUSTMENT DROUTE_END_ITER FILL_CELLS CTS_CLUSTER_SIZE CTS_MAX_SKEW,echo "export $(name)='$($(name))';";)

# Checks of the final layout, each a step of CI and of make signoff
FINAL_NETLIST_FILE := $(RESULTS_DIR)/6_final.v
FINAL_SCAN_DIR := build/scan-sim/final
.PHONY: scan-flush-final reset-final grid-final grid-shift

scan-flush-final: $(FINAL_NETLIST_FILE)
	$(MAKE) scan-flush scan-flush-broken NETLIST=$(FINAL_NETLIST_FILE) SCAN_DIR=$(FINAL_SCAN_DIR)

reset-final: $(FINAL_NETLIST_FILE)
	$(MAKE) reset-netlist RESET_NETLIST=$(FINAL_NETLIST_FILE)

grid-final: $(FINAL_NETLIST_FILE)
	$(MAKE) grid-report POWER_NETLIST=$(FINAL_NETLIST_FILE) POWER_DEF=$(RESULTS_DIR)/6_final.def \
	  POWER_SPEF=$(RESULTS_DIR)/6_final.spef POWER_RUN=$(BUILD_DIR)/power/final

grid-shift: $(FINAL_NETLIST_FILE)
	$(MAKE) scan-activity NETLIST=$(FINAL_NETLIST_FILE) SCAN_DIR=$(FINAL_SCAN_DIR)
	$(MAKE) grid-report POWER_NETLIST=$(FINAL_NETLIST_FILE) POWER_DEF=$(RESULTS_DIR)/6_final.def \
	  POWER_SPEF=$(RESULTS_DIR)/6_final.spef POWER_RUN=$(BUILD_DIR)/power/shift \
	  POWER_ACTIVITY=$(FINAL_SCAN_DIR)/activity/shift.saif POWER_ACTIVITY_SCOPE=scan_flush_tb/dut/top \
	  POWER_MACRO_ACCESS=independent

# Sign-off from a clean checkout: the flow to GDS, the project's own checks of the final layout, then the whole
# sign-off command. CI runs all of these checks but the grid analysis.
.PHONY: signoff own-checks
own-checks: $(RESULTS_DIR)/6_final.gds
	$(MAKE) -j1 check-floorplan check-scan check-routed reset-rtl reset-broken scan-flush-final reset-final \
	  equivalence-final equivalence-broken gate-workload gate-workload-broken grid-final grid-shift grid-refusals \
	  hold-buffers channel-nets views check-views

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, --release applies the release bars.
# The sign-off command reads only the synthesized netlist, the final DEF and the GDS, which the own checks leave as they
# are, so the two run side by side once the GDS is there; the target fails if either fails.
SIGNOFF_FLAGS ?=
.PHONY: signoff-run
signoff: $(RESULTS_DIR)/6_final.gds
	$(MAKE) -j2 --no-print-directory own-checks signoff-run
signoff-run: $(RESULTS_DIR)/6_final.gds
	signoff run signoff/ifb.toml --out build/signoff $(SIGNOFF_FLAGS)
