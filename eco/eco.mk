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

# the nets that changed are the ECO's list, then the slack at the three changed
# D inputs, on the sign-off runs of the base and the ECO'd top: setup at SS and
# hold at FF, one corner a session
ECO_ENDPOINTS := $(ECO)/endpoints
ECO_ENDPOINT_RUNS := base:mussel_top eco:mussel_top_eco
ECO_ENDPOINT_LIBS_setup = $(call view_cells,slow) $(VIEW_MACRO_LIBS) $(call view_top_partition,slow)
ECO_ENDPOINT_LIBS_hold = $(call view_cells,fast) $(VIEW_MACRO_LIBS) $(call view_top_partition,fast)

.PHONY: eco-endpoints
eco-endpoints:
	rm -rf $(ECO_ENDPOINTS) && mkdir -p $(ECO_ENDPOINTS)
	python3 scripts/eco_changed_nets.py $(LAYOUT_BUILD)/mussel_top/final/6_final.def \
	  $(LAYOUT_BUILD)/mussel_top_eco/final/6_final.def $(ECO_RESULTS)/eco_nets.txt
	for pair in $(ECO_ENDPOINT_RUNS); do label=$${pair%%:*}; run=$(SIGNOFF_OUT)/$${pair#*:}; \
	  for check in setup hold; do \
	    if [ $$check = setup ]; then code=SS; libs="$(ECO_ENDPOINT_LIBS_setup)"; \
	    else code=FF; libs="$(ECO_ENDPOINT_LIBS_hold)"; fi; \
	    test -s $$run/layout/final.odb -a -s $$run/parasitics/$$code.spef || \
	      { echo "eco-endpoints: FAIL, no database or $$code parasitics in $$run"; exit 1; }; \
	    ECO_LIBS="$$libs" ECO_ODB=$$run/layout/final.odb ECO_SPEF=$$run/parasitics/$$code.spef ECO_ROOT=$(CURDIR) \
	      ECO_CHECK=$$check ECO_LABEL=$$label openroad -threads 1 -no_init -exit scripts/eco_endpoints.tcl \
	      > $(ECO_ENDPOINTS)/$${label}_$$check.log 2>&1 || \
	      { tail -3 $(ECO_ENDPOINTS)/$${label}_$$check.log; echo "eco-endpoints: FAIL, $$label $$check"; exit 1; }; \
	    test $$(grep -c '^eco-endpoints	' $(ECO_ENDPOINTS)/$${label}_$$check.log) -eq 3 || \
	      { echo "eco-endpoints: FAIL, $$label $$check did not give three endpoints"; exit 1; }; \
	    grep '^eco-endpoints	' $(ECO_ENDPOINTS)/$${label}_$$check.log >> $(ECO_ENDPOINTS)/slack.tsv; \
	  done; \
	done
	cat $(ECO_ENDPOINTS)/slack.tsv
