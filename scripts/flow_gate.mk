# Gate on the final database of each level, for continuous integration
#
# Included after the levels and their environment are set. The gate reads
# build/LEVEL as the flow left it and builds nothing; a missing database fails it.

CHECKS_DIR ?= $(BUILD)/checks
FLOW_GATE_THREADS := 4

.PHONY: check-flow check-flow-bank check-flow-slice check-flow-fails

# $(call flow_gate,LEVEL,LOG,EXTRA ENVIRONMENT): runs the gate, sets status on a miss
define flow_gate
mkdir -p $(dir $(2)); \
$(call level_env,$(1)) THREADS=$(FLOW_GATE_THREADS) CHECK_OUT=$(patsubst %/,%,$(dir $(2))) $(3) \
    $(RUN_LAYOUT) scripts/check_flow.tcl > $(2) 2>&1; \
run=$$?; [ $$run -eq 0 ] || status=1; \
echo "$(1):"; grep -E '^(PASS|FAIL|INFO|FIGURE)' $(2); \
[ $$run -eq 0 ] || grep -qE '^FAIL' $(2) || tail -5 $(2)
endef

check-flow:
	@status=0; $(call flow_gate,$(BANK),$(CHECKS_DIR)/$(BANK)/check_flow.log); \
	$(call flow_gate,$(TOP),$(CHECKS_DIR)/$(TOP)/check_flow.log); exit $$status

check-flow-bank:
	@status=0; $(call flow_gate,$(BANK),$(CHECKS_DIR)/$(BANK)/check_flow.log); exit $$status

check-flow-slice:
	@status=0; $(call flow_gate,$(TOP),$(CHECKS_DIR)/$(TOP)/check_flow.log); exit $$status

# The bank with one fault for each line of the gate but the power grid, and
# each must fail its own line. In copies of the constraints, shift names a
# port that doesn't exist, capture loses the output delays of the spine and
# func gets the core clock at half its period, while the copy of the pending
# list lists func's slow setup at -1.0 ps, its slow hold without a figure and
# its fast setup not at all. A copy of the database loses one net's wire, the
# fixing of one macro and one cell's power pin, and gets one DRC marker.
FLOW_BROKEN := $(CHECKS_DIR)/broken/flow

define flow_damage
read_db $$::env(CHECK_DB_IN)
set block [ord::get_db_block]

# one signal net without its wire
foreach net [$$block getNets] {
    if {![$$net isSpecial] && [$$net getSigType] eq "SIGNAL" && [$$net getWire] ne "NULL"
        && [$$net getITermCount] + [$$net getBTermCount] >= 2} {
        puts "damaged routes: [$$net getName]"
        odb::dbWire_destroy [$$net getWire]
        break
    }
}

# one macro no longer fixed
foreach inst [$$block getInsts] {
    if {[[$$inst getMaster] isBlock] && [$$inst isFixed]} {
        puts "damaged macros: [$$inst getName]"
        $$inst setPlacementStatus PLACED
        break
    }
}

# one cell's power pin off its net
set supply ""
foreach inst [$$block getInsts] {
    if {$$supply ne "" || [[$$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$$inst getITerms] {
        if {[[$$iterm getMTerm] getSigType] eq "POWER" && [$$iterm getNet] ne "NULL"} {
            set supply [$$inst getName]/[[$$iterm getMTerm] getName]
            puts "damaged supply pins: $$supply"
            $$iterm disconnect
            break
        }
    }
}

# one router violation over the first instance
set category [odb::dbMarkerCategory_createOrGet $$block DRC]
[odb::dbMarker_create $$category] addShape [[[lindex [$$block getInsts] 0] getBBox] getBox]
puts "damaged drc markers: [$$category getMarkerCount]"

write_db $$::env(CHECK_DB)
endef

check-flow-fails: export FLOW_DAMAGE := $(flow_damage)
check-flow-fails:
	@rm -rf $(FLOW_BROKEN); mkdir -p $(FLOW_BROKEN)/constraints
	test -f $(BUILD)/$(BANK)/12_final.odb
	cp constraints/$(BANK)/*.sdc $(FLOW_BROKEN)/constraints/
	echo 'set_input_delay 100 -clock shift_clk [get_ports no_such_port]' >> $(FLOW_BROKEN)/constraints/shift.sdc
	sed -i '/^set_output_delay .*spine_outputs/d' $(FLOW_BROKEN)/constraints/capture.sdc
	sed -i 's/^create_clock -name core_clk -period 900.9 /create_clock -name core_clk -period 450.45 /' \
	    $(FLOW_BROKEN)/constraints/func.sdc
	@grep -q 'period 450.45 ' $(FLOW_BROKEN)/constraints/func.sdc || { echo "period not changed"; exit 1; }
	@! grep -q '^set_output_delay .*spine_outputs' $(FLOW_BROKEN)/constraints/capture.sdc || { echo "output delays not removed"; exit 1; }
	grep -v '^flow_slack_$(BANK)_' signoff/pending > $(FLOW_BROKEN)/pending
	printf '%s\n' 'flow_slack_$(BANK)_func_slow_setup -1.0 ps, damaged copy' \
	    'flow_slack_$(BANK)_func_slow_hold about zero, damaged copy' >> $(FLOW_BROKEN)/pending
	@printf '%s\n' "$$FLOW_DAMAGE" > $(FLOW_BROKEN)/damage.tcl
	@CHECK_DB_IN=$(BUILD)/$(BANK)/12_final.odb CHECK_DB=$(FLOW_BROKEN)/12_final.odb \
	    $(RUN_LAYOUT) $(FLOW_BROKEN)/damage.tcl > $(FLOW_BROKEN)/damage.log 2>&1 \
	    || { tail -5 $(FLOW_BROKEN)/damage.log; exit 1; }
	@grep '^damaged' $(FLOW_BROKEN)/damage.log
	@[ $$(grep -c '^damaged' $(FLOW_BROKEN)/damage.log) -eq 4 ] || { echo "the database was not damaged in every way"; exit 1; }
	@status=0; $(call flow_gate,$(BANK),$(FLOW_BROKEN)/check_flow.log, \
	    SDC=$(FLOW_BROKEN)/constraints/func.sdc CHECK_PENDING=$(FLOW_BROKEN)/pending CHECK_DB=$(FLOW_BROKEN)/12_final.odb); \
	if [ $$status -eq 0 ]; then echo "flow gate passed on the damaged bank"; exit 1; fi; \
	log=$(FLOW_BROKEN)/check_flow.log; missed=0; \
	for expected in 'constraints shift: .*no_such_port' 'endpoints capture: [1-9]' \
	    'slack func_slow: setup -.*worse than the -1.0 ps that flow_slack_$(BANK)_func_slow_setup lists' \
	    'slack func_slow: hold .*flow_slack_$(BANK)_func_slow_hold does not begin with a figure' \
	    'slack func_fast: setup -.*has no flow_slack_$(BANK)_func_fast_setup' 'drc markers: 1 '; do \
	    grep -q "^FAIL $$expected" $$log || { echo "not caught: $$expected"; missed=1; }; \
	done; \
	for line in routes macros 'supply pins'; do \
	    name=$$(sed -n "s/^damaged $$line: //p" $(FLOW_BROKEN)/damage.log); \
	    grep "^FAIL $$line: " $$log | grep -qF -- "$$name" || { echo "not caught: $$line $$name"; missed=1; }; \
	done; \
	[ $$missed -eq 0 ] || exit 1; \
	echo "flow gate failed on each fault of the damaged bank, as it must"
