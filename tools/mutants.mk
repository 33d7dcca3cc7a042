# Sequential equivalence of a surviving mutant with the RTL. The patch in
# tb/mutants is applied to a copy of its module, which is synthesized and
# proved against the reference of the unchanged module, from a reset with
# every register free. A control patch that changes the same register in a way
# the ports do show must come out not equivalent, so that the pass says
# something. Exit 0 is equivalent and 1 not equivalent; anything else fails.
MUTANT_DIR = $(realpath build)/mutant_equiv
MUTANT_MODULE := mussel_iteration_control
MUTANT_RTL := rtl/core/mussel_iteration_control.sv
MUTANT_LIBS = $(ASAP7_SLOW_LIBS)

# $(1) patch name, $(2) the exit that eqcheck must give
define mutant_equiv
mkdir -p $(MUTANT_DIR)/$(1)/in
patch -s -p1 -o $(MUTANT_DIR)/$(1)/$(notdir $(MUTANT_RTL)) $(MUTANT_RTL) < tb/mutants/$(1).patch
$(SYNTH) --top $(MUTANT_MODULE) $(addprefix --lib ,$(MUTANT_LIBS)) --threads 2 --same-polarity \
  -o $(MUTANT_DIR)/$(1)/in/mutant.v $(MUTANT_DIR)/$(1)/$(notdir $(MUTANT_RTL)) > $(MUTANT_DIR)/$(1)/synth.log 2>&1 \
  || { tail -5 $(MUTANT_DIR)/$(1)/synth.log; exit 1; }
cp $(MUTANT_DIR)/reference.v $(MUTANT_DIR)/reference.v.boxes $(MUTANT_DIR)/$(1)/in/
printf '%s\n' \
  "input_paths:" \
  "  - ['in/reference.v', 'in/reference.v.boxes']" \
  "  - ['in/mutant.v', 'in/reference.v.boxes']" \
  "verilog_design1_top: '$(MUTANT_MODULE)'" \
  "verilog_design2_top: '$(MUTANT_MODULE)'" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(MUTANT_LIBS)))]" \
  "mode: reset" \
  "reset: {rst_n: 0}" \
  "reset_cycles: 1" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "threads: 2" \
  "budget_wall_s: 600" \
  "report_json: report.json" \
  > $(MUTANT_DIR)/$(1)/job.yaml
cd $(MUTANT_DIR)/$(1) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
  echo "$(1): $$(grep -ho 'Verdict: [A-Z-]*' equiv.log | tail -1), exit $$status, expected $(2)"; \
  test $$status -eq $(2)
endef

.PHONY: mutant-equiv
mutant-equiv:
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)
	$(SYNTH) ref --top $(MUTANT_MODULE) $(addprefix --lib ,$(MUTANT_LIBS)) --findings $(MUTANT_DIR)/findings.txt \
	  -o $(MUTANT_DIR)/reference.v $(MUTANT_RTL) > $(MUTANT_DIR)/reference.log 2>&1 \
	  || { tail -5 $(MUTANT_DIR)/reference.log; exit 1; }
	@$(call mutant_equiv,checked_iteration,0)
	@$(call mutant_equiv,checked_iteration_load,1)
