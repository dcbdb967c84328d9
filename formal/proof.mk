# Proof behind the scan ports' setup exceptions in func and capture

PROOF_DIR ?= $(BUILD)/proof
PROOF_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

.PHONY: prove-scan-enable prove-scan-enable-fails

# $(call prove,SCRIPT,LOG)
prove = yosys -p "read_liberty -lib -ignore_miss_func $(PROOF_LIB); script $(1)" > $(2) 2>&1

prove-scan-enable:
	@mkdir -p $(PROOF_DIR)
	@$(call prove,formal/scan_enable.ys,$(PROOF_DIR)/scan_enable.log) \
	    || { tail -5 $(PROOF_DIR)/scan_enable.log; exit 1; }
	@grep -q 'SAT proof finished - no model found: SUCCESS' $(PROOF_DIR)/scan_enable.log \
	    || { echo "no proof in $(PROOF_DIR)/scan_enable.log"; exit 1; }
	@echo "scan enable low whenever test_mode is low: proved"

# the same property with test_mode high, which must fail
prove-scan-enable-fails:
	@mkdir -p $(PROOF_DIR)
	sed 's/-set test_mode 0/-set test_mode 1/' formal/scan_enable.ys > $(PROOF_DIR)/scan_enable_broken.ys
	@grep -q 'set test_mode 1' $(PROOF_DIR)/scan_enable_broken.ys || { echo "property not changed"; exit 1; }
	@if $(call prove,$(PROOF_DIR)/scan_enable_broken.ys,$(PROOF_DIR)/scan_enable_broken.log); then \
	    echo "the property held with test_mode high"; exit 1; fi
	@grep -q 'SAT proof finished - model found: FAIL' $(PROOF_DIR)/scan_enable_broken.log \
	    || { echo "the proof stopped for another reason"; tail -5 $(PROOF_DIR)/scan_enable_broken.log; exit 1; }
	@echo "the property failed with test_mode high, as it must"
