# Sign-off checks of our own, on the final databases of both levels
#
# Each check prints PASS and FAIL lines and its figures as FIGURE lines, and
# exits non-zero on a miss or when its input is missing. Each *-fails target
# runs its check on a damaged input and succeeds only when the check fails.
# None of them builds a level: they read build/LEVEL as the flow left it.

CHECKS_DIR ?= $(BUILD)/checks
CHECK_CORNERS := slow fast

.PHONY: checks checks-fails check-cells check-cells-fails check-skew check-skew-bank check-skew-fails \
    flat-timing flat-timing-bank flat-timing-placed flat-timing-fails

checks: check-cells check-skew flat-timing equivalence
checks-fails: check-cells-fails check-skew-fails flat-timing-fails equivalence-fails

# $(call show,LOG,STATUS): the check's own lines, and the end of a log that stopped short
show = grep -E '^(PASS|FAIL|INFO|FIGURE)' $(1); \
    [ $(2) -eq 0 ] || grep -qE '^(FAIL|FIGURE)' $(1) || tail -5 $(1)

# cells
# $(call cells_level,LEVEL)
define cells_level
mkdir -p $(CHECKS_DIR)/$(1); \
$(call level_env,$(1)) $(RUN_LAYOUT) scripts/check_cells.tcl > $(CHECKS_DIR)/$(1)/check_cells.log 2>&1; \
run=$$?; [ $$run -eq 0 ] || status=1; \
echo "$(1):"; $(call show,$(CHECKS_DIR)/$(1)/check_cells.log,$$run)
endef

check-cells:
	@status=0; $(call cells_level,$(BANK)); $(call cells_level,$(TOP)); exit $$status

# limits lowered in a copy of the script, then a utilization band that the
# bank can't meet in a copy of its settings
check-cells-fails:
	@mkdir -p $(CHECKS_DIR)/broken
	sed -e 's/^set hold_buffer_limit .*/set hold_buffer_limit 0.0/' -e 's/^set slvt_limit .*/set slvt_limit 0.001/' \
	    scripts/check_cells.tcl > $(CHECKS_DIR)/broken/check_cells.tcl
	sed -e 's/^set utilization_band .*/set utilization_band {0.20 0.30}/' flow/$(BANK).tcl > $(CHECKS_DIR)/broken/settings.tcl
	@if $(call level_env,$(BANK)) $(RUN_LAYOUT) $(CHECKS_DIR)/broken/check_cells.tcl \
	    > $(CHECKS_DIR)/broken/check_cells_limits.log 2>&1; then \
	    echo "cell check passed with lowered limits"; exit 1; fi; \
	grep -E '^FAIL' $(CHECKS_DIR)/broken/check_cells_limits.log; \
	grep -q '^FAIL hold_buffers' $(CHECKS_DIR)/broken/check_cells_limits.log \
	    && grep -q '^FAIL slvt' $(CHECKS_DIR)/broken/check_cells_limits.log \
	    || { echo "cell check failed for another reason"; exit 1; }
	@if $(call level_env,$(BANK)) SETTINGS=$(CHECKS_DIR)/broken/settings.tcl $(RUN_LAYOUT) scripts/check_cells.tcl \
	    > $(CHECKS_DIR)/broken/check_cells_band.log 2>&1; then \
	    echo "cell check passed with a utilization band of 20 to 30%"; exit 1; fi; \
	grep -E '^FAIL' $(CHECKS_DIR)/broken/check_cells_band.log; \
	grep -q '^FAIL utilization' $(CHECKS_DIR)/broken/check_cells_band.log \
	    || { echo "cell check failed for another reason"; exit 1; }
	@echo "cell check failed on both damaged inputs, as it must"

# Skew: one session for each mode and corner. The top reads the bank's
# insertion from the bank's own run, so the bank goes first, and the top
# still runs when the bank misses the limit.
# $(call skew_level,LEVEL,SCRIPT,MODES,CORNERS,FOLDER)
define skew_level
mkdir -p $(5); \
for mode in $(3); do for corner in $(4); do \
    log=$(5)/check_skew_$${mode}_$$corner.log; \
    $(call level_env,$(1)) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$(5) \
        BLOCK_SKEW=$(CHECKS_DIR)/$(BANK)/skew_$${mode}_$$corner.tcl \
        $(RUN_LAYOUT) $(2) > $$log 2>&1; run=$$?; [ $$run -eq 0 ] || status=1; \
    echo "$(1) $$mode $$corner:"; $(call show,$$log,$$run); \
done; done
endef

check-skew:
	@status=0; $(call skew_level,$(BANK),scripts/check_skew.tcl,func shift,$(CHECK_CORNERS),$(CHECKS_DIR)/$(BANK)); \
	$(call skew_level,$(TOP),scripts/check_skew.tcl,func shift,$(CHECK_CORNERS),$(CHECKS_DIR)/$(TOP)); exit $$status

check-skew-bank:
	@status=0; $(call skew_level,$(BANK),scripts/check_skew.tcl,func shift,$(CHECK_CORNERS),$(CHECKS_DIR)/$(BANK)); exit $$status

# a limit of 10 ps in a copy of the script
check-skew-fails:
	@mkdir -p $(CHECKS_DIR)/broken/$(BANK)
	sed -e 's/^set skew_limit .*/set skew_limit 10/' scripts/check_skew.tcl > $(CHECKS_DIR)/broken/check_skew.tcl
	@status=0; $(call skew_level,$(BANK),$(CHECKS_DIR)/broken/check_skew.tcl,func,slow,$(CHECKS_DIR)/broken/$(BANK)); \
	if [ $$status -eq 0 ]; then echo "skew check passed at a limit of 10 ps"; exit 1; fi; \
	grep -q '^FAIL skew core_clk: .*limit 10 ps' $(CHECKS_DIR)/broken/$(BANK)/check_skew_func_slow.log \
	    || { echo "skew check failed for another reason"; exit 1; }; \
	echo "skew check failed at a limit of 10 ps, as it must"

# Flat timing. Each level's parasitics are extracted from its final database
# (estimated from the placement where it has no routes yet), then every
# corner is timed in a session of its own.
FLAT_DIR = $(CHECKS_DIR)/flat

# $(call flat_extract,LEVEL,STAGE,NETLIST,FOLDER)
define flat_extract
mkdir -p $(4); \
test -f $(BUILD)/$(1)/$(2).odb || { echo "FAIL flat timing: no $(BUILD)/$(1)/$(2).odb"; exit 1; }; \
test -f $(3) || { echo "FAIL flat timing: no $(3)"; exit 1; }; \
if [ $(4)/$(1).spef -nt $(BUILD)/$(1)/$(2).odb ]; then \
    echo "parasitics of $(1): $(4)/$(1).spef is newer than $(2)"; else \
echo "parasitics of $(1) from $(2)"; \
$(call level_env,$(1)) FLAT_STEP=extract FLAT_DB=$(BUILD)/$(1)/$(2).odb FLAT_SPEF=$(4)/$(1).spef \
    CHECK_OUT=$(4) $(RUN_LAYOUT) scripts/flat_timing.tcl > $(4)/extract_$(1).log 2>&1 \
    || { tail -5 $(4)/extract_$(1).log; exit 1; }; \
grep '^INFO' $(4)/extract_$(1).log || true; fi
endef

# $(call flat_run,DESIGN,NETLISTS,PARASITICS,SDC FOLDER,OUT)
define flat_run
mkdir -p $(5); \
for corner in $(CHECK_CORNERS); do \
    $(call level_env,$(1)) CHECK_CORNER=$$corner CHECK_OUT=$(5) FLAT_NETLISTS="$(2)" FLAT_PARASITICS="$(3)" \
        FLAT_SDC_DIR=$(4) $(RUN_LAYOUT) scripts/flat_timing.tcl > $(5)/flat_timing_$$corner.log 2>&1; \
    run=$$?; [ $$run -eq 0 ] || status=1; \
    echo "$(1) $$corner:"; $(call show,$(5)/flat_timing_$$corner.log,$$run); \
done
endef

# $(call flat_top,TOP STAGE,TOP NETLIST,FOLDER): the slice with four copies of the routed bank
define flat_top
$(call flat_extract,$(BANK),12_final,$(BUILD)/$(BANK)/6_final.v,$(3)); \
$(call flat_extract,$(TOP),$(1),$(2),$(3)); \
status=0; $(call flat_run,$(TOP),$(BUILD)/$(BANK)/6_final.v $(2),- $(3)/$(TOP).spef \
    $(foreach bank,0 1 2 3,u_bank$(bank) $(3)/$(BANK).spef),constraints/$(TOP),$(3)/$(TOP)); \
exit $$status
endef

flat-timing:
	@$(call flat_top,12_final,$(BUILD)/$(TOP)/6_final.v,$(FLAT_DIR))

# the top at detailed placement, until it is routed
flat-timing-placed:
	@$(call flat_top,8_detail_place,$(BUILD)/$(TOP)/8_detail_place.v,$(CHECKS_DIR)/flat_placed)

# the routed bank alone, flat, against its own constraints
flat-timing-bank:
	@$(call flat_extract,$(BANK),12_final,$(BUILD)/$(BANK)/6_final.v,$(FLAT_DIR)); \
	status=0; $(call flat_run,$(BANK),$(BUILD)/$(BANK)/6_final.v,- $(FLAT_DIR)/$(BANK).spef,constraints/$(BANK),$(FLAT_DIR)/$(BANK)); \
	exit $$status

# the bank alone with the core clock at half its period in a copy of its constraints
flat-timing-fails:
	@mkdir -p $(CHECKS_DIR)/broken/constraints
	rm -rf $(CHECKS_DIR)/broken/constraints/$(BANK)
	cp -r constraints/$(BANK) $(CHECKS_DIR)/broken/constraints/
	sed -i 's/^create_clock -name core_clk -period 900.9 /create_clock -name core_clk -period 450.45 /' \
	    $(CHECKS_DIR)/broken/constraints/$(BANK)/func.sdc
	@grep -q 'period 450.45 ' $(CHECKS_DIR)/broken/constraints/$(BANK)/func.sdc || { echo "period not changed"; exit 1; }
	@$(call flat_extract,$(BANK),12_final,$(BUILD)/$(BANK)/6_final.v,$(FLAT_DIR)); \
	status=0; $(call flat_run,$(BANK),$(BUILD)/$(BANK)/6_final.v,- $(FLAT_DIR)/$(BANK).spef,$(CHECKS_DIR)/broken/constraints/$(BANK),$(CHECKS_DIR)/broken/flat); \
	if [ $$status -eq 0 ]; then echo "flat timing passed at half the period"; exit 1; fi; \
	grep -q '^FAIL setup func_slow' $(CHECKS_DIR)/broken/flat/flat_timing_slow.log \
	    || { echo "flat timing failed for another reason"; exit 1; }; \
	echo "flat timing failed at half the period, as it must"

include tools/equivalence.mk
