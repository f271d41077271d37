# Testbench rules: Poppy for the project's own runs, Verilator as sign-off runs it

SIM_DIR := build/bench
SIM_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_SRAM_FILES := $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_RTL_FILES := $(sort $(wildcard rtl/*.sv))
SIM_TB_FILES := tb/ifb_tb_ref.sv tb/ifb_tb.sv
SIM_FILES = $(SIM_SRAM_FILES) sim/kit_cells.sv $(SIM_RTL_FILES) $(SIM_TB_FILES)
SIM_THREADS := 4

# runs as sign-off takes them, one plusargs entry each (commas stand for spaces)
SIM_RUNS := +test=workload +test=alloc +test=errors +test=regport +test=resets,+seed=1 +test=resets,+seed=2 \
  +test=markers +test=bist
SIM_PERIOD := +period_ns=8

POPPY_OPTIONS := --top ifb_tb --timescale 1ns/1ps -DFUNCTIONAL --threads 1 --build-threads $(SIM_THREADS)
VERILATOR_OPTIONS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD -DFUNCTIONAL \
  --timescale 1ns/1ps --top-module ifb_tb --threads 1 --build-jobs $(SIM_THREADS)

.PHONY: bench bench-verilator bench-lanes16

# run every entry with Poppy, which builds once into its cache
bench:
	@test -d "$(SIM_SRAM_DIR)" || { echo "missing SRAM models in $(SIM_SRAM_DIR)"; exit 1; }
	@mkdir -p $(SIM_DIR)/poppy
	poppy sim $(POPPY_OPTIONS) --lint-only $(SIM_FILES)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr ',' '_'); \
	  start=$$(date +%s.%N); \
	  poppy sim $(POPPY_OPTIONS) --cache $(SIM_DIR)/poppy/cache $(SIM_FILES) $$args $(SIM_PERIOD) \
	    > $(SIM_DIR)/poppy/$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/poppy/$$name.log | tail -1); \
	  [ -n "$$verdict" ] || verdict="BENCH FAIL (no verdict)"; \
	  grep -qE '^BENCH FAIL|ERROR|Assertion' $(SIM_DIR)/poppy/$$name.log && verdict="BENCH FAIL"; \
	  printf '%-28s %-10s %5.1f s\n' "$$args" "$$verdict" $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# the same runs from one Verilator binary
$(SIM_DIR)/verilator/Vifb_tb: $(SIM_FILES)
	@mkdir -p $(SIM_DIR)
	verilator $(VERILATOR_OPTIONS) -Mdir $(SIM_DIR)/verilator $(SIM_FILES) > $(SIM_DIR)/verilator.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/verilator.log; exit 1; }

bench-verilator: $(SIM_DIR)/verilator/Vifb_tb
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr ',' '_'); \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/verilator/Vifb_tb $$args $(SIM_PERIOD) > $(SIM_DIR)/verilator/$$name.log 2>&1; \
	  verdict=$$(grep -vE '^- ' $(SIM_DIR)/verilator/$$name.log | tail -1); \
	  grep -qE '^BENCH FAIL|^%Error|Assertion failed' $(SIM_DIR)/verilator/$$name.log && verdict="BENCH FAIL"; \
	  [ "$$verdict" = "BENCH PASS" ] || verdict="BENCH FAIL"; \
	  printf '%-28s %-10s %5.1f s\n' "$$args" "$$verdict" $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# workload on a copy of the RTL built for 16 lanes: throughput 55, latency 36 or less
bench-lanes16:
	@rm -rf $(SIM_DIR)/lanes16 && mkdir -p $(SIM_DIR)/lanes16/rtl
	cp $(SIM_RTL_FILES) $(SIM_DIR)/lanes16/rtl/
	sed -i 's/parameter int LANES = 32/parameter int LANES = 16/' $(SIM_DIR)/lanes16/rtl/ifb.sv
	@grep -q 'parameter int LANES = 16' $(SIM_DIR)/lanes16/rtl/ifb.sv || { echo "LANES default not found in rtl/ifb.sv"; exit 1; }
	poppy sim $(POPPY_OPTIONS) --cache $(SIM_DIR)/lanes16/cache $(SIM_SRAM_FILES) sim/kit_cells.sv \
	  $(SIM_DIR)/lanes16/rtl/*.sv $(SIM_TB_FILES) +test=workload $(SIM_PERIOD) \
	  > $(SIM_DIR)/lanes16/workload.log 2>&1 || true
	@grep '^FIGURE' $(SIM_DIR)/lanes16/workload.log || true
	@log=$(SIM_DIR)/lanes16/workload.log; \
	figure() { awk -v name=$$1 '$$1 == "FIGURE" && $$2 == name { print $$3 }' $$log; }; \
	lanes=$$(figure lanes); bunches=$$(figure train_bunches); interval=$$(figure bunch_interval_cycles); \
	latency=$$(figure latency_cycles); verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	if [ "$$lanes" = 16 ] && [ "$$bunches" = 512 ] && [ -n "$$interval" ] && [ "$$interval" -le 55 ] \
	  && [ -n "$$latency" ] && [ "$$latency" -le 36 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	  echo "lanes16: PASS (throughput $$interval cycles, latency $$latency cycles)"; \
	else \
	  echo "lanes16: FAIL (lanes $$lanes, bunches $$bunches, interval $$interval, latency $$latency, $$verdict)"; exit 1; \
	fi
