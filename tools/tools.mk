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
build/%/synth/synth.v: tools/synth.tcl constraints/%.sdc constraints/%_func.sdc $$(RTL_$$*) $$(MACRO_LIBS_$$*)
	rm -rf build/$*/synth
	mkdir -p build/$*/synth
	$(SYNTH) --run-record build/$*/synth/run.json tools/synth.tcl $* build/$*/synth > build/$*/synth/synth.log 2>&1 \
	  || { tail -20 build/$*/synth/synth.log; exit 1; }
	grep -E '^(Warning|Error|Note: \[FLOW-04)' build/$*/synth/synth.log || true

.PHONY: synth-core synth-top
synth-core: build/mussel_core/synth/synth.v
synth-top: build/mussel_top/synth/synth.v

# equivalence of the synthesized partition with its RTL
# The checker refuses links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level down. Scan outputs are taken off
# both sides because layout stitches the chains, and scan_en is held low.
EQUIV_DIR = $(realpath build)/$*/equiv
build/%/equiv/result.txt: build/%/synth/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $* $(addprefix --lib ,$(ASAP7_SLOW_LIBS) $(MACRO_LIBS_$*)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL_$*) > $(EQUIV_DIR)/reference.log 2>&1
	sed -e '1,/);/{s/,[[:space:]]*scan_out\b//;s/\bscan_out[[:space:]]*,[[:space:]]*//}' \
	  -e 's/^\([[:space:]]*\)output\(.*[[:space:]]scan_out;\)/\1wire\2/' build/$*/synth/synth.v > $(EQUIV_DIR)/in/synth.v
	cp -r build/$*/synth/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/synth.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$*'" \
	  "verilog_design2_top: '$*'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(ASAP7_SLOW_LIBS) $(abspath $(MACRO_LIBS_$*))))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && /usr/bin/time -o time.txt -f '%e s' $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -3 equiv.log; echo "exit $$status after $$(cat time.txt)"; \
	  test $$status -eq 0 && grep -h Verdict equiv.log > result.txt

.PHONY: equiv-core
equiv-core: build/mussel_core/equiv/result.txt

# macro simulation models
.PHONY: macro-models
macro-models:
	$(SIM) sim macros/tb_macros.sv macros/fakeram_256x128.v macros/ram_1r1w_128x64.v --top tb_macros
