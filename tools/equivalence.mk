# Equivalence of each level's last netlist with the RTL, in eqcheck

# eqcheck refuses a path through a symbolic link, and build is one
EQ_DIR := $(abspath $(shell realpath -m $(CHECKS_DIR)))/eqcheck
EQ_BUDGET_S ?= 3600
EQ_THREADS ?= $(THREADS)

# netlist proved at each level: the final one, scan chains stitched
EQ_NETLIST_$(BANK) ?= $(BUILD)/$(BANK)/6_final.v
EQ_NETLIST_$(TOP) ?= $(BUILD)/$(TOP)/6_final.v
EQ_CLOCKS_$(BANK) := clk
EQ_CLOCKS_$(TOP) := core_clk axi_clk test_clk
EQ_CONSTANTS_$(BANK) ?= scan_en: 0
EQ_CONSTANTS_$(TOP) ?= scan_en: 0, test_mode: 0
# the buffer on this output becomes an inverter in equivalence-fails
EQ_FAULT_PORT_$(BANK) := cmd_credit

EQ_LIBS = $(strip $(SLOW_CELL_LIBS) $(MACRO_LIBS))

.PRECIOUS: $(EQ_DIR)/%/in/ref.v $(EQ_DIR)/%/in/net.v $(EQ_DIR)/%/in/stages/ladder.txt

.PHONY: equivalence equivalence-bank equivalence-top equivalence-fails

equivalence: equivalence-bank equivalence-top
equivalence-bank: $(EQ_DIR)/$(BANK)/final.result
equivalence-top: $(EQ_DIR)/$(TOP)/final.result

# Inner stages of a synthesis run like the flow's, which guide the search.
# The netlist of this run is compared with the flow's to show that the
# stages belong to the netlist that was laid out.
# A level with a hardened block gets the block's empty module in every stage,
# or eqcheck can read no stage and searches unguided.
$(EQ_DIR)/%/in/stages/ladder.txt: $(RTL) tools/synth.tcl tools/eqcheck/stages.tcl constraints/%/func.sdc constraints/%/environment.sdc $(EQ_DIR)/%/in/ref.v
	@rm -rf $(EQ_DIR)/$*/in/stages $(EQ_DIR)/$*/synth
	@mkdir -p $(EQ_DIR)/$*/in/stages $(EQ_DIR)/$*/synth
	@echo "stages of $*"
	@$(call level_env,$*) OUT_DIR=$(EQ_DIR)/$*/synth STAGES_DIR=$(EQ_DIR)/$*/in/stages RTL_FILES="$(RTL)" \
	    gatesyn tools/eqcheck/stages.tcl > $(EQ_DIR)/$*/synth/synth.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/$*/synth/synth.log; exit 1; }
	@if [ -n "$(BLACKBOX_$*)" ]; then \
	    for stage in $(EQ_DIR)/$*/in/stages/*.v; do cat $(EQ_DIR)/$*/in/ref.v.boxes >> $$stage; done; \
	fi
	@if cmp -s <(grep -v generated-by $(EQ_DIR)/$*/synth/1_synth.v) <(grep -v generated-by $(BUILD)/$*/1_synth.v); then \
	    echo "stages of $*: netlist equal to the flow's synthesis"; \
	else echo "stages of $*: netlist differs from the flow's synthesis, the stages guide only"; fi

# word-level reference without the scan outputs, which the RTL ties low
$(EQ_DIR)/%/in/ref.v: $(RTL)
	@mkdir -p $(@D)
	@echo "reference of $*"
	@gatesyn ref --top $* $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --blackbox ,$(BLACKBOX_$*)) \
	    --remove-port scan_out --findings $(@D)/ref.findings -o $@ $(RTL) > $(@D)/ref.log 2>&1 \
	    || { tail -20 $(@D)/ref.log; exit 1; }
	@cut -d' ' -f1 $(@D)/ref.findings | sort | uniq -c | sed 's/^/findings: /'

$(EQ_DIR)/%/in/net.v: FORCE
	@mkdir -p $(@D)
	@test -f $(EQ_NETLIST_$*) || { echo "no netlist $(EQ_NETLIST_$*)"; exit 1; }
	@$(PYTHON_EXE) tools/eqcheck/remove_outputs.py $(EQ_NETLIST_$*) $@.new --module $* --port scan_out
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EQ_DIR)/%/in/faulty.v: FORCE
	@mkdir -p $(@D)
	@test -f $(EQ_NETLIST_$*) || { echo "no netlist $(EQ_NETLIST_$*)"; exit 1; }
	@$(PYTHON_EXE) tools/eqcheck/remove_outputs.py $(EQ_NETLIST_$*) $@ --module $* --port scan_out \
	    --invert $(EQ_FAULT_PORT_$*)

# $(call eq_job,LEVEL,NETLIST FILE,NAME): job file in the level's folder
define eq_job
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/$(2)', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(EQ_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(EQ_CLOCKS_$(1))))]"; \
	  if [ $(words $(EQ_CLOCKS_$(1))) -gt 1 ]; then echo "control_rule: off"; fi; \
	  echo "constants: {$(EQ_CONSTANTS_$(1))}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: $(3).json"; \
	  echo "log_file: $(3).log"; \
	} > $(EQ_DIR)/$(1)/$(3).yaml
endef
comma := ,
empty :=
space := $(empty) $(empty)

# Only exit 0 is a proof; 2 (no answer) fails as well.
$(EQ_DIR)/%/final.result: $(EQ_DIR)/%/in/ref.v $(EQ_DIR)/%/in/net.v $(EQ_DIR)/%/in/stages/ladder.txt
	$(call eq_job,$*,net.v,final)
	@echo "eqcheck of $* ($(EQ_NETLIST_$*))"
	@cd $(EQ_DIR)/$* && start=$$(date +%s) && { eqcheck --config final.yaml > final.out 2>&1; status=$$?; }; \
	seconds=$$(( $$(date +%s) - start )); tail -5 final.out; \
	echo "FIGURE eqcheck_$*_exit $$status"; echo "FIGURE eqcheck_$*_seconds $$seconds"; \
	if [ $$status -ne 0 ]; then rm -f final.result; echo "FAIL eqcheck $*: exit $$status"; exit 1; fi; \
	echo "exit 0 after $$seconds s on $(EQ_NETLIST_$*)" > final.result; echo "PASS eqcheck $*"

# One buffer at an output made an inverter: the check must end with exit 1.
equivalence-fails: $(EQ_DIR)/$(BANK)/in/ref.v $(EQ_DIR)/$(BANK)/in/faulty.v $(EQ_DIR)/$(BANK)/in/stages/ladder.txt
	$(call eq_job,$(BANK),faulty.v,faulty)
	@cd $(EQ_DIR)/$(BANK) && start=$$(date +%s) && { eqcheck --config faulty.yaml > faulty.out 2>&1; status=$$?; }; \
	seconds=$$(( $$(date +%s) - start )); tail -5 faulty.out; \
	echo "FIGURE eqcheck_fault_exit $$status"; echo "FIGURE eqcheck_fault_seconds $$seconds"; \
	if [ $$status -ne 1 ]; then echo "eqcheck ended with $$status on the faulty netlist, not 1"; exit 1; fi; \
	grep -q 'Found difference for PO: $(EQ_FAULT_PORT_$(BANK)) ' faulty.out \
	    || { echo "eqcheck found another difference"; exit 1; }; \
	echo "eqcheck found the inverted output, as it must"
