# Rules that run the tools: gatesyn for synthesis, laypnr for floorplan, placement, clock tree and global routing,
# openroad for pictures

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
PICTURE_TOOL := openroad
LAYOUT_SETTINGS := tools/laypnr_settings.tcl

FORCE:
.PHONY: FORCE

$(REPORTS_DIR) $(LOG_DIR) $(STAMP_DIR):
	mkdir -p $@

# Stamps follow the content of each stage's inputs and settings
$(STAMP_DIR)/synth.hash: FORCE | $(STAMP_DIR)
	@python3 scripts/content_stamp.py $@ --value "$(LANES) $(SYNTH_EFFORT) $(DONT_USE_CELLS)" \
	  tools/synth.tcl $(RTL_FILES) $(SDC_FILE) $(SDC_SOURCES) $(SLOW_LIB_FILES) $(ADDITIONAL_SLOW_LIBS) \
	  $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

$(STAMP_DIR)/floorplan.hash: $(RESULTS_DIR)/1_synth.v FORCE | $(STAMP_DIR)
	@python3 scripts/content_stamp.py $@ \
	  --value "$(DIE_AREA) $(CORE_AREA) $(PLACE_SITE) $(MACRO_HALO) $(NORTH_CHANNEL) $(SOUTH_CHANNEL) $(EAST_INSET) $(BLOCK_C2_POCKET) $(C2_BACK_TO_BACK) $(ISLAND_EAST) $(IO_PLACER_H) $(IO_PLACER_V)" \
	  $(RESULTS_DIR)/1_synth.v $(RESULTS_DIR)/1_synth.sdc $(SDC_SOURCES) \
	  $(FLOW_DIR)/common.tcl $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pins.csv $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/pdn.tcl \
  $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)

$(STAMP_DIR)/place.hash: $(RESULTS_DIR)/2_floorplan.odb FORCE | $(STAMP_DIR)
	@python3 scripts/content_stamp.py $@ \
	  --value "$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(GPL_ROUTABILITY_DRIVEN) $(PLACE_ROUTING_RESERVES) $(PLACE_LAYER_ADJUSTMENTS) $(GPL_SEED) $(GPL_RC_METRIC) $(GPL_INFLATION) $(ROUTING_LAYER_ADJUSTMENT) $(ROUTING_LAYER_ADJUSTMENTS) $(DONT_USE_CELLS)" \
	  $(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/1_synth.sdc $(SDC_SOURCES) \
	  $(FLOW_DIR)/common.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/place_anchors.tcl $(FLOW_DIR)/regions.tcl $(FLOW_DIR)/floorplan_regions.tcl \
  $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)

$(STAMP_DIR)/scan.hash: $(RESULTS_DIR)/3_place.odb FORCE | $(STAMP_DIR)
	@python3 scripts/content_stamp.py $@ --value "$(DONT_USE_CELLS)" \
	  $(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/1_synth.sdc $(SDC_SOURCES) \
	  $(FLOW_DIR)/common.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/scan_common.tcl \
	  $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)

$(STAMP_DIR)/cts.hash: $(RESULTS_DIR)/3_scan.odb FORCE | $(STAMP_DIR)
	@python3 scripts/content_stamp.py $@ \
	  --value "$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CTS_CLUSTER_SIZE) $(CTS_MAX_SKEW) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(DONT_USE_CELLS) $(HOLD_CELLS)" \
	  $(RESULTS_DIR)/3_scan.odb $(RESULTS_DIR)/3_scan_chains.txt $(RESULTS_DIR)/1_synth.sdc $(SDC_SOURCES) \
	  $(FLOW_DIR)/common.tcl $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/cts_sram_clock.tcl $(FLOW_DIR)/scan_reorder.tcl $(FLOW_DIR)/cts_port_clock.tcl $(FLOW_DIR)/cts_gate_balance.tcl \
	  $(FLOW_DIR)/scan_common.tcl $(LAYOUT_SETTINGS) \
	  $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)

$(STAMP_DIR)/groute.hash: $(RESULTS_DIR)/4_cts.odb FORCE | $(STAMP_DIR)
	@python3 scripts/content_stamp.py $@ \
	  --value "$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTING_LAYER_ADJUSTMENTS) $(GRT_CONGESTION_ITERATIONS) $(GRT_EARLY_END) $(GRT_REPAIR) $(GRT_SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(DONT_USE_CELLS) $(HOLD_CELLS)" \
	  $(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/1_synth.sdc $(SDC_SOURCES) \
	  $(FLOW_DIR)/common.tcl $(FLOW_DIR)/groute.tcl $(FLOW_DIR)/groute_final.tcl $(FLOW_DIR)/floorplan_regions.tcl $(LAYOUT_SETTINGS) \
	  $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)

# Synthesis
$(RESULTS_DIR)/1_synth.v: $(STAMP_DIR)/synth.hash | $(REPORTS_DIR) $(LOG_DIR)
	@echo "synth: $(SYNTH_TOOL), $(NUM_THREADS) threads, LANES=$(LANES)"
	/usr/bin/time -f "synth wall %e s, peak %M KB" -o $(LOG_DIR)/1_synth.time \
	  $(SYNTH_TOOL) tools/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/1_synth.log; exit 1)
	@cat $(LOG_DIR)/1_synth.time
$(RESULTS_DIR)/1_synth.sdc: $(RESULTS_DIR)/1_synth.v ;

# Floorplan, scan flops and power grid
$(RESULTS_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.hash | $(REPORTS_DIR) $(LOG_DIR)
	@echo "floorplan: $(LAYOUT_TOOL), $(NUM_THREADS) threads"
	/usr/bin/time -f "floorplan wall %e s, peak %M KB" -o $(LOG_DIR)/2_floorplan.time \
	  $(LAYOUT_TOOL) -exit $(FLOW_DIR)/floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/2_floorplan.log; exit 1)
	@cat $(LOG_DIR)/2_floorplan.time

# Placement
$(RESULTS_DIR)/3_place.odb: $(STAMP_DIR)/place.hash | $(REPORTS_DIR) $(LOG_DIR)
	@echo "place: $(LAYOUT_TOOL), $(NUM_THREADS) threads"
	/usr/bin/time -f "place wall %e s, peak %M KB" -o $(LOG_DIR)/3_place.time \
	  $(LAYOUT_TOOL) -exit $(FLOW_DIR)/place.tcl > $(LOG_DIR)/3_place.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/3_place.log; exit 1)
	@cat $(LOG_DIR)/3_place.time
$(RESULTS_DIR)/3_place.def: $(RESULTS_DIR)/3_place.odb ;

# Scan chains by placement
$(RESULTS_DIR)/3_scan.odb: $(STAMP_DIR)/scan.hash | $(REPORTS_DIR) $(LOG_DIR)
	@echo "scan: $(LAYOUT_TOOL), $(NUM_THREADS) threads"
	/usr/bin/time -f "scan wall %e s, peak %M KB" -o $(LOG_DIR)/3_scan.time \
	  $(LAYOUT_TOOL) -exit $(FLOW_DIR)/scan.tcl > $(LOG_DIR)/3_scan.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/3_scan.log; exit 1)
	@cat $(LOG_DIR)/3_scan.time
	@grep '^SCAN: chain' $(LOG_DIR)/3_scan.log
$(RESULTS_DIR)/3_scan.def $(RESULTS_DIR)/3_scan.v $(RESULTS_DIR)/3_scan_chains.txt: $(RESULTS_DIR)/3_scan.odb ;

# Clock tree, timing repair and legalization
$(RESULTS_DIR)/4_cts.odb: $(STAMP_DIR)/cts.hash | $(REPORTS_DIR) $(LOG_DIR)
	@echo "cts: $(LAYOUT_TOOL), $(NUM_THREADS) threads"
	LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) /usr/bin/time -f "cts wall %e s, peak %M KB" -o $(LOG_DIR)/4_cts.time \
	  $(LAYOUT_TOOL) -exit $(FLOW_DIR)/cts.tcl > $(LOG_DIR)/4_cts.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/4_cts.log; exit 1)
	@cat $(LOG_DIR)/4_cts.time
	@cat $(REPORTS_DIR)/cts_summary.txt
$(RESULTS_DIR)/4_cts.def $(RESULTS_DIR)/scan_chains.txt: $(RESULTS_DIR)/4_cts.odb ;

# Global routing
$(RESULTS_DIR)/5_groute.odb: $(STAMP_DIR)/groute.hash | $(REPORTS_DIR) $(LOG_DIR)
	@echo "groute: $(LAYOUT_TOOL), $(NUM_THREADS) threads"
	LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) /usr/bin/time -f "groute wall %e s, peak %M KB" -o $(LOG_DIR)/5_groute.time \
	  $(LAYOUT_TOOL) -exit $(FLOW_DIR)/groute.tcl > $(LOG_DIR)/5_groute.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/5_groute.log; exit 1)
	@cat $(LOG_DIR)/5_groute.time
	LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) /usr/bin/time -f "groute final wall %e s, peak %M KB" -o $(LOG_DIR)/5_groute_final.time \
	  $(LAYOUT_TOOL) -exit $(FLOW_DIR)/groute_final.tcl > $(LOG_DIR)/5_groute_final.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/5_groute_final.log; exit 1)
	@cat $(LOG_DIR)/5_groute_final.time
	@cat $(REPORTS_DIR)/groute_summary.txt

# Picture of the placement, from the DEF since openroad cannot read the layout tool's database
$(REPORTS_DIR)/3_place.png: $(RESULTS_DIR)/3_place.def
	PICTURE_DEF=$(RESULTS_DIR)/3_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_init -exit -threads $(NUM_THREADS) $(FLOW_DIR)/picture.tcl > $(LOG_DIR)/3_picture.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/3_picture.log; exit 1)

$(STAMP_DIR)/route.hash: $(RESULTS_DIR)/5_groute.odb FORCE | $(STAMP_DIR)
	@python3 scripts/content_stamp.py $@ \
	  --value "$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DROUTE_END_ITER) $(DONT_USE_CELLS)" \
	  $(RESULTS_DIR)/5_groute.odb $(RESULTS_DIR)/1_synth.sdc $(SDC_SOURCES) \
	  $(FLOW_DIR)/common.tcl $(FLOW_DIR)/route.tcl $(LAYOUT_SETTINGS) \
	  $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)

$(STAMP_DIR)/eco.hash: $(RESULTS_DIR)/6_route.odb $(RESULTS_DIR)/6_route_slow.spef $(RESULTS_DIR)/6_route_fast.spef FORCE | $(STAMP_DIR)
	@python3 scripts/content_stamp.py $@ \
	  --value "$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DROUTE_END_ITER) $(ECO_HOLD_SLACK_MARGIN) $(ECO_SETUP_SLACK_MARGIN) $(ECO_SPLIT) $(DONT_USE_CELLS) $(HOLD_CELLS)" \
	  $(RESULTS_DIR)/6_route.odb $(RESULTS_DIR)/6_route_slow.spef $(RESULTS_DIR)/6_route_fast.spef $(RESULTS_DIR)/1_synth.sdc $(SDC_SOURCES) \
	  $(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco.tcl $(LAYOUT_SETTINGS) \
	  $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(ADDITIONAL_SLOW_LIBS) $(FAST_LIB_FILES) $(ADDITIONAL_FAST_LIBS)

$(STAMP_DIR)/final.hash: $(RESULTS_DIR)/$(FINAL_SOURCE).odb FORCE | $(STAMP_DIR)
	@python3 scripts/content_stamp.py $@ --value "$(FINAL_SOURCE) $(FILL_CELLS)" \
	  $(RESULTS_DIR)/$(FINAL_SOURCE).odb $(RESULTS_DIR)/1_synth.sdc $(SDC_SOURCES) \
	  $(FLOW_DIR)/common.tcl $(FLOW_DIR)/final.tcl \
	  $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)

# Detailed routing
$(RESULTS_DIR)/6_route.odb: $(STAMP_DIR)/route.hash | $(REPORTS_DIR) $(LOG_DIR)
	@echo "route: $(LAYOUT_TOOL), $(NUM_THREADS) threads"
	LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) /usr/bin/time -f "route wall %e s, peak %M KB" -o $(LOG_DIR)/6_route.time \
	  $(LAYOUT_TOOL) -exit $(FLOW_DIR)/route.tcl > $(LOG_DIR)/6_route.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/6_route.log; exit 1)
	@cat $(LOG_DIR)/6_route.time
	@cat $(REPORTS_DIR)/route_summary.txt

# Timing ECO on the extracted routes
$(RESULTS_DIR)/6_eco.odb: $(STAMP_DIR)/eco.hash | $(REPORTS_DIR) $(LOG_DIR)
	@echo "eco: $(LAYOUT_TOOL), $(NUM_THREADS) threads"
ifeq ($(ECO_SPLIT),1)
	ECO_PHASE=hold ECO_CORNERS=fast ECO_INPUT=$(RESULTS_DIR)/6_route.odb LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
	  /usr/bin/time -f "eco hold wall %e s, peak %M KB" -o $(LOG_DIR)/6_eco_hold.time \
	  $(LAYOUT_TOOL) -exit $(FLOW_DIR)/eco.tcl > $(LOG_DIR)/6_eco_hold.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/6_eco_hold.log; exit 1)
	@cat $(LOG_DIR)/6_eco_hold.time
	@cat $(REPORTS_DIR)/eco_summary_hold.txt
	ECO_PHASE=full ECO_CORNERS=slow ECO_INPUT=$(RESULTS_DIR)/6_eco_hold.odb LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
	  /usr/bin/time -f "eco wall %e s, peak %M KB" -o $(LOG_DIR)/6_eco.time \
	  $(LAYOUT_TOOL) -exit $(FLOW_DIR)/eco.tcl > $(LOG_DIR)/6_eco.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/6_eco.log; exit 1)
else
	ECO_PHASE=full ECO_CORNERS="slow fast" ECO_INPUT=$(RESULTS_DIR)/6_route.odb LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
	  /usr/bin/time -f "eco wall %e s, peak %M KB" -o $(LOG_DIR)/6_eco.time \
	  $(LAYOUT_TOOL) -exit $(FLOW_DIR)/eco.tcl > $(LOG_DIR)/6_eco.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/6_eco.log; exit 1)
endif
	@cat $(LOG_DIR)/6_eco.time
	@cat $(REPORTS_DIR)/eco_summary.txt

# Fill and final views
$(RESULTS_DIR)/6_final.odb: $(STAMP_DIR)/final.hash | $(REPORTS_DIR) $(LOG_DIR)
	@echo "final: $(LAYOUT_TOOL), $(NUM_THREADS) threads, from $(FINAL_SOURCE)"
	/usr/bin/time -f "final wall %e s, peak %M KB" -o $(LOG_DIR)/6_final.time \
	  $(LAYOUT_TOOL) -exit $(FLOW_DIR)/final.tcl > $(LOG_DIR)/6_final.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/6_final.log; exit 1)
	@cat $(LOG_DIR)/6_final.time
$(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v: $(RESULTS_DIR)/6_final.odb ;
$(RESULTS_DIR)/6_route.def: $(RESULTS_DIR)/6_route.odb ;

# Global routing probe on the rail stacks: PROBE_STACKS = keep, half or none, on the global routes of RESULTS_DIR
PROBE_STACKS ?= keep
.PHONY: groute-probe
groute-probe: | $(REPORTS_DIR) $(LOG_DIR)
	@test -f $(RESULTS_DIR)/5_groute.odb || { echo "groute-probe: no $(RESULTS_DIR)/5_groute.odb"; exit 1; }
	PROBE_STACKS=$(PROBE_STACKS) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) $(LAYOUT_TOOL) -exit $(FLOW_DIR)/groute_probe.tcl \
	  > $(LOG_DIR)/groute_probe_$(PROBE_STACKS).log 2>&1 || (tail -20 $(LOG_DIR)/groute_probe_$(PROBE_STACKS).log; exit 1)
	@tail -3 $(REPORTS_DIR)/groute_probe_$(PROBE_STACKS).txt
