.SECONDEXPANSION:

# netlists of the checked layouts, without tap, fill and decap cells
$(CHECKS)/netlists/%.v: $$(CHECK_ODB_$$*)
	mkdir -p $(@D)
	printf '%s\n' "read_db $<" "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@.new" > $(@D)/$*.tcl
	$(PNR) -no_init -exit $(@D)/$*.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }
	mv $@.new $@

# four-state reset simulation of each run, netlists without timing
.PHONY: xcheck xcheck-rtl xcheck-core xcheck-top
xcheck: xcheck-rtl xcheck-core xcheck-top

define xcheck_sim
$(call xcheck_prepare,$(1))
$(SIM) sim -f $(XCHECK_DIR)/$(1)/files.f --top xcheck_tb $(2) --threads 4 > $(XCHECK_DIR)/$(1)/sim.log 2>&1; \
  status=$$?; grep '^ERROR' $(XCHECK_DIR)/$(1)/sim.log | head -20; grep '^xcheck:' $(XCHECK_DIR)/$(1)/sim.log; \
  if test $$status -eq 0 && test "$$(tail -n 1 $(XCHECK_DIR)/$(1)/sim.log)" = "xcheck: PASS"; \
  then echo "xcheck-$(1): PASS"; else echo "xcheck-$(1): FAIL"; exit 1; fi
endef

xcheck-rtl:
	$(call xcheck_sim,rtl,)
xcheck-core: $$(XCHECK_NETLISTS_core)
	$(call xcheck_sim,core,-nospecify)
xcheck-top: $$(XCHECK_NETLISTS_top)
	$(call xcheck_sim,top,-nospecify)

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
FLAT_SPEF_typical = TT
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
	@$(call flat_session,slow); slow=$$?; $(call flat_session,typical); typical=$$?; $(call flat_session,fast); fast=$$?; \
	  if [ $$slow -eq 0 ] && [ $$typical -eq 0 ] && [ $$fast -eq 0 ]; then echo "flat-timing: PASS"; \
	  else echo "flat-timing: FAIL"; exit 1; fi

# hold buffers of each level by class, on the database of HOLD_STAGE
HOLD_STAGE ?= 6_final
HOLD_DIR ?= $(CHECKS)/hold_buffers
hold_count = HOLD_ODB=$(call check_results,$(1))/$(HOLD_STAGE).odb HOLD_REPORT=$(HOLD_DIR)/$(1)_$(HOLD_STAGE).txt \
  $(PNR) -no_init -exit scripts/hold_buffers.tcl > $(HOLD_DIR)/$(1)_$(HOLD_STAGE).log 2>&1 \
  || { tail -5 $(HOLD_DIR)/$(1)_$(HOLD_STAGE).log; exit 1; }; echo $(1) $(HOLD_STAGE); cat $(HOLD_DIR)/$(1)_$(HOLD_STAGE).txt

.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(HOLD_DIR)
	@$(call hold_count,mussel_core)
	@$(call hold_count,mussel_top)

# Endpoint slack and register clock arrival of each routed level at the fast
# corner, by the flow's global-route estimates and by sign-off's extraction
# in SIGNOFF_OUT, compared endpoint by endpoint.
GAP_DIR ?= $(CHECKS)/timing_gap
GAP_LIBS_mussel_core = $(FLAT_LIBS_fast) $(FLAT_MACRO_LIBS)
GAP_LIBS_mussel_top = $(FLAT_LIBS_fast) $(FLAT_MACRO_LIBS) build/mussel_core/views/mussel_core_fast.lib
GAP_MAX_LAYER_mussel_core = M5
GAP_MAX_LAYER_mussel_top = M7
define gap_dump
GAP_LIBS="$(GAP_LIBS_$(1))" GAP_ODB=$(call check_results,$(1))/6_final.odb GAP_CORNER=fast \
  GAP_PARASITICS=$(2) GAP_PLATFORM_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl GAP_MAX_LAYER=$(GAP_MAX_LAYER_$(1)) \
  GAP_SDC=constraints/$(1)_func.sdc GAP_OUT=$(GAP_DIR)/$(1)_$(3).txt \
  $(PNR) -threads 4 -no_init -exit scripts/timing_gap.tcl > $(GAP_DIR)/$(1)_$(3).log 2>&1 \
  || { tail -5 $(GAP_DIR)/$(1)_$(3).log; exit 1; }
endef

.PHONY: timing-gap
timing-gap:
	@mkdir -p $(GAP_DIR)
	@for level in mussel_core mussel_top; do test -s $(SIGNOFF_OUT)/$$level/parasitics/FF.spef \
	  || { echo "timing-gap: FAIL, no $(SIGNOFF_OUT)/$$level/parasitics/FF.spef"; exit 1; }; done
	@$(call gap_dump,mussel_core,placement,placement)
	@$(call gap_dump,mussel_core,global_route,global_route)
	@$(call gap_dump,mussel_core,$(SIGNOFF_OUT)/mussel_core/parasitics/FF.spef,signoff)
	@$(call gap_dump,mussel_top,placement,placement)
	@$(call gap_dump,mussel_top,global_route,global_route)
	@$(call gap_dump,mussel_top,$(SIGNOFF_OUT)/mussel_top/parasitics/FF.spef,signoff)
	@for level in mussel_core mussel_top; do for first in placement global_route; do \
	  python3 scripts/timing_gap.py "$$level $$first to sign-off" $(GAP_DIR)/$${level}_$$first.txt \
	    $(GAP_DIR)/$${level}_signoff.txt || exit 1; done; done
