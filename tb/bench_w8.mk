# EIGHT-WAY BENCH
# The bench at eight ways on the release 1.4 derivative's own RTL, outside the sign-off command. Each
# run starts in the derivative's source folder, which holds the vectors, and passes only when its last
# line is BENCH PASS and no line reports BENCH FAIL.
BENCH_W8_DIR ?= build/bench_w8
BENCH_W8_WAYS = 8
BENCH_W8_PERIOD_NS ?= 0.833
BENCH_W8_JOBS ?= 4
BENCH_W8_TIMEOUT ?= 120

# Sources and runs
# The target stops unless the top module has exactly one WAYS default, of 8.
define BENCH_W8_SOURCES_PY
import json, os, re, sys
from pathlib import Path

design_file, out, ways = sys.argv[1:]
design = json.load(open(design_file))
bench = design["bench"]
rtl = Path(out, "rtl")
rtl.mkdir(parents=True)
copies = []
for name in design["files"]:
    source = Path(name)
    text = source.read_text()
    if source.stem == design["top"]:
        found = re.findall(r"\bparameter int WAYS = (\d+)\b", text)
        if found != [ways]:
            sys.exit(f"{name}: WAYS defaults {found}, expected one of {ways}")
    copy = rtl / source.name
    if copy.exists():
        sys.exit(f"{design_file}: two RTL files named {source.name}")
    copy.write_text(text)
    copies.append(os.path.abspath(copy))
data = bench["data"][0]
if Path(data).parts[-2:] != ("tests", "cases"):
    sys.exit(f"{design_file}: vectors in {data}, not in tests/cases")

arguments = ["--top-module", bench["top"]] + ["-I" + os.path.abspath(path) for path in bench["inc"]]
arguments += copies + [os.path.abspath(name) for name in bench["files"]]
Path(out, "sources.f").write_text("\n".join(arguments) + "\n")
Path(out, "runs.txt").write_text("\n".join(bench["plusargs"]) + "\n")
Path(out, "folder.txt").write_text(os.path.abspath(Path(data).parent.parent) + "\n")
endef
export BENCH_W8_SOURCES_PY

.PHONY: bench-w8

bench-w8: w8-source
	@dir=$(abspath $(BENCH_W8_DIR)); \
	rm -rf $$dir; \
	mkdir -p $$dir; \
	$(PYTHON) -c "$$BENCH_W8_SOURCES_PY" $(W8_DESIGN) $$dir $(BENCH_W8_WAYS) || exit 1; \
	start=$$(date +%s.%N); \
	verilator --binary --timing -Wno-fatal -DBENCH_WAYS=$(BENCH_W8_WAYS) -Mdir $$dir/obj -o Vbench \
	  -j $(BENCH_W8_JOBS) -f $$dir/sources.f > $$dir/build.log 2>&1 \
	  || { tail -20 $$dir/build.log; echo "bench build FAIL"; exit 1; }; \
	printf 'bench built at %d ways in %.0f s, runs in %s\n' $(BENCH_W8_WAYS) \
	  "$$(echo "$$(date +%s.%N) - $$start" | bc)" "$$(cat $$dir/folder.txt)"; \
	failed=0; \
	while read -r plusarg; do \
	  run=$${plusarg#+test=}; \
	  log=$$dir/$${run%%,*}.log; \
	  start=$$(date +%s.%N); \
	  ( cd $$(cat $$dir/folder.txt) && timeout $(BENCH_W8_TIMEOUT) $$dir/obj/Vbench $$plusarg \
	    +period_ns=$(BENCH_W8_PERIOD_NS) < /dev/null ) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'pass %6.2f s  %s\n' $$seconds "$$run"; \
	  else \
	    printf 'FAIL %6.2f s  %s  exit %d  %s\n' $$seconds "$$run" $$code \
	      "$$(grep -m1 'BENCH FAIL' $$log || echo "last line: $$last")"; \
	    failed=1; \
	  fi; \
	done < $$dir/runs.txt; \
	exit $$failed
