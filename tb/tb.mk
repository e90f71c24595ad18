# tb targets

BENCH_FILES := $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json;print(";".join(json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN --x-initial unique --x-assign unique --top-module halmahera_dmc_tb -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
BENCH_PERIOD_NS := 7.14

.PHONY: bench-build bench-runs bench-outstanding bench-misses bench-reset-probe

# the sign-off bench built and run with Verilator alone, between sign-off runs
bench-build: $(BUILD)/tb_dev/sim

$(BUILD)/tb_dev/sim: $(BENCH_FILES) $(RTL_FILES)
	$(BENCH_VERILATOR) -Mdir $(BUILD)/tb_dev/obj -o ../sim $(BENCH_FILES) $(RTL_FILES) $(KIT_MODELS)

bench-runs: $(BUILD)/tb_dev/sim
	@status=0; runs="$(BENCH_RUNS)"; \
	IFS=';'; for run in $$runs; do \
	  name=$$(echo $$run | tr -d '+' | tr ' =' '_-'); \
	  IFS=' '; $(BUILD)/tb_dev/sim $$run +period_ns=$(BENCH_PERIOD_NS) > $(BUILD)/tb_dev/$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/tb_dev/$$name.log | tail -1); \
	  echo "$$run: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Bench tests that fail, each listed in signoff/pending. They
# stay out of the sign-off runs, where one failing run stops the coverage and
# mutant checks of all the others. The target fails while any of them does,
# and with none listed it only says so.
BENCH_MISSES :=

bench-misses: $(if $(strip $(BENCH_MISSES)),$(BUILD)/tb_dev/sim)
	@if [ -z "$(strip $(BENCH_MISSES))" ]; then echo "bench-misses: no listed misses"; exit 0; fi; \
	status=0; for run in $(BENCH_MISSES); do \
	  name=$$(echo $$run | tr -d '+' | tr ' =' '_-'); \
	  $(BUILD)/tb_dev/sim $$run +period_ns=$(BENCH_PERIOD_NS) > $(BUILD)/tb_dev/$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/tb_dev/$$name.log | tail -1); \
	  echo "$$run: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# OUTSTANDING at both ends of its range, which sign-off cannot set because its bench overrides no parameter
OUTSTANDING_VALUES := 8 24

bench-outstanding:
	@set -e; \
	for value in $(OUTSTANDING_VALUES); do \
	  folder=$(BUILD)/bench_outstanding_$$value; \
	  mkdir -p $$folder; \
	  $(BENCH_VERILATOR) -DDMC_OUTSTANDING=$$value -Mdir $$folder/obj -o ../sim \
	    $(BENCH_FILES) $(RTL_FILES) $(KIT_MODELS) > $$folder/build.log 2>&1 \
	    || { echo "OUTSTANDING $$value: build failed, see $$folder/build.log"; exit 1; }; \
	  for test in workload read_stream one_core_read_rate; do \
	    timeout 300 $$folder/sim +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$folder/$$test.log 2>&1 || true; \
	  done; \
	  python3 tb/outstanding_check.py $$value $$folder/workload.log cycles_per_burst 4.0 \
	    $$folder/read_stream.log read_cycles_per_burst 4.0 \
	    $$folder/one_core_read_rate.log one_core_read_cycles_per_burst 8.0; \
	done

# reset_assertion with the reset synchronizers' outputs watched by name, which the sign-off bench may not do
bench-reset-probe:
	@mkdir -p $(BUILD)/bench_reset_probe
	@$(BENCH_VERILATOR) -DDMC_RESET_PROBE -Mdir $(BUILD)/bench_reset_probe/obj -o ../sim \
	  $(BENCH_FILES) $(RTL_FILES) $(KIT_MODELS) > $(BUILD)/bench_reset_probe/build.log 2>&1 \
	  || { echo "bench-reset-probe: build failed, see $(BUILD)/bench_reset_probe/build.log"; exit 1; }
	@timeout 300 $(BUILD)/bench_reset_probe/sim +test=reset_assertion +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BUILD)/bench_reset_probe/reset_assertion.log 2>&1 || true; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/bench_reset_probe/reset_assertion.log | tail -1); \
	echo "+test=reset_assertion with DMC_RESET_PROBE: $${verdict:-no verdict}"; \
	[ "$$verdict" = "BENCH PASS" ]
