SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
EQUIV_THREADS ?= 4

empty :=
space := $(empty) $(empty)
comma := ,

# slow corner cells and macros
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SLOW_LIBS := \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
MACRO_LIBS_mussel_core := $(ASAP7_LIB_DIR)/fakeram_256x128.lib macros/ram_1r1w_128x64.lib
MACRO_LIBS_mussel_top := $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# sources by level
RTL_mussel_core := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/core/*.sv))
RTL_mussel_top := $(RTL_mussel_core) $(sort $(wildcard rtl/top/*.sv))

.SECONDEXPANSION:

# synthesis
STAMP_FILES_synth_mussel_core = tools/synth.tcl constraints/mussel_core.sdc constraints/mussel_core_func.sdc \
  $(RTL_mussel_core) $(MACRO_LIBS_mussel_core)
STAMP_FILES_synth_mussel_top = tools/synth.tcl constraints/mussel_top.sdc constraints/mussel_top_func.sdc \
  $(RTL_mussel_top) $(MACRO_LIBS_mussel_top)

# The same inputs give the same netlist byte for byte, so an unchanged netlist
# keeps its date and the layout after it stands; the stamp takes that date
# too, so the next make does not synthesize again.
build/%/synth/synth.v: $$(STAMPS)/synth_$$*.sha
	rm -rf build/$*/synth.new
	mkdir -p build/$*/synth.new
	$(SYNTH) --run-record build/$*/synth.new/run.json tools/synth.tcl $* build/$*/synth.new > build/$*/synth.new/synth.log 2>&1 \
	  || { tail -20 build/$*/synth.new/synth.log; exit 1; }
	grep -E '^(Warning|Error|Note: \[FLOW-04)' build/$*/synth.new/synth.log || true
	if cmp -s build/$*/synth.new/synth.v build/$*/synth/synth.v; then \
	  touch -r build/$*/synth/synth.v build/$*/synth.new/synth.v $(STAMPS)/synth_$*.sha; fi
	rm -rf build/$*/synth
	mv build/$*/synth.new build/$*/synth

.PHONY: synth-core synth-top
synth-core: build/mussel_core/synth/synth.v
synth-top: build/mussel_top/synth/synth.v

# equivalence with the RTL
# The checker refuses links and inputs in its own folder, so each check runs
# in the real build folder with its inputs one level down. Scan outputs are
# taken off both sides because layout stitches the chains, and scan_en is held
# low. Only exit 0 passes, so an undecided check fails the build.
drop_scan_out = sed -e '1,/);/{s/,[[:space:]]*scan_out\b//;s/\bscan_out[[:space:]]*,[[:space:]]*//}' \
  -e 's/^\([[:space:]]*\)output\(.*[[:space:]]scan_out;\)/\1wire\2/' $(1) > $(2)

define equiv_check
$(SYNTH) ref --top $(1) $(addprefix --lib ,$(ASAP7_SLOW_LIBS) $(MACRO_LIBS_$(1))) --remove-port scan_out \
  --findings $(2)/in/findings.txt -o $(2)/in/reference.v $(RTL_$(1)) > $(2)/reference.log 2>&1
cp -r build/$(1)/synth/stages $(2)/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/reference.v', 'in/reference.v.boxes']" \
  "  - ['in/$(3)', 'in/reference.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(ASAP7_SLOW_LIBS) $(abspath $(MACRO_LIBS_$(1)))))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "threads: $(EQUIV_THREADS)" \
  "budget_wall_s: 3600" \
  "report_json: report.json" \
  > $(2)/job.yaml
cd $(2) && /usr/bin/time -o time.txt -f '%e s' $(EQUIV) --config job.yaml > equiv.log 2>&1; \
  status=$$?; tail -3 equiv.log; echo "exit $$status after $$(tail -1 time.txt)"; \
  test $$status -eq 0 && grep -h 'Verdict: EQUIVALENT' equiv.log > result.txt
endef

# synthesized partition
EQUIV_DIR = $(realpath build)/$*/equiv
build/%/equiv/result.txt: build/%/synth/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call drop_scan_out,$<,$(EQUIV_DIR)/in/synth.v)
	$(call equiv_check,$*,$(EQUIV_DIR),synth.v)

# globally placed partition
# The placed netlist adds the scan swap, the chains, port buffers and the
# placer's repair to the synthesized one. Register names survive the swap,
# so the synthesis stages still guide the search.
PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*
PLACED_EQUIV_DIR = $(realpath build)/$*/equiv_placed
placed_database = $(abspath build)/$(1)/results/asap7/$(1)/base/3_3_place_gp.odb
build/%/equiv_placed/result.txt: $$(call placed_database,$$*) build/%/synth/synth.v
	rm -rf $(PLACED_EQUIV_DIR)
	mkdir -p $(PLACED_EQUIV_DIR)/in
	printf '%s\n' "read_db $<" "write_verilog -remove_cells {$(PHYSICAL_CELLS)} $(PLACED_EQUIV_DIR)/placed.v" \
	  > $(PLACED_EQUIV_DIR)/netlist.tcl
	$(PNR) -no_init -exit $(PLACED_EQUIV_DIR)/netlist.tcl > $(PLACED_EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -5 $(PLACED_EQUIV_DIR)/netlist.log; exit 1; }
	$(call drop_scan_out,$(PLACED_EQUIV_DIR)/placed.v,$(PLACED_EQUIV_DIR)/in/placed.v)
	$(call equiv_check,$*,$(PLACED_EQUIV_DIR),placed.v)

.PHONY: equiv-core equiv-core-placed
equiv-core: build/mussel_core/equiv/result.txt
equiv-core-placed: build/mussel_core/equiv_placed/result.txt

# router settings beyond OpenROAD's own, handed to every layout stage
# Without a bound the clock tree builder spends skew on timing, which spread
# the top's registers over 125 ps.
ROUTER_SETTINGS := $(abspath tools/router_settings.tcl)
ROUTER_FLOW_VARS := ROUTER_SETTINGS=$(ROUTER_SETTINGS) CTS_ARGS="-max_skew 30"

# timer settings of the sessions that write the hand-off's timing models
MODEL_SETTINGS := $(abspath tools/model_settings.tcl)

# macro simulation models
.PHONY: macro-models
macro-models:
	$(SIM) sim macros/tb_macros.sv macros/fakeram_256x128.v macros/ram_1r1w_128x64.v --top tb_macros
