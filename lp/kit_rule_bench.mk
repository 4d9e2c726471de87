# KIT READ RULE BENCH
# The locked bench of the release 1.2 metal version and of the release 1.3 second base, built with
# macro models that follow the kit's read rule: an edge with a macro's enable low gives its read data a
# fresh random word. A port that used read data after such an edge then shows it as a wrong result.
# Each run starts in its copy's folder, which holds the vectors, with a seed of its own that the
# report gives, so a failing run can be repeated. A run passes only when the models also report how
# many random words they gave, which shows that they were in use. The second base reports none,
# because each macro's clock gate removes every edge with that macro's enable low.
KIT_RULE_DIR ?= $(LP_BUILD)/kit_rule_bench
KIT_RULE_MODELS = $(addprefix lp/kit_rule_models/,fakeram_256x128.v fakeram_256x64.v fakeram7_256x32.v \
    fakeregfile_128x64.v)
KIT_RULE_COPIES ?= metal=$(METAL_DESIGN) lp=$(LP_DESIGN)
# Listed misses, as copy=run: the metal version keeps the APB side of release 1.2, whose reset run fails
# on the locked bench (README, Design state). A listed run still runs and prints MISS when it fails; one
# that passes while listed fails the target, so the list holds only runs that fail.
KIT_RULE_MISSES ?= metal=resets
KIT_RULE_SEED ?= 1
KIT_RULE_PERIOD_NS ?= 1.0
KIT_RULE_TIMEOUT ?= 120
KIT_RULE_JOBS ?= 4

# Sources, runs and folder of one copy
# The bench's own macro models are swapped for these in place, and a copy whose design JSON lists
# other macros, or lists them elsewhere, stops the target.
define KIT_RULE_SOURCES_PY
import json, os, sys
from pathlib import Path

design_file, out, *models = sys.argv[1:]
design = json.load(open(design_file))
bench = design["bench"]
models = {Path(model).stem: os.path.abspath(model) for model in models}
if sorted(design["macros"]) != sorted(models):
    sys.exit(f"{design_file}: macros {design['macros']}, models for {sorted(models)}")
if any(Path(name).stem in models for name in design["files"]):
    sys.exit(f"{design_file}: a macro model is among the RTL files")
bench_files = [models.get(Path(name).stem, os.path.abspath(name)) for name in bench["files"]]
if sorted(set(bench_files) & set(models.values())) != sorted(models.values()):
    sys.exit(f"{design_file}: the bench files do not hold every macro model")
data = bench["data"][0]
if Path(data).parts[-2:] != ("tests", "cases"):
    sys.exit(f"{design_file}: vectors in {data}, not in tests/cases")

arguments = ["--top-module", bench["top"]] + ["-I" + os.path.abspath(path) for path in bench["inc"]]
arguments += [os.path.abspath(name) for name in design["files"]] + bench_files
Path(out, "sources.f").write_text("\n".join(arguments) + "\n")
Path(out, "runs.txt").write_text("\n".join(bench["plusargs"]) + "\n")
Path(out, "folder.txt").write_text(os.path.abspath(Path(data).parent.parent) + "\n")
endef
export KIT_RULE_SOURCES_PY

.PHONY: lp-kit-rule-bench

lp-kit-rule-bench: metal-source lp-source $(KIT_RULE_MODELS)
	@[ $(KIT_RULE_SEED) -gt 0 ] || { echo "KIT_RULE_SEED must be above 0"; exit 1; }; \
	failed=0; \
	for copy in $(KIT_RULE_COPIES); do \
	  name=$${copy%%=*}; \
	  design=$${copy#*=}; \
	  dir=$(abspath $(KIT_RULE_DIR))/$$name; \
	  mkdir -p $$dir; \
	  rm -rf $$dir/obj $$dir/*.log $$dir/*.txt $$dir/sources.f; \
	  $(PYTHON) -c "$$KIT_RULE_SOURCES_PY" $$design $$dir $(KIT_RULE_MODELS) || { failed=1; continue; }; \
	  start=$$(date +%s.%N); \
	  verilator --binary --timing -Wno-fatal -Mdir $$dir/obj -o Vbench -j $(KIT_RULE_JOBS) \
	    -f $$dir/sources.f > $$dir/build.log 2>&1 \
	    || { tail -20 $$dir/build.log; echo "$$name: bench build FAIL"; failed=1; continue; }; \
	  if grep -q 'MODDUP' $$dir/build.log; then \
	    grep -m3 'MODDUP' $$dir/build.log; echo "$$name: bench build FAIL"; failed=1; continue; \
	  fi; \
	  printf '%-6s bench built in %.0f s, runs in %s\n' $$name "$$(echo "$$(date +%s.%N) - $$start" | bc)" \
	    "$$(cat $$dir/folder.txt)"; \
	  seed=$(KIT_RULE_SEED); \
	  while read -r plusarg; do \
	    run=$${plusarg#+test=}; \
	    log=$$dir/$${run%%,*}.log; \
	    start=$$(date +%s.%N); \
	    ( cd $$(cat $$dir/folder.txt) && timeout $(KIT_RULE_TIMEOUT) $$dir/obj/Vbench $$plusarg \
	      +period_ns=$(KIT_RULE_PERIOD_NS) +verilator+seed+$$seed < /dev/null ) > $$log 2>&1; \
	    code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    words=$$(sed -n 's/^- kit read rule: \([0-9]*\) random words at .*/\1/p' $$log | paste -sd+ | bc); \
	    listed=0; \
	    for miss in $(KIT_RULE_MISSES); do [ "$$miss" = "$$name=$${run%%,*}" ] && listed=1; done; \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log \
	        && [ -n "$$words" ]; then \
	      printf '%-6s pass %6.2f s  seed %-3d %8d random words  %s\n' $$name $$seconds $$seed $$words "$$run"; \
	      if [ $$listed -eq 1 ]; then \
	        echo "$$name: run $${run%%,*} passes but is listed in KIT_RULE_MISSES"; failed=1; \
	      fi; \
	    else \
	      reason=$$(grep -m1 'BENCH FAIL' $$log || echo "last line: $$last"); \
	      [ -n "$$words" ] || [ "$$last" != "BENCH PASS" ] \
	        || reason="no count of random words from the models"; \
	      if [ $$listed -eq 1 ]; then verdict=MISS; else verdict=FAIL; failed=1; fi; \
	      printf '%-6s %s %6.2f s  seed %-3d exit %-3d %s  %s\n' $$name $$verdict $$seconds $$seed $$code \
	        "$$run" "$$reason"; \
	    fi; \
	    seed=$$((seed + 1)); \
	  done < $$dir/runs.txt; \
	done; \
	exit $$failed
