# TESTBENCH
BENCH_TOP := ct_slice_tb
BENCH_RUNS := workload vectors same_bucket own_oldest fairness phase resets age backpressure apb_traffic table quota
BENCH_PERIOD_NS ?= 1.0
BENCH_DIR ?= build/bench
PYTHON ?= python3

# Sources in the order that design.json gives them
BENCH_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_INCLUDES := tb/ct_slice_tb_runs.svh tb/ct_slice_tb_over_quota.svh
BENCH_DATA := tests/cases/basic.vec tests/cases/quota.vec tests/cases/age.vec

.PHONY: bench-verilator

# VERILATOR
BENCH_VERILATOR := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

$(BENCH_VERILATOR): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal --top-module $(BENCH_TOP) -Itb -Mdir $(@D) -o $(@F) -j 3 \
	  $(BENCH_RTL) $(BENCH_FILES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

bench-verilator: $(BENCH_VERILATOR) $(BENCH_DATA)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/verilator/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_VERILATOR) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-14s pass %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-14s FAIL %6.2f s  %s\n' $$run $$seconds "$$(grep -m1 'BENCH FAIL' $$log)"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	exit $$failed
