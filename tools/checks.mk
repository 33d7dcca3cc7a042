.SECONDEXPANSION:

# netlists of the checked layouts, without tap, fill and decap cells
$(CHECKS)/netlists/%.v: $$(CHECK_ODB_$$*)
	mkdir -p $(@D)
	printf '%s\n' "read_db $<" "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@.new" > $(@D)/$*.tcl
	$(PNR) -no_init -exit $(@D)/$*.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }
	mv $@.new $@

# four-state reset simulation of the RTL
.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	$(SIM) sim -f $(XCHECK_DIR)/files.f --top xcheck_tb --threads 4 > $(XCHECK_DIR)/sim.log 2>&1; \
	  status=$$?; grep '^ERROR' $(XCHECK_DIR)/sim.log | head -20; grep '^xcheck:' $(XCHECK_DIR)/sim.log; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(XCHECK_DIR)/sim.log)" = "xcheck: PASS"

# scan shift through every chain of each level, on the kit's cell models
define scan_shift
$(call scan_prepare,$(1))
$(SIM) sim -f $(CHECKS)/scan/$(1)/files.f --top scan_tb -nospecify --threads 4 \
  +cycles=$$(cat $(CHECKS)/scan/$(1)/cycles) > $(CHECKS)/scan/$(1)/sim.log 2>&1 \
  || { grep -v '^SHIFT' $(CHECKS)/scan/$(1)/sim.log | tail -10; echo "scan-check $(1): FAIL"; exit 1; }
python3 scripts/check_scan.py compare $(CHECKS)/scan/$(1) $(CHECKS)/scan/$(1)/sim.log
endef

.PHONY: scan-check scan-check-core scan-check-top
scan-check: scan-check-core scan-check-top
scan-check-core: $$(SCAN_NETLISTS_mussel_core)
	$(call scan_shift,mussel_core)
scan-check-top: $$(SCAN_NETLISTS_mussel_top)
	$(call scan_shift,mussel_top)

# Flat timing of the top with the partition netlist under each instance, one
# corner a session. Given sign-off output folders it takes their netlists and
# parasitics, and propagates the clocks through their trees.
FLAT_TOP_OUT ?=
FLAT_CORE_OUT ?=
FLAT_SDC ?= constraints/mussel_top_func.sdc
FLAT_DIR ?= $(CHECKS)/flat_timing
ifneq ($(FLAT_TOP_OUT),)
FLAT_NETLISTS = $(FLAT_TOP_OUT)/layout/final.v $(FLAT_CORE_OUT)/layout/final.v
FLAT_SPEF_slow = SS
FLAT_SPEF_fast = FF
flat_spef = $(FLAT_$(1)_OUT)/parasitics/$(FLAT_SPEF_$(2)).spef
FLAT_CLOCKS = propagated
else
FLAT_NETLISTS = $(CHECK_NETLIST_mussel_top) $(CHECK_NETLIST_mussel_core)
flat_spef =
FLAT_CLOCKS = ideal
endif

define flat_session
( mkdir -p $(FLAT_DIR)/$(1); \
  FLAT_CORNER=$(1) FLAT_REPORTS=$(FLAT_DIR)/$(1) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_SDC=$(FLAT_SDC) \
  FLAT_TOP_NETLIST=$(word 1,$(FLAT_NETLISTS)) FLAT_CORE_NETLIST=$(word 2,$(FLAT_NETLISTS)) \
  FLAT_TOP_SPEF=$(call flat_spef,TOP,$(1)) FLAT_CORE_SPEF=$(call flat_spef,CORE,$(1)) \
  FLAT_LIBS="$(FLAT_LIBS_$(1)) $(FLAT_MACRO_LIBS)" \
  $(PNR) -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(1).log 2>&1; \
  status=$$?; grep '^ *\(flat-timing\|top\|u_core\)' $(FLAT_DIR)/$(1).log; exit $$status )
endef

.PHONY: flat-timing
flat-timing: $$(FLAT_NETLISTS) $$(filter build/%,$$(FLAT_MACRO_LIBS))
	@$(call flat_session,slow); slow=$$?; $(call flat_session,fast); fast=$$?; \
	  if [ $$slow -eq 0 ] && [ $$fast -eq 0 ]; then echo "flat-timing: PASS"; else echo "flat-timing: FAIL"; exit 1; fi
