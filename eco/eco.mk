# metal-only ECO: a patched copy of the sources, its design.json and its bench
ECO := build/eco
ECO_SOURCES := $(ECO)/src

.PHONY: eco-sources eco-bench eco-bench-base
eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)
	patch -s -p1 -d $(ECO_SOURCES) < eco/rtl.patch
	patch -s -p1 -d $(ECO_SOURCES) < eco/tb.patch
	$(PYTHON) scripts/eco_design.py design.json $(ECO_SOURCES) $(ECO)/design.json

# sign-off takes at most 12 runs from design.json, so config carries ro_write's checks there and
# ro_write runs on its own only here
ECO_RUNS = $(PYTHON) -c 'import json, sys; \
  print(*(arg.split()[0].removeprefix("+test=") for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))'

eco-bench: eco-sources
	runs=$$($(ECO_RUNS) $(ECO)/design.json) && \
	  { [[ " $$runs " == *" config "* ]] || { echo "eco-bench: config is not a run of $(ECO)/design.json"; exit 1; }; } && \
	BENCH_DIR=build/eco_bench BENCH_RTL=$(ECO_SOURCES)/rtl BENCH_TB=$(ECO_SOURCES)/tb/mussel_tb.sv \
	  scripts/run_bench.sh $$runs ro_write

# the base RTL answers read-only writes with OKAY, so ro_write and config must both fail there,
# each first on the ERROR check
ECO_BASE_RUNS := ro_write config
ECO_ERROR_CHECK := AHB write of 0(14|18|1c|20|24): expected the first ERROR cycle

eco-bench-base: eco-sources
	rm -rf build/eco_bench_base
	mkdir -p build/eco_bench_base
	BENCH_DIR=build/eco_bench_base BENCH_TB=$(ECO_SOURCES)/tb/mussel_tb.sv scripts/run_bench.sh $(ECO_BASE_RUNS) \
	  > build/eco_bench_base/runs.txt 2>&1 || true
	for run in $(ECO_BASE_RUNS); do \
	  grep -q -E "^$$run +FAIL " build/eco_bench_base/runs.txt || \
	    { echo "eco-bench-base: $$run did not fail on the base RTL"; exit 1; }; \
	  first=$$(grep -m 1 '^ERROR' build/eco_bench_base/$$run.log) && grep -E '$(ECO_ERROR_CHECK)' <<< "$$first" || \
	    { echo "eco-bench-base: $$run failed first on another check: $$first"; exit 1; }; \
	done
