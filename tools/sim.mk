# Testbench rules: Poppy for the project's own runs, Verilator as sign-off runs it

SIM_DIR := build/bench
SIM_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_SRAM_FILES := $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_RTL_FILES := $(sort $(wildcard rtl/*.sv))
SIM_TB_FILES := tb/ifb_tb_ref.sv tb/ifb_tb_fault.sv tb/ifb_tb.sv
SIM_FILES = $(SIM_SRAM_FILES) sim/kit_cells.sv $(SIM_RTL_FILES) $(SIM_TB_FILES)
# the corner-case bench, which the fault plants (bound to ifb_tb) would not build with
CASES_FILES = $(SIM_SRAM_FILES) sim/kit_cells.sv $(SIM_RTL_FILES) tb/ifb_tb_ref.sv tb/ifb_tb_cases.sv
bench_files = $(if $(filter ifb_tb_cases,$(1)),$(CASES_FILES),$(SIM_FILES))
SIM_THREADS := 4

# one entry a run, TOP/PLUSARGS (commas stand for spaces): sign-off's runs, its extra bench bist_fault and the extra bench
# ifb_tb_cases
SIM_RUNS := ifb_tb/+test=workload ifb_tb/+test=alloc ifb_tb/+test=errors ifb_tb/+test=regport ifb_tb/+test=resets,+seed=1 \
  ifb_tb/+test=resets,+seed=2 ifb_tb/+test=markers ifb_tb/+test=bist ifb_tb/+test=bist_held ifb_tb/+test=bist_early \
  ifb_tb/+test=bist_fault ifb_tb_cases/+test=regport_turnaround ifb_tb_cases/+test=regport_reraise \
  ifb_tb_cases/+test=bist_abort ifb_tb_cases/+test=end_delayed_start
SIM_TOPS := ifb_tb ifb_tb_cases
SIM_PERIOD := +period_ns=8

POPPY_BENCH_OPTIONS := --timescale 1ns/1ps -DFUNCTIONAL --threads 1 --build-threads $(SIM_THREADS)
POPPY_OPTIONS := --top ifb_tb $(POPPY_BENCH_OPTIONS)
VERILATOR_OPTIONS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD -DFUNCTIONAL \
  --timescale 1ns/1ps --threads 1 --build-jobs $(SIM_THREADS)

.PHONY: bench bench-verilator bench-lanes16

# run every entry with Poppy, which builds once into its cache
bench:
	@test -d "$(SIM_SRAM_DIR)" || { echo "missing SRAM models in $(SIM_SRAM_DIR)"; exit 1; }
	@mkdir -p $(SIM_DIR)/poppy
	poppy sim $(POPPY_OPTIONS) --lint-only $(SIM_FILES)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  top=$${run%%/*}; \
	  files="$(SIM_FILES)"; [ $$top = ifb_tb_cases ] && files="$(CASES_FILES)"; \
	  args=$$(echo $${run#*/} | tr ',' ' '); \
	  name=$$(echo $${run#*/} | tr -d '+' | tr ',' '_'); \
	  start=$$(date +%s.%N); \
	  poppy sim --top $$top $(POPPY_BENCH_OPTIONS) --cache $(SIM_DIR)/poppy/cache-$$top $$files $$args $(SIM_PERIOD) \
	    > $(SIM_DIR)/poppy/$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/poppy/$$name.log | tail -1); \
	  [ -n "$$verdict" ] || verdict="BENCH FAIL (no verdict)"; \
	  grep -qE '^BENCH FAIL|ERROR|Assertion' $(SIM_DIR)/poppy/$$name.log && verdict="BENCH FAIL"; \
	  printf '%-28s %-10s %5.1f s\n' "$$args" "$$verdict" $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# the same runs from one Verilator binary a bench
define verilator_bench
$(SIM_DIR)/verilator/$(1)/V$(1): $(call bench_files,$(1))
	@mkdir -p $(SIM_DIR)/verilator
	verilator $(VERILATOR_OPTIONS) --top-module $(1) -Mdir $(SIM_DIR)/verilator/$(1) $(call bench_files,$(1)) \
	  > $(SIM_DIR)/verilator/$(1).log 2>&1 || { tail -20 $(SIM_DIR)/verilator/$(1).log; exit 1; }
endef
$(foreach top,$(SIM_TOPS),$(eval $(call verilator_bench,$(top))))

bench-verilator: $(foreach top,$(SIM_TOPS),$(SIM_DIR)/verilator/$(top)/V$(top))
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  top=$${run%%/*}; \
	  args=$$(echo $${run#*/} | tr ',' ' '); \
	  name=$$(echo $${run#*/} | tr -d '+' | tr ',' '_'); \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/verilator/$$top/V$$top $$args $(SIM_PERIOD) > $(SIM_DIR)/verilator/$$name.log 2>&1; \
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

# Scan flush and shift activity on a stitched netlist, four-state reset runs

KIT_VERILOG_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_CELL_FILES := $(KIT_VERILOG_DIR)/sg13g2_stdcell.v $(KIT_VERILOG_DIR)/sg13g2_udp.v
GATE_OPTIONS := --timescale 1ns/1ps -DFUNCTIONAL -nospecify --threads 1 --build-threads $(SIM_THREADS)

NETLIST ?= build/ifb/3_scan.v
# the scan stage's netlist has the chains as stitched, the later ones as ordered again after the clock tree
CHAINS ?= $(dir $(NETLIST))$(if $(findstring 3_scan,$(notdir $(NETLIST))),3_scan_chains.txt,scan_chains.txt)
TOP ?= ifb
SCAN_DIR := build/scan-sim
SCAN_SEED ?= 1
SCAN_BROKEN_CHAIN ?= 0
SCAN_WINDOW_CYCLES ?= 1000
SCAN_SIM = poppy sim --top scan_flush_tb $(GATE_OPTIONS) --cache $(SCAN_DIR)/cache $(KIT_CELL_FILES) $(SIM_SRAM_FILES)
SCAN_PROGRESS := grep --line-buffered -E '^(scan flush|chain|SCAN|ERROR)'

RESET_DIR := build/reset-sim
RESET_NETLIST ?= build/ifb/1_synth.v
RESET_RTL_FILES = $(SIM_SRAM_FILES) sim/kit_cells.sv $(SIM_RTL_FILES)
RESET_RTL_OPTIONS := --timescale 1ns/1ps -DFUNCTIONAL --threads 1 --build-threads $(SIM_THREADS)
RESET_PROGRESS := grep --line-buffered -E '^(reset|RESET|ERROR)'

.PHONY: scan-flush scan-flush-broken scan-activity scan-flush-small scan-protocol-broken reset-rtl reset-netlist reset-broken

# shift a random pattern through every chain and compare each bit F cycles later
scan-flush:
	@test -d "$(SIM_SRAM_DIR)" -a -f "$(KIT_VERILOG_DIR)/sg13g2_stdcell.v" || { echo "scan-flush: missing kit models"; exit 1; }
	@mkdir -p $(SCAN_DIR)/flush
	python3 scripts/scan_flush_gen.py --netlist $(NETLIST) --chains $(CHAINS) --top $(TOP) --out $(SCAN_DIR)/flush
	@start=$$(date +%s); \
	{ $(SCAN_SIM) $(NETLIST) $(SCAN_DIR)/flush/scan_flush_dut.sv sim/scan/scan_flush_tb.sv +seed=$(SCAN_SEED) +capture=1; \
	  echo $$? > $(SCAN_DIR)/flush/exit_code; } 2>&1 | tee $(SCAN_DIR)/flush/sim.log | $(SCAN_PROGRESS); \
	verdict=$$(grep -E '^SCAN FLUSH (PASS|FAIL)' $(SCAN_DIR)/flush/sim.log | tail -1); \
	echo "scan-flush: $(NETLIST), $$(( $$(date +%s) - start )) s, log $(SCAN_DIR)/flush/sim.log"; \
	case "$$verdict" in "SCAN FLUSH PASS"*) ;; *) echo "scan-flush: FAIL"; exit 1;; esac; \
	[ "$$(cat $(SCAN_DIR)/flush/exit_code)" = 0 ] || { echo "scan-flush: FAIL (simulator exit code)"; exit 1; }; \
	echo "scan-flush: PASS"

# the same run on a copy with one scan data pin tied low, which must fail on that chain alone
scan-flush-broken:
	@mkdir -p $(SCAN_DIR)/broken
	python3 scripts/scan_flush_gen.py --netlist $(NETLIST) --chains $(CHAINS) --top $(TOP) --out $(SCAN_DIR)/broken \
	  --break-chain $(SCAN_BROKEN_CHAIN)
	@start=$$(date +%s); \
	{ $(SCAN_SIM) $(SCAN_DIR)/broken/netlist_broken.v $(SCAN_DIR)/broken/scan_flush_dut.sv sim/scan/scan_flush_tb.sv \
	    +seed=$(SCAN_SEED); echo $$? > $(SCAN_DIR)/broken/exit_code; } 2>&1 \
	  | tee $(SCAN_DIR)/broken/sim.log | $(SCAN_PROGRESS); \
	log=$(SCAN_DIR)/broken/sim.log; \
	verdict=$$(grep -E '^SCAN FLUSH (PASS|FAIL)' $$log | tail -1); \
	failing=$$(grep -E '^chain [0-9]+: .* FAIL$$' $$log | cut -d: -f1 | sed 's/^chain //' | paste -sd ' '); \
	echo "scan-flush-broken: $$(( $$(date +%s) - start )) s, failing chains: $${failing:-none}, log $$log"; \
	case "$$verdict" in "SCAN FLUSH FAIL"*) ;; *) echo "scan-flush-broken: FAIL (the cut chain was not found)"; exit 1;; esac; \
	[ "$$(cat $(SCAN_DIR)/broken/exit_code)" != 0 ] || { echo "scan-flush-broken: FAIL (simulator exit code 0)"; exit 1; }; \
	[ "$$failing" = "$(SCAN_BROKEN_CHAIN)" ] || { echo "scan-flush-broken: FAIL (expected chain $(SCAN_BROKEN_CHAIN) alone)"; exit 1; }; \
	echo "scan-flush-broken: PASS (chain $(SCAN_BROKEN_CHAIN) fails as expected)"

# switching activity of the whole netlist over a window of shifting after the chains are full
scan-activity:
	@mkdir -p $(SCAN_DIR)/activity
	python3 scripts/scan_flush_gen.py --netlist $(NETLIST) --chains $(CHAINS) --top $(TOP) --out $(SCAN_DIR)/activity
	@start=$$(date +%s); dir=$(SCAN_DIR)/activity; \
	from=$$(sed -n 's/^SCAN_WINDOW_FROM_PS := //p' $$dir/window.mk); \
	period=$$(sed -n 's/^SCAN_PERIOD_PS := //p' $$dir/window.mk); \
	[ -n "$$from" ] && [ -n "$$period" ] || { echo "scan-activity: no window in $$dir/window.mk"; exit 1; }; \
	rm -f $$dir/shift.saif; \
	{ $(SCAN_SIM) $(NETLIST) $$dir/scan_flush_dut.sv sim/scan/scan_flush_tb.sv +seed=$(SCAN_SEED) \
	    +window_cycles=$(SCAN_WINDOW_CYCLES) --activity $$dir/shift.saif --activity-from $$from \
	    --activity-scope scan_flush_tb.dut.top; echo $$? > $$dir/exit_code; } 2>&1 | tee $$dir/sim.log | $(SCAN_PROGRESS); \
	verdict=$$(grep -E '^SCAN FLUSH (PASS|FAIL)' $$dir/sim.log | tail -1); \
	duration=$$(sed -n 's/^(DURATION \([0-9]*\))/\1/p' $$dir/shift.saif 2>/dev/null); \
	timescale=$$(sed -n 's/^(TIMESCALE \(.*\))/\1/p' $$dir/shift.saif 2>/dev/null); \
	echo "scan-activity: $$(( $$(date +%s) - start )) s, window $$(( from / 1000 )) ns to" \
	  "$$(( (from + $(SCAN_WINDOW_CYCLES) * period) / 1000 )) ns ($(SCAN_WINDOW_CYCLES) cycles)"; \
	case "$$verdict" in "SCAN FLUSH PASS"*) ;; *) echo "scan-activity: FAIL (flush)"; exit 1;; esac; \
	[ "$$(cat $$dir/exit_code)" = 0 ] || { echo "scan-activity: FAIL (simulator exit code)"; exit 1; }; \
	[ "$$timescale" = "1 ps" ] && [ "$$duration" = "$$(( $(SCAN_WINDOW_CYCLES) * period ))" ] \
	  || { echo "scan-activity: FAIL (activity file has duration '$$duration' in '$$timescale')"; exit 1; }
	python3 scripts/saif_pins.py --saif $(SCAN_DIR)/activity/shift.saif --scope scan_flush_tb/dut/top \
	  --netlist $(NETLIST) --top $(TOP) --out $(SCAN_DIR)/activity/shift_pins.saif
	@echo "scan-activity: PASS, $(SCAN_DIR)/activity/shift_pins.saif (cell pins), scope scan_flush_tb/dut/top"

# the flush on the small stitched netlist kept with the testbench
scan-flush-small:
	$(MAKE) -f tools/sim.mk scan-flush NETLIST=sim/scan/scan_small.v CHAINS=sim/scan/scan_small_chains.txt TOP=scan_small \
	  SCAN_DIR=$(SCAN_DIR)/small
	$(MAKE) -f tools/sim.mk scan-flush-broken NETLIST=sim/scan/scan_small.v CHAINS=sim/scan/scan_small_chains.txt \
	  TOP=scan_small SCAN_DIR=$(SCAN_DIR)/small

# a capture whose scan_en change comes less than a period before test_clk falls, which the bench must refuse
scan-protocol-broken:
	@mkdir -p $(SCAN_DIR)/protocol
	python3 scripts/scan_flush_gen.py --netlist sim/scan/scan_small.v --chains sim/scan/scan_small_chains.txt --top scan_small \
	  --out $(SCAN_DIR)/protocol
	@log=$(SCAN_DIR)/protocol/sim.log; \
	{ $(SCAN_SIM) sim/scan/scan_small.v $(SCAN_DIR)/protocol/scan_flush_dut.sv sim/scan/scan_flush_tb.sv +seed=$(SCAN_SEED) \
	    +capture=1 +protocol_violation=1; echo $$? > $(SCAN_DIR)/protocol/exit_code; } > $$log 2>&1; \
	grep -E '^(SCAN|ERROR|.*scan protocol)' $$log | head -5; \
	grep -q '^SCAN FLUSH FAIL scan protocol' $$log || { echo "scan-protocol-broken: FAIL (the early change was not found)"; exit 1; }; \
	[ "$$(cat $(SCAN_DIR)/protocol/exit_code)" != 0 ] || { echo "scan-protocol-broken: FAIL (simulator exit code 0)"; exit 1; }; \
	echo "scan-protocol-broken: PASS (the early scan_en change is refused)"

# reset from an unknown state: RTL, synthesized netlist, and a run without reset that must fail
reset-rtl:
	@$(call reset_run,rtl,$(RESET_RTL_FILES),$(RESET_RTL_OPTIONS),,PASS)

reset-netlist:
	@test -f $(RESET_NETLIST) || { echo "reset-netlist: missing $(RESET_NETLIST)"; exit 1; }
	@$(call reset_run,netlist,$(KIT_CELL_FILES) $(SIM_SRAM_FILES) $(RESET_NETLIST),$(GATE_OPTIONS),,PASS)

reset-broken:
	@$(call reset_run,broken,$(RESET_RTL_FILES),$(RESET_RTL_OPTIONS),+skip_reset,FAIL)

# $(1) run name, $(2) design files, $(3) options, $(4) plusargs, $(5) verdict that the target needs
define reset_run
mkdir -p $(RESET_DIR); start=$$(date +%s); log=$(RESET_DIR)/$(1).log; \
{ poppy sim --top ifb_reset_tb $(3) --cache $(RESET_DIR)/cache-$(1) $(2) tb/ifb_reset_tb.sv $(4); \
  echo $$? > $$log.exit; } 2>&1 | tee $$log | $(RESET_PROGRESS); \
verdict=$$(grep -E '^RESET (PASS|FAIL)' $$log | tail -1); code=$$(cat $$log.exit); \
echo "reset-$(1): $$(( $$(date +%s) - start )) s, log $$log"; \
case "$(5):$$verdict:$$code" in \
  PASS:"RESET PASS"*:0 | FAIL:"RESET FAIL"*:[1-9]*) echo "reset-$(1): PASS ($$verdict, as expected)";; \
  *) echo "reset-$(1): FAIL ($$verdict, exit code $$code, expected RESET $(5))"; exit 1;; \
esac
endef

# Workload on a routed netlist

GATE_WORKLOAD_DIR := build/gate-workload
GATE_WORKLOAD_OPTIONS := --top ifb_tb --timescale 1ns/1ps -DFUNCTIONAL -nospecify --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS)

.PHONY: gate-workload gate-workload-broken

# the bench's workload run on the netlist, with its figures, verdict and run time
gate-workload: NETLIST = build/ifb/6_final.v
gate-workload:
	@test -f $(NETLIST) || { echo "gate-workload: missing $(NETLIST)"; exit 1; }
	@test -d "$(SIM_SRAM_DIR)" -a -f "$(KIT_VERILOG_DIR)/sg13g2_stdcell.v" || { echo "gate-workload: missing kit models"; exit 1; }
	@mkdir -p $(GATE_WORKLOAD_DIR)
	@echo "gate-workload: $(NETLIST), $(SIM_THREADS) threads, log $(GATE_WORKLOAD_DIR)/workload.log"
	@start=$$(date +%s); log=$(GATE_WORKLOAD_DIR)/workload.log; \
	{ poppy sim $(GATE_WORKLOAD_OPTIONS) --cache $(GATE_WORKLOAD_DIR)/cache $(KIT_CELL_FILES) $(SIM_SRAM_FILES) \
	    $(NETLIST) $(SIM_TB_FILES) +test=workload $(SIM_PERIOD); echo $$? > $$log.exit; } 2>&1 \
	  | tee $$log | grep --line-buffered -E '^(\[|FIGURE|BENCH|ERROR)'; \
	echo "gate-workload: $$(( $$(date +%s) - start )) s"; \
	figure() { awk -v name=$$1 '$$1 == "FIGURE" && $$2 == name { print $$3 }' $$log; }; \
	lanes=$$(figure lanes); bunches=$$(figure train_bunches); interval=$$(figure bunch_interval_cycles); \
	latency=$$(figure latency_cycles); verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	grep -qE '^ERROR|Assertion' $$log && verdict="BENCH FAIL"; \
	echo "gate-workload: lanes $$lanes, bunches with correct kicks $$bunches, interval $$interval cycles," \
	  "latency $$latency cycles"; \
	if [ "$$verdict" = "BENCH PASS" ] && [ "$$(cat $$log.exit)" = 0 ] && [ "$$bunches" = 512 ]; then \
	  echo "gate-workload: PASS"; \
	else \
	  echo "gate-workload: FAIL ($${verdict:-no verdict}, exit code $$(cat $$log.exit))"; exit 1; \
	fi

# the same run with the driver of kick_data[0] cut from a copy of the netlist, which must fail
gate-workload-broken: NETLIST = build/ifb/6_final.v
gate-workload-broken:
	@mkdir -p $(GATE_WORKLOAD_DIR)/broken
	@[ "$$(grep -cE '\.(X|Q)\(kick_data\[0\]\)' $(NETLIST))" = 1 ] \
	  || { echo "gate-workload-broken: no single driver of kick_data[0] in $(NETLIST)"; exit 1; }
	sed -E 's/\.(X|Q)\(kick_data\[0\]\)/.\1()/' $(NETLIST) > $(GATE_WORKLOAD_DIR)/broken/netlist_broken.v
	@if $(MAKE) --no-print-directory -f tools/sim.mk gate-workload NETLIST=$(GATE_WORKLOAD_DIR)/broken/netlist_broken.v \
	  GATE_WORKLOAD_DIR=$(GATE_WORKLOAD_DIR)/broken; then \
	  echo "gate-workload-broken: FAIL (the cut netlist passed)"; exit 1; \
	fi; \
	grep -q '^ERROR.*kick set for bunch' $(GATE_WORKLOAD_DIR)/broken/workload.log \
	  || { echo "gate-workload-broken: FAIL (the run failed, but not on the kicks)"; exit 1; }; \
	echo "gate-workload-broken: PASS (the cut kick bit fails the run, as expected)"

# Probes that measure figures the documents give: the register port's access time in cfg_clk cycles, and the cycles that
# an abandoned BIST run takes to idle
PROBE_DIR := build/probe
.PHONY: probe-access-time probe-bist-abandon

probe-access-time:
	@mkdir -p $(PROBE_DIR)
	poppy sim --top access_time_tb $(POPPY_BENCH_OPTIONS) --cache $(PROBE_DIR)/access-cache $(SIM_SRAM_FILES) sim/kit_cells.sv \
	  $(SIM_RTL_FILES) sim/probe/access_time_tb.sv > $(PROBE_DIR)/access_time.log 2>&1 || true
	@grep -E '^(FIGURE|ERROR)' $(PROBE_DIR)/access_time.log || true
	@grep -q '^PROBE DONE' $(PROBE_DIR)/access_time.log || { echo "probe-access-time: FAIL, log $(PROBE_DIR)/access_time.log"; exit 1; }

probe-bist-abandon:
	@mkdir -p $(PROBE_DIR)
	poppy sim --top bist_abandon_tb $(POPPY_BENCH_OPTIONS) --cache $(PROBE_DIR)/bist-cache rtl/ifb_bist.sv \
	  sim/probe/bist_abandon_tb.sv > $(PROBE_DIR)/bist_abandon.log 2>&1 || true
	@grep -E '^(abort|FIGURE|ERROR)' $(PROBE_DIR)/bist_abandon.log || true
	@grep -q '^PROBE DONE' $(PROBE_DIR)/bist_abandon.log || { echo "probe-bist-abandon: FAIL, log $(PROBE_DIR)/bist_abandon.log"; exit 1; }
