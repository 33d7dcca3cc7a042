ASAP7_MACRO_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# kit SRAM timing views without their power groups, for sign-off's power and drop
build/macros/%.lib: $(ASAP7_MACRO_DIR)/%.lib macros/strip_power.py
	mkdir -p build/macros
	python3 macros/strip_power.py $< $@

.PHONY: macro-views macro-views-check
macro-views: build/macros/fakeram_256x128.lib build/macros/fakeram_256x64.lib

# the committed abstract of the two-port SRAM must match its generator
macro-views-check:
	rm -rf build/macros/generated
	mkdir -p build/macros/generated
	python3 macros/gen_ram_1r1w.py --output build/macros/generated
	for view in lef lib v; do diff -u macros/ram_1r1w_128x64.$$view build/macros/generated/ram_1r1w_128x64.$$view || exit 1; done
