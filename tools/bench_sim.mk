# BENCH IN THE TEAM'S SIMULATOR
# Included after tb/bench.mk, whose lists of runs, sources and data it reuses.
.PHONY: bench-sim
bench-sim: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES) $(BENCH_DATA)
	tools/poppy_bench.sh $(BENCH_DIR)/poppy $(BENCH_TOP) "$(BENCH_RUNS)" $(BENCH_PERIOD_NS) -- \
	  $(BENCH_RTL) $(BENCH_FILES) +incdir+tb
