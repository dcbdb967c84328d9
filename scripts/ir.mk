# Static IR drop of both levels in the functional and the shift workload, with
# a map of each; the shift figure is held to the level's limit

CHECKS_DIR ?= $(BUILD)/checks
IR_DIR = $(CHECKS_DIR)/ir
IR_WORKLOADS := func shift
IR_THREADS := 4
IR_STAGE ?= 12_final

.PHONY: ir-drop ir-drop-bank ir-drop-slice ir-drop-fails

# $(call ir_level,LEVEL,LIMITS,WORKLOADS,FOLDER)
define ir_level
mkdir -p $(4); \
for workload in $(3); do \
    log=$(4)/$(1)_$$workload.log; \
    $(call level_env,$(1)) THREADS=$(IR_THREADS) CHECK_DB=$(BUILD)/$(1)/$(IR_STAGE).odb \
        IR_WORKLOAD=$$workload IR_LIMITS=$(2) IR_OUT=$(4) \
        $(RUN_LAYOUT) scripts/ir_drop.tcl > $$log 2>&1; run=$$?; \
    $(PYTHON_EXE) scripts/ir_map.py $(4)/$(1)_$$workload.rpt $(4)/$(1)_$$workload.png >> $$log 2>&1 || run=1; \
    [ $$run -eq 0 ] || status=1; \
    echo "$(1) $$workload:"; $(call show,$$log,$$run); \
done
endef

# the top draws each bank's power from the bank's own run, so the bank goes first
ir-drop:
	@status=0; $(call ir_level,$(BANK),signoff/$(BANK).limits.toml,$(IR_WORKLOADS),$(IR_DIR)); \
	$(call ir_level,$(TOP),signoff/$(TOP).limits.toml,$(IR_WORKLOADS),$(IR_DIR)); exit $$status

ir-drop-bank:
	@status=0; $(call ir_level,$(BANK),signoff/$(BANK).limits.toml,$(IR_WORKLOADS),$(IR_DIR)); exit $$status

ir-drop-slice:
	@status=0; $(call ir_level,$(TOP),signoff/$(TOP).limits.toml,$(IR_WORKLOADS),$(IR_DIR)); exit $$status

# the bank in shift against a limit of 0.001% in a copy of its limits
ir-drop-fails:
	@mkdir -p $(CHECKS_DIR)/broken/ir
	sed -e 's/^ir_drop_pct *=.*/ir_drop_pct = 0.001/' signoff/$(BANK).limits.toml > $(CHECKS_DIR)/broken/ir/$(BANK).limits.toml
	@grep -q '^ir_drop_pct = 0.001$$' $(CHECKS_DIR)/broken/ir/$(BANK).limits.toml || { echo "limit not changed"; exit 1; }
	@status=0; $(call ir_level,$(BANK),$(CHECKS_DIR)/broken/ir/$(BANK).limits.toml,shift,$(CHECKS_DIR)/broken/ir); \
	if [ $$status -eq 0 ]; then echo "IR drop check passed at a limit of 0.001%"; exit 1; fi; \
	grep -q '^FAIL ir_drop VDD: .*limit 0.001%' $(CHECKS_DIR)/broken/ir/$(BANK)_shift.log \
	    && grep -q '^FAIL ir_drop VSS: .*limit 0.001%' $(CHECKS_DIR)/broken/ir/$(BANK)_shift.log \
	    && ! grep -v '^FAIL ir_drop V[DS][DS]: ' $(CHECKS_DIR)/broken/ir/$(BANK)_shift.log | grep -q '^FAIL' \
	    || { echo "IR drop check failed for another reason"; exit 1; }; \
	echo "IR drop check failed at a limit of 0.001%, as it must"
