# hand-off views held to the routed layouts and to sign-off
VIEW_HANDOFF ?= build/handoff
VIEW_WORK ?= build/view_check
VIEW_REPORT ?= $(VIEW_HANDOFF)/view_check.txt
VIEW_TOLERANCE ?= 5
VIEW_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEW_MACRO_LIBS := $(abspath build/macros/fakeram_256x128.lib build/macros/fakeram_256x64.lib macros/ram_1r1w_128x64.lib)
# the sign-off run of each level's hand-off
VIEW_RUN_mussel_core := mussel_core
VIEW_RUN_mussel_top := mussel_top
VIEW_CORNER_CODE_slow := SS
VIEW_CORNER_CODE_typical := TT
VIEW_CORNER_CODE_fast := FF

view_cells = $(wildcard $(addprefix $(VIEW_KIT_LIB)/asap7sc7p5t_,$(addsuffix _$(VIEW_CORNER_CODE_$(1))_*,AO_LVT AO_SLVT \
  INVBUF_LVT INVBUF_SLVT OA_LVT OA_SLVT SEQ_LVT SEQ_SLVT SIMPLE_LVT SIMPLE_SLVT)))
view_top_partition = $(abspath $(shell grep 'mussel_core_' signoff/mussel_top_design.toml | sed -n 's/.*$(1) = "\([^"]*\)".*/\1/p'))

# Each level and corner: the port slacks and the reference register's early
# and late clock arrival on sign-off's database and parasitics, then the model
# in its wrapper. OpenROAD itself reads sign-off's database, because the
# router refuses its newer schema.
define view_timing
$(VIEW_WORK)/$(1)_$(2).tsv: $(VIEW_HANDOFF)/$(1)/$(1)_$(2).lib scripts/view_reference.tcl scripts/view_timing.tcl FORCE
	@mkdir -p $(VIEW_WORK)
	@test -s $(SIGNOFF_OUT)/$(VIEW_RUN_$(1))/report.json || { echo "view-check: FAIL, no $(SIGNOFF_OUT)/$(VIEW_RUN_$(1))/report.json"; exit 1; }
	@VIEW_LEVEL=$(1) VIEW_ROOT=$(CURDIR) VIEW_OUT=$(abspath $(VIEW_WORK)/$(1)_$(2).reference) \
	  VIEW_LIBS="$(call view_cells,$(2)) $(VIEW_MACRO_LIBS) $(if $(filter mussel_top,$(1)),$(call view_top_partition,$(2)))" \
	  VIEW_ODB=$(SIGNOFF_OUT)/$(VIEW_RUN_$(1))/layout/final.odb VIEW_SPEF=$(SIGNOFF_OUT)/$(VIEW_RUN_$(1))/parasitics/$(VIEW_CORNER_CODE_$(2)).spef \
	  VIEW_SIGNOFF_REPORT=$(abspath $(SIGNOFF_OUT)/$(VIEW_RUN_$(1))/report.json) VIEW_CORNER_CODE=$(VIEW_CORNER_CODE_$(2)) \
	  openroad -threads 1 -no_init -exit scripts/view_reference.tcl > $(VIEW_WORK)/$(1)_$(2).reference.log 2>&1 \
	  || { echo "view-check: FAIL, sign-off port timing of $(1) $(2)"; tail -3 $(VIEW_WORK)/$(1)_$(2).reference.log; exit 1; }
	@VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_ROOT=$(CURDIR) VIEW_WORK=$(abspath $(VIEW_WORK)) \
	  VIEW_MODEL=$(abspath $(VIEW_HANDOFF)/$(1)/$(1)_$(2).lib) VIEW_REFERENCE=$(abspath $(VIEW_WORK)/$(1)_$(2).reference) \
	  VIEW_LIBS="$(VIEW_KIT_LIB)/asap7sc7p5t_INVBUF_LVT_$(VIEW_CORNER_CODE_$(2))_nldm_220122.lib.gz $(VIEW_MACRO_LIBS)" \
	  $(PNR) -threads 1 -no_init -exit scripts/view_timing.tcl > $(VIEW_WORK)/$(1)_$(2).log 2>&1 \
	  || { echo "view-check: FAIL, model timing of $(1) $(2)"; tail -3 $(VIEW_WORK)/$(1)_$(2).log; exit 1; }
endef
$(foreach level,mussel_core mussel_top,$(foreach corner,slow typical fast,$(eval $(call view_timing,$(level),$(corner)))))

VIEW_TIMING := $(foreach level,mussel_core mussel_top,$(foreach corner,slow typical fast,$(VIEW_WORK)/$(level)_$(corner).tsv))

.PHONY: view-check
view-check:
	@$(MAKE) --no-print-directory -k -j 3 $(VIEW_TIMING); status=$$?; \
	$(PYTHON_EXE) scripts/view_check.py --root $(CURDIR) --handoff $(VIEW_HANDOFF) --signoff $(SIGNOFF_OUT) \
	  --work $(VIEW_WORK) --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --tolerance $(VIEW_TOLERANCE) \
	  --report $(VIEW_REPORT) || exit 1; exit $$status
