# Hand-off of both routed levels for chip integration, in build/handoff/LEVEL:
# GDS, LEF abstract, Liberty for the slow, typical and fast corners (each
# written in a session with its corner alone), the final netlist, the final
# SPEF, the constraints of each mode written out flat, and the power-virus
# activity, power and IR drop of both sign-off workloads. A MANIFEST lists
# every file with its SHA-256.

HANDOFF ?= $(LAYOUT_BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SCRIPT := $(LAYOUT_HOME)/flow/scripts/handoff_views.tcl
HANDOFF_REPORTS := $(LAYOUT_HOME)/scripts/handoff_reports.py
HANDOFF_COPIED_mussel_core := $(PARTITION_VIEW_FILES)

handoff_inputs = $(LAYOUT_BUILD)/$(3)/final/6_final.gds $(LAYOUT_BUILD)/$(3)/final/6_final.def \
  $(2)/6_final.odb $(2)/6_final.sdc $(2)/6_final.spef \
  $(LAYOUT_HOME)/constraints/$(1).sdc $(foreach mode,$(HANDOFF_MODES),$(LAYOUT_HOME)/constraints/$(1)_$(mode).sdc)

# The hand-off reads the routed layouts and the sign-off runs but never
# rebuilds them, so a level's rule names none of their files as prerequisites,
# runs every time, and fails at once when one is missing or out of date. A
# level's arguments: its name, its results, and the layout and sign-off run
# that it hands off.
define handoff_level
$(HANDOFF)/$(1)/MANIFEST: FORCE
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	for f in $(call handoff_inputs,$(1),$(2),$(3)) $(HANDOFF_COPIED_$(1)); do \
	  test -s $$$$f || { echo "handoff $(1): $$$$f is missing"; exit 1; }; \
	done
	for f in $(LAYOUT_BUILD)/$(3)/final/6_final.def $(HANDOFF_COPIED_$(1)); do \
	  test $$$$f -nt $(2)/6_final.odb || { echo "handoff $(1): $$$$f is older than 6_final.odb"; exit 1; }; \
	done

	python3 $(HANDOFF_REPORTS) $(1) $(HANDOFF)/$(1) --signoff $(abspath $(SIGNOFF_OUT)) --run $(3) \
	  --def $(LAYOUT_BUILD)/$(3)/final/6_final.def --limits $(LAYOUT_HOME)/signoff/$(1).limits.toml $$(IR_BLOCKS)

	grep -v '^set_driving_cell' $(2)/6_final.sdc > $(2)/views.sdc
$(if $(HANDOFF_COPIED_$(1)),$(handoff_netlist),$(handoff_models))
	for mode in $(HANDOFF_MODES); do \
	  $(call layout_flow,$(1)) run RUN_SCRIPT=$(HANDOFF_SCRIPT) RUN_LOG_NAME_STEM=handoff_$$$$mode \
	    HANDOFF_STEP=mode HANDOFF_MODE=$$$$mode CORNERS=slow HANDOFF_DIR=$(HANDOFF)/$(1) > /dev/null || exit 1; \
	done
	cp $(LAYOUT_BUILD)/$(3)/final/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1).spef

	for f in $(1).gds $(1).lef $(1).v $(1).spef $(foreach c,$(HANDOFF_CORNERS),$(1)_$(c).lib) \
	  $(foreach m,$(HANDOFF_MODES),$(1)_$(m).sdc); do \
	  test -s $(HANDOFF)/$(1)/$$$$f || { echo "handoff $(1): $$$$f missing"; exit 1; }; \
	done
	cd $(HANDOFF)/$(1) && sha256sum $(1).* $(1)_* > MANIFEST.new && mv MANIFEST.new MANIFEST
endef

# timing models, LEF and netlist written from the routed level
define handoff_models
	for corner in $(HANDOFF_CORNERS); do \
	  spef=$(abspath $(SIGNOFF_OUT))/$(3)/parasitics/$$$$(case $$$$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac).spef; \
	  test -s $$$$spef || { echo "handoff $(1): $$$$spef is missing"; exit 1; }; \
	  $(call layout_flow,$(1)) run RUN_SCRIPT=$(HANDOFF_SCRIPT) RUN_LOG_NAME_STEM=handoff_$$$$corner \
	    HANDOFF_STEP=model CORNERS=$$$$corner HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_DIR=$(HANDOFF)/$(1) \
	    HANDOFF_SPEF=$$$$spef MODEL_SETTINGS=$(MODEL_SETTINGS) > /dev/null || exit 1; \
	done
endef

# The partition's LEF and Liberty are copies of the views the top read. Its
# netlist is written by the same model session as the top's, in a folder of
# its own whose model and LEF are dropped.
define handoff_netlist
	$(call layout_flow,$(1)) run RUN_SCRIPT=$(HANDOFF_SCRIPT) RUN_LOG_NAME_STEM=handoff_netlist \
	  HANDOFF_STEP=model CORNERS=slow HANDOFF_CORNERS=slow HANDOFF_DIR=$(HANDOFF)/$(1)/netlist \
	  HANDOFF_SPEF=$(2)/6_final.spef > /dev/null
	mv $(HANDOFF)/$(1)/netlist/$(1).v $(HANDOFF)/$(1)/$(1).v && rm -r $(HANDOFF)/$(1)/netlist
	cp $(HANDOFF_COPIED_$(1)) $(HANDOFF)/$(1)/
endef

$(eval $(call handoff_level,mussel_core,$(CORE_RESULTS),mussel_core))
$(eval $(call handoff_level,mussel_top,$(TOP_RESULTS),mussel_top))

.PHONY: handoff
handoff: $(HANDOFF)/mussel_core/MANIFEST $(HANDOFF)/mussel_top/MANIFEST
	@cat $^
