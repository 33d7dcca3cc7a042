# checked layouts: placed, or routed with CHECK_STAGE=6_final
CHECKS := build/checks
CHECK_STAGE ?= 3_place
check_results = $(abspath build)/$(1)/results/asap7/$(1)/base
CHECK_ODB_mussel_core ?= $(call check_results,mussel_core)/$(CHECK_STAGE).odb
CHECK_ODB_mussel_top ?= $(call check_results,mussel_top)/$(CHECK_STAGE).odb
CHECK_DEF_mussel_core ?= $(call check_results,mussel_core)/$(CHECK_STAGE).def
CHECK_DEF_mussel_top ?= $(call check_results,mussel_top)/$(CHECK_STAGE).def
CHECK_NETLIST_mussel_core ?= $(CHECKS)/netlists/mussel_core.v
CHECK_NETLIST_mussel_top ?= $(CHECKS)/netlists/mussel_top.v
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: own-checks vt-check outline-check
own-checks: xcheck xcheck-fault scan-check vt-check outline-check flat-timing

# vt mix of each level
vt-check: $(CHECK_DEF_mussel_core) $(CHECK_DEF_mussel_top)
	python3 scripts/check_vt.py mussel_core=$(CHECK_DEF_mussel_core) mussel_top=$(CHECK_DEF_mussel_top)

# outline ratios and partition utilization
OUTLINE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeram_256x128.lef macros/ram_1r1w_128x64.lef

outline-check: $(CHECK_DEF_mussel_core) $(CHECK_DEF_mussel_top)
	python3 scripts/check_outline.py --partition $(CHECK_DEF_mussel_core) --top $(CHECK_DEF_mussel_top) $(OUTLINE_LEFS)

# four-state runs: the RTL, the partition netlist under the RTL top, and the
# top netlist over the partition netlist
XCHECK_DIR ?= $(CHECKS)/xcheck
XCHECK_PACKAGES := $(wildcard rtl/core/*_pkg.sv)
XCHECK_RTL ?= $(XCHECK_PACKAGES) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/core/*.sv rtl/top/*.sv)))
XCHECK_RTL_TOP ?= $(XCHECK_PACKAGES) $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
XCHECK_MACROS := macros/fakeram_256x128.v macros/fakeram_256x64.v macros/ram_1r1w_128x64.v
XCHECK_NETLISTS_core = $(CHECK_NETLIST_mussel_core)
XCHECK_NETLISTS_top = $(CHECK_NETLIST_mussel_top) $(CHECK_NETLIST_mussel_core)
XCHECK_FILES_rtl = $(XCHECK_RTL) $(XCHECK_MACROS) macros/cells/ICGx1_ASAP7_75t_L.v
XCHECK_FILES_core = $(XCHECK_DIR)/core/cells.v $(XCHECK_RTL_TOP) $(XCHECK_MACROS) $(XCHECK_NETLISTS_core)
XCHECK_FILES_top = $(XCHECK_DIR)/top/cells.v $(XCHECK_MACROS) $(XCHECK_NETLISTS_top)

# the simulator's file list of each run, with the kit's cell models under the netlists
define xcheck_prepare
mkdir -p $(XCHECK_DIR)/$(1)
$(if $(XCHECK_NETLISTS_$(1)),python3 scripts/cell_models.py $(KIT_CELL_MODELS) $(XCHECK_DIR)/$(1)/cells.v \
  $(filter-out %/cells.v,$(XCHECK_FILES_$(1))))
printf '%s\n' $(XCHECK_FILES_$(1)) tb/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/$(1)/files.f
endef

# planted faults, each of which must fail its netlist run: the partition's
# reset tied off, and sts_failed and ahb_hresp each driven by an undriven net
XCHECK_FAULT_DIR ?= $(CHECKS)/xcheck_fault
define xcheck_plant
sed -f tb/xcheck/$(1).sed $(CHECK_NETLIST_$(2)) > $(XCHECK_FAULT_DIR)/$(1).v
! cmp -s $(CHECK_NETLIST_$(2)) $(XCHECK_FAULT_DIR)/$(1).v || { echo "xcheck-fault: $(1) not planted"; exit 1; }
$(MAKE) --no-print-directory xcheck-$(3) CHECK_NETLIST_$(2)=$(XCHECK_FAULT_DIR)/$(1).v XCHECK_DIR=$(XCHECK_FAULT_DIR) \
  > $(XCHECK_FAULT_DIR)/$(1).log 2>&1 && { echo "xcheck-fault: $(1) passed"; exit 1; } || true
grep -m 1 '^ERROR.* $(4) is ' $(XCHECK_FAULT_DIR)/$(3)/sim.log
endef

.PHONY: xcheck-fault
xcheck-fault: $$(XCHECK_NETLISTS_top)
	rm -rf $(XCHECK_FAULT_DIR)
	mkdir -p $(XCHECK_FAULT_DIR)
	$(call xcheck_plant,partition_reset,mussel_core,core,in_free)
	$(call xcheck_plant,partition_status,mussel_core,core,u_core0 sts_)
	$(call xcheck_plant,top_hresp,mussel_top,top,ahb_hresp)

# scan harness sources of each level, with the partition netlist under the top
SCAN_MODELS_mussel_core := macros/fakeram_256x128.v macros/ram_1r1w_128x64.v
SCAN_MODELS_mussel_top := macros/fakeram_256x128.v macros/fakeram_256x64.v macros/ram_1r1w_128x64.v
SCAN_NETLISTS_mussel_core = $(CHECK_NETLIST_mussel_core)
SCAN_NETLISTS_mussel_top = $(CHECK_NETLIST_mussel_top) $(CHECK_NETLIST_mussel_core)
SCAN_DEFINES_mussel_core := +define+SCAN_WIDTH=8
SCAN_DEFINES_mussel_top := +define+SCAN_WIDTH=40 +define+SCAN_TOP_LEVEL

# chains traced, cell models written and the simulator's file list made
define scan_prepare
mkdir -p $(CHECKS)/scan/$(1)
python3 scripts/check_scan.py trace $(1) $(CHECKS)/scan/$(1) $(SCAN_NETLISTS_$(1))
python3 scripts/cell_models.py $(KIT_CELL_MODELS) $(CHECKS)/scan/$(1)/cells.v $(SCAN_NETLISTS_$(1))
printf '%s\n' $(SCAN_DEFINES_$(1)) $(CHECKS)/scan/$(1)/cells.v $(SCAN_MODELS_$(1)) $(SCAN_NETLISTS_$(1)) \
  tb/scan/scan_tb.sv > $(CHECKS)/scan/$(1)/files.f
endef

# corner views for the flat timing
FLAT_LIBS_slow = $(wildcard $(addprefix $(KIT_LIB)/asap7sc7p5t_,$(addsuffix _SS_*,AO_LVT AO_SLVT INVBUF_LVT \
  INVBUF_SLVT OA_LVT OA_SLVT SEQ_LVT SEQ_SLVT SIMPLE_LVT SIMPLE_SLVT)))
FLAT_LIBS_typical = $(subst _SS_,_TT_,$(FLAT_LIBS_slow))
FLAT_LIBS_fast = $(subst _SS_,_FF_,$(FLAT_LIBS_slow))
FLAT_MACRO_LIBS := build/macros/fakeram_256x128.lib build/macros/fakeram_256x64.lib macros/ram_1r1w_128x64.lib

# worst drop, its place and layer, from a sign-off run's IR analysis
IR_OUT ?= build/signoff/mussel_top
IR_DEF ?= build/mussel_top/final/6_final.def
IR_BLOCKS := --lef $(PARTITION_VIEWS)/mussel_core.lef --lef $(KIT_LEF)/fakeram_256x128.lef \
  --lef $(KIT_LEF)/fakeram_256x64.lef --lef macros/ram_1r1w_128x64.lef

.PHONY: ir-hotspots
ir-hotspots:
	python3 scripts/ir_hotspots.py $(IR_OUT)/ir $(IR_DEF) 0.7 $(IR_BLOCKS)
