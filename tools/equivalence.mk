# Equivalence checks with eqcheck

EQ_DIR ?= $(BUILD_DIR)/eqcheck
EQ_STAGES ?= $(RESULTS_DIR)/1_synth_stages
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 1800

# The scan rules give NETLIST another default, so take it only from the command line or environment
FINAL_NETLIST := $(if $(filter command% environment%,$(origin NETLIST)),$(NETLIST),$(RESULTS_DIR)/6_final.v)

# Every clock of the block, and scan held off
EQ_CLOCKS := clk cfg_clk test_clk
EQ_CONSTANTS := scan_en=0
EQ_SCAN_PORTS := scan_out

# A nand that becomes a nor, which each proof must find: the one on the register port's request level, whose change shows
# at the ports within a few cycles of a request (found in 4.5 min against the synthesized netlist, 33 s against the final
# one). The first nand of the netlist served until a synthesis put it in the bunch pairing logic, where the search ended
# without an answer after 21 minutes (exit 2), which the check rightly counts as not found.
EQ_BROKEN_GATE := sg13g2_nand2_1=sg13g2_nor2_1@u_cfg.request_level

export EQ_CLOCKS EQ_CONSTANTS EQ_SCAN_PORTS EQ_THREADS EQ_BUDGET_S
EQ_RUN := tools/eqcheck/run.sh --stages $(EQ_STAGES)

.PHONY: equivalence-synth equivalence-final equivalence-broken

equivalence-synth: $(RESULTS_DIR)/1_synth.v
	$(EQ_RUN) --work $(EQ_DIR)/synth --netlist $(RESULTS_DIR)/1_synth.v

# Prove the layout's netlist through the synthesized one
equivalence-final:
	$(EQ_RUN) --work $(EQ_DIR)/final --netlist $(FINAL_NETLIST) --via $(RESULTS_DIR)/1_synth.v

equivalence-broken: $(RESULTS_DIR)/1_synth.v
	$(EQ_RUN) --work $(EQ_DIR)/broken_synth --netlist $(RESULTS_DIR)/1_synth.v \
	  --swap-cell $(EQ_BROKEN_GATE) --expect-difference
	$(EQ_RUN) --work $(EQ_DIR)/broken_final --netlist $(FINAL_NETLIST) --via $(RESULTS_DIR)/1_synth.v \
	  --swap-cell $(EQ_BROKEN_GATE) --expect-difference
