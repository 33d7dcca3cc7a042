# layout of mussel_core and mussel_top

LAYOUT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
LAYOUT_BUILD := $(LAYOUT_HOME)/build
# every layout stage runs on eight threads, so that a rebuild repeats the
# layout exactly
LAYOUT_THREADS := 8
PNR ?= openroad
DRAW ?= openroad

layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_HOME)/flow/$(1)/config.mk WORK_HOME=$(LAYOUT_BUILD)/$(1) \
  NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=$(shell command -v $(PNR)) $(ROUTER_FLOW_VARS)

CORE_RESULTS := $(LAYOUT_BUILD)/mussel_core/results/asap7/mussel_core/base
TOP_RESULTS := $(LAYOUT_BUILD)/mussel_top/results/asap7/mussel_top/base
SHARED_SCRIPTS := $(wildcard $(LAYOUT_HOME)/flow/scripts/scan_*.tcl) $(LAYOUT_HOME)/flow/scripts/sram_pin_vias.tcl \
  $(LAYOUT_HOME)/flow/scripts/spare_cells.tcl
CORE_SCRIPTS := $(wildcard $(LAYOUT_HOME)/flow/scripts/core_*.tcl) $(SHARED_SCRIPTS)
TOP_SCRIPTS := $(wildcard $(LAYOUT_HOME)/flow/scripts/top_*.tcl) $(SHARED_SCRIPTS)

# layout inputs of each level, counted by content
STAMP_FILES_layout_mussel_core = flow/mussel_core/flow.sdc constraints/mussel_core.sdc \
  constraints/mussel_core_func.sdc flow/mussel_core/config.mk $(CORE_SCRIPTS) macros/ram_1r1w_128x64.lef macros/ram_1r1w_128x64.lib
STAMP_FILES_layout_mussel_top = flow/mussel_top/flow.sdc constraints/mussel_top.sdc \
  constraints/mussel_top_func.sdc flow/mussel_top/config.mk $(TOP_SCRIPTS)

# the synthesized netlist and the flow's constraints enter the flow as the
# results of its own synthesis, which therefore never runs
define layout_stages
$(2)/1_synth.odb: build/$(1)/synth/synth.v $(STAMPS)/layout_$(1).sha $(3)
	mkdir -p $(2)
	cp build/$(1)/synth/synth.v $(2)/1_2_yosys.v
	cp flow/$(1)/flow.sdc $(2)/1_2_yosys.sdc
	$$(call layout_flow,$(1)) do-1_synth

$(2)/2_floorplan.odb: $(2)/1_synth.odb
	$$(call layout_flow,$(1)) do-floorplan

$(2)/3_3_place_gp.odb: $(2)/2_floorplan.odb
	$$(call layout_flow,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(2)/3_place.odb: $(2)/3_3_place_gp.odb
	$$(call layout_flow,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

STAMP_FILES_cts_$(1) = $(CLOCK_TREE_SCRIPTS_$(1)) $(ROUTER_SETTINGS)
$(2)/4_cts.odb: $(2)/3_place.odb $(STAMPS)/cts_$(1).sha
	$$(call layout_flow,$(1)) do-4_1_cts do-4_cts

STAMP_FILES_grt_$(1) = $(addprefix $(LAYOUT_HOME)/flow/scripts/,global_route_pre.tcl global_route_post.tcl)
$(2)/5_1_grt.odb: $(2)/4_cts.odb $(STAMPS)/grt_$(1).sha
	$$(call layout_flow,$(1)) do-5_1_grt

$(2)/5_2_route.odb: $(2)/5_1_grt.odb
	$$(call layout_flow,$(1)) do-5_2_route

STAMP_FILES_eco_$(1) = $(LAYOUT_HOME)/flow/scripts/eco.tcl $(ECO_SCRIPTS_$(1))
$(2)/5_3_eco.odb: $(2)/5_2_route.odb $(STAMPS)/eco_$(1).sha
	$$(call layout_flow,$(1)) run RUN_SCRIPT=$(LAYOUT_HOME)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_3_eco

STAMP_FILES_fill_$(1) = $(LAYOUT_HOME)/flow/scripts/fill.tcl
$(2)/5_route.odb: $(2)/5_3_eco.odb $(STAMPS)/fill_$(1).sha
	$$(call layout_flow,$(1)) run RUN_SCRIPT=$(LAYOUT_HOME)/flow/scripts/fill.tcl RUN_LOG_NAME_STEM=5_3_fillcell
	$$(call layout_flow,$(1)) do-5_route do-5_route.sdc

$(2)/6_final.odb $(2)/6_final.def &: $(2)/5_route.odb
	$$(call layout_flow,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(2)/6_final.gds: $(2)/6_final.def $(4)
	$$(call layout_flow,$(1)) do-gds

# the files that sign-off and the next level read
$(LAYOUT_BUILD)/$(1)/final/6_final.%: $(2)/6_final.%
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef

CLOCK_TREE_SCRIPTS_mussel_core := $(addprefix $(LAYOUT_HOME)/flow/scripts/,clock_tree_pre.tcl clock_tree_post.tcl \
  clock_tree_scan.tcl)
CLOCK_TREE_SCRIPTS_mussel_top := $(CLOCK_TREE_SCRIPTS_mussel_core) $(addprefix $(LAYOUT_HOME)/flow/scripts/,top_clock_entry.tcl \
  top_clock_tree_post.tcl top_clock_views.tcl)
ECO_SCRIPTS_mussel_top := $(addprefix $(LAYOUT_HOME)/flow/scripts/,eco_clock_balance.tcl top_clock_views.tcl)

$(eval $(call layout_stages,mussel_core,$(CORE_RESULTS)))

# the routed partition's abstract and timing models for the top, each model
# written in a session with its corner alone, on the extraction that
# sign-off's timing reads at that corner. Sign-off extracts with settings of
# its own (on this kit one set of rules for all three corners), and the slow
# model written on the flow's extraction put the in_ ports' setup 5.1 ps from
# sign-off's. The extraction is a run of sign-off's parasitics check alone on
# the routed partition, in a folder of its own; a failed run leaves no SPEF.
PARTITION_VIEWS := $(LAYOUT_BUILD)/mussel_core/views
PARTITION_VIEW_FILES := $(PARTITION_VIEWS)/mussel_core.lef \
  $(foreach corner,slow typical fast,$(PARTITION_VIEWS)/mussel_core_$(corner).lib)
PARTITION_RC := $(abspath $(SIGNOFF_OUT))/mussel_core_rc
PARTITION_SPEF := $(foreach code,SS TT FF,$(PARTITION_RC)/parasitics/$(code).spef)

STAMP_FILES_partition_rc = signoff/mussel_core.toml signoff/mussel_core.limits.toml designs/mussel_core.json
$(PARTITION_SPEF) &: $(LAYOUT_BUILD)/mussel_core/final/6_final.def $(STAMPS)/partition_rc.sha \
  | build/macros/fakeram_256x128.lib
	rm -f $(PARTITION_SPEF)
	signoff run signoff/mussel_core.toml -j $(LAYOUT_THREADS) --only parasitics --out $(PARTITION_RC) \
	  > $(LAYOUT_BUILD)/mussel_core_rc.log 2>&1 \
	  || { rm -f $(PARTITION_SPEF); grep -v '^ *note:' $(LAYOUT_BUILD)/mussel_core_rc.log | tail -8; \
	       echo "partition extraction failed"; exit 1; }
	for f in $(PARTITION_SPEF); do test -s $$f || { echo "partition extraction: $$f is missing"; exit 1; }; done

STAMP_FILES_views_mussel_core = $(LAYOUT_HOME)/flow/scripts/partition_views.tcl
$(PARTITION_VIEW_FILES) &: $(CORE_RESULTS)/6_final.odb $(PARTITION_SPEF) $(STAMPS)/views_mussel_core.sha
	grep -v '^set_driving_cell' $(CORE_RESULTS)/6_final.sdc > $(CORE_RESULTS)/views.sdc
	for corner in slow typical fast; do \
	  code=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	  $(call layout_flow,mussel_core) run RUN_SCRIPT=$(LAYOUT_HOME)/flow/scripts/partition_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner PARTITION_VIEWS=$(PARTITION_VIEWS) \
	    PARTITION_SPEF=$(PARTITION_RC)/parasitics/$$code.spef > /dev/null || exit 1; \
	done

# The top's layout reads the views by content, so that it stands when only the
# extraction ran again and gave the same models.
STAMP_FILES_partition_views = $(PARTITION_VIEW_FILES)
$(STAMPS)/partition_views.sha: $(PARTITION_VIEW_FILES)

PARTITION_GDS := $(LAYOUT_BUILD)/mussel_core/final/6_final.gds

$(eval $(call layout_stages,mussel_top,$(TOP_RESULTS),$(STAMPS)/partition_views.sha,$(PARTITION_GDS)))

ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
CORE_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_LEF)/fakeram_256x128.lef $(LAYOUT_HOME)/macros/ram_1r1w_128x64.lef
TOP_LEFS := $(CORE_LEFS) $(ASAP7_LEF)/fakeram_256x64.lef $(PARTITION_VIEWS)/mussel_core.lef

# OpenROAD reads the router's databases only as DEF
$(CORE_RESULTS)/%.def: $(CORE_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl
$(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl

# illegal macros and unconnected supplies stop the flow after global placement
$(CORE_RESULTS)/3_3_place_gp.checked: $(CORE_RESULTS)/3_3_place_gp.odb $(LAYOUT_HOME)/flow/scripts/placement_checks.tcl
	ODB_FILE=$< $(PNR) -no_init -exit $(LAYOUT_HOME)/flow/scripts/placement_checks.tcl > $@.log 2>&1 || { tail -15 $@.log; exit 1; }
	grep 'placement check' $@.log > $@
$(TOP_RESULTS)/3_3_place_gp.checked: $(TOP_RESULTS)/3_3_place_gp.odb $(LAYOUT_HOME)/flow/scripts/placement_checks.tcl
	ODB_FILE=$< $(PNR) -no_init -exit $(LAYOUT_HOME)/flow/scripts/placement_checks.tcl > $@.log 2>&1 || { tail -15 $@.log; exit 1; }
	grep 'placement check' $@.log > $@

# floorplan and scan targets; CI holds the partition to them after global placement
.PHONY: check-core-floorplan check-top-floorplan
check-core-floorplan: $(CORE_RESULTS)/3_3_place_gp.def $(CORE_RESULTS)/3_3_place_gp.checked
	python3 $(LAYOUT_HOME)/scripts/check_floorplan.py mussel_core $< $(LAYOUT_HOME)/flow/mussel_core/config.mk $(CORE_LEFS)
check-top-floorplan: $(TOP_RESULTS)/3_place.def $(TOP_RESULTS)/3_3_place_gp.checked
	python3 $(LAYOUT_HOME)/scripts/check_floorplan.py mussel_top $< $(LAYOUT_HOME)/flow/mussel_top/config.mk $(TOP_LEFS)

# the same checks on the routed levels
.PHONY: check-core-floorplan-routed check-top-floorplan-routed
check-core-floorplan-routed: $(LAYOUT_BUILD)/mussel_core/final/6_final.def
	python3 $(LAYOUT_HOME)/scripts/check_floorplan.py mussel_core $< $(LAYOUT_HOME)/flow/mussel_core/config.mk $(CORE_LEFS)
check-top-floorplan-routed: $(LAYOUT_BUILD)/mussel_top/final/6_final.def
	python3 $(LAYOUT_HOME)/scripts/check_floorplan.py mussel_top $< $(LAYOUT_HOME)/flow/mussel_top/config.mk $(TOP_LEFS)

# pictures of the placed and routed levels
draw = LEFS="$(1)" DEF=$(2) PICTURE=$(3) PICTURE_WIDTH=$(4) QT_QPA_PLATFORM=offscreen \
  $(DRAW) -no_init -gui -exit $(LAYOUT_HOME)/flow/scripts/picture.tcl > $(basename $(3)).log 2>&1

runs/mussel_core_placed.png: $(CORE_RESULTS)/3_place.def $(LAYOUT_HOME)/flow/scripts/picture.tcl
	$(call draw,$(CORE_LEFS),$<,$(LAYOUT_BUILD)/mussel_core/placed.png,900)
	cp $(LAYOUT_BUILD)/mussel_core/placed.png $@

runs/mussel_top_placed.png: $(TOP_RESULTS)/3_place.def $(LAYOUT_HOME)/flow/scripts/picture.tcl
	$(call draw,$(TOP_LEFS),$<,$(LAYOUT_BUILD)/mussel_top/placed.png,1200)
	cp $(LAYOUT_BUILD)/mussel_top/placed.png $@

runs/mussel_top_small.png: $(TOP_RESULTS)/3_place.def $(LAYOUT_HOME)/flow/scripts/picture.tcl
	$(call draw,$(TOP_LEFS),$<,$(LAYOUT_BUILD)/mussel_top/small.png,360)
	cp $(LAYOUT_BUILD)/mussel_top/small.png $@

runs/mussel_core_routed.png: $(LAYOUT_BUILD)/mussel_core/final/6_final.def $(LAYOUT_HOME)/flow/scripts/picture.tcl
	$(call draw,$(CORE_LEFS),$<,$(LAYOUT_BUILD)/mussel_core/routed.png,900)
	cp $(LAYOUT_BUILD)/mussel_core/routed.png $@

runs/mussel_top_routed.png: $(LAYOUT_BUILD)/mussel_top/final/6_final.def $(LAYOUT_HOME)/flow/scripts/picture.tcl
	$(call draw,$(TOP_LEFS),$<,$(LAYOUT_BUILD)/mussel_top/routed.png,1200)
	cp $(LAYOUT_BUILD)/mussel_top/routed.png $@

.PHONY: layout-pictures
layout-pictures: runs/mussel_core_placed.png runs/mussel_top_placed.png runs/mussel_top_small.png \
  runs/mussel_core_routed.png runs/mussel_top_routed.png

.PHONY: core-floorplan core-global-place core-place core-cts core-global-route core-route core-final core-views
core-floorplan: $(CORE_RESULTS)/2_floorplan.def
core-global-place: $(CORE_RESULTS)/3_3_place_gp.def
core-place: $(CORE_RESULTS)/3_place.def
core-cts: $(CORE_RESULTS)/4_cts.odb
core-global-route: $(CORE_RESULTS)/5_1_grt.odb
core-route: $(CORE_RESULTS)/5_route.odb
core-final: $(LAYOUT_BUILD)/mussel_core/final/6_final.def $(LAYOUT_BUILD)/mussel_core/final/6_final.gds
core-views: $(PARTITION_VIEW_FILES)

.PHONY: top-floorplan top-place top-cts top-global-route top-route top-final
top-floorplan: $(TOP_RESULTS)/2_floorplan.def
top-place: $(TOP_RESULTS)/3_place.def
top-cts: $(TOP_RESULTS)/4_cts.odb
top-global-route: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(LAYOUT_BUILD)/mussel_top/final/6_final.def $(LAYOUT_BUILD)/mussel_top/final/6_final.gds

# the top's clock entry: the pin nets and the trunk as extracted, and the
# arrival and slew at the entry and the root at each corner
.PHONY: clock-entry
clock-entry: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def
	python3 $(LAYOUT_HOME)/scripts/clock_trunk.py --def $(TOP_RESULTS)/6_final.def --spef $(TOP_RESULTS)/6_final.spef \
	  --rule clk_trunk M7 0.95 4.0 --pin-wire hclk 2.0 clk clk_trunk hclk
	set -o pipefail; $(call layout_flow,mussel_top) run RUN_SCRIPT=$(LAYOUT_HOME)/scripts/clock_entry.tcl \
	  RUN_LOG_NAME_STEM=clock_entry | grep '^clock-entry'
