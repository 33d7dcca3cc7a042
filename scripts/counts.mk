# placed cells by origin, held to sign-off's placed_cells of each level
COUNTS_OUT ?= build/counts
COUNTS_LEVELS := mussel_core mussel_top
COUNTS_DEF_mussel_core ?= build/mussel_core/final/6_final.def
COUNTS_DEF_mussel_top ?= build/mussel_top/final/6_final.def
COUNTS_NETLIST_mussel_core ?= build/mussel_core/synth/synth.v
COUNTS_NETLIST_mussel_top ?= build/mussel_top/synth/synth.v
COUNTS_REPORT_mussel_core ?= build/signoff/mussel_core/report.json
COUNTS_REPORT_mussel_top ?= build/signoff/mussel_top/report.json

# cell and SRAM views only, so that a partition is known by its level and not by a LEF
COUNTS_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
COUNTS_LEFS ?= $(COUNTS_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(COUNTS_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(COUNTS_KIT_LEF)/fakeram_256x128.lef $(COUNTS_KIT_LEF)/fakeram_256x64.lef macros/ram_1r1w_128x64.lef

# the specification's size estimates
COUNTS_TARGETS ?= mussel_core=26000:4 mussel_top=10000:4 block=114000:20

.PHONY: cell-counts
cell-counts:
	@mkdir -p $(COUNTS_OUT)
	python3 scripts/cell_counts.py --flow-scripts flow/scripts --output $(COUNTS_OUT)/cell_counts.rst \
	  $(addprefix --lef ,$(COUNTS_LEFS)) $(addprefix --target ,$(COUNTS_TARGETS)) \
	  $(foreach level,$(COUNTS_LEVELS),--level $(COUNTS_DEF_$(level)) $(COUNTS_NETLIST_$(level)) $(COUNTS_REPORT_$(level)))
