# Netlist simulations and the RTL bench with one sub-bank a bank, in Poppy,
# included by the Makefile

BUILD ?= build
NETLIST_SIM_DIR ?= $(BUILD)/netlist
# The final netlists of both levels, less their filler cells, which have no
# function and make up most of the instances.
BANK_NETLIST ?= $(NETLIST_SIM_DIR)/slc_bank_final.v
TOP_NETLIST ?= $(NETLIST_SIM_DIR)/slc_slice_final.v

$(NETLIST_SIM_DIR)/%_final.v: $(BUILD)/%/6_final.v
	@mkdir -p $(@D)
	grep -v -E '^ *FILLER(xp5)?_ASAP7_75t_[A-Z]+ [A-Za-z0-9_]+ \(\);$$' $< > $@

SIM_SEED ?= 1

# The longest chain the specification allows, plus 100 frames to compare.
SCAN_FRAMES ?= 1100

RUN_SIM = poppy sim --seed $(SIM_SEED) --timescale 1ns/1ps
RUN_NETLIST_SIM = $(RUN_SIM) -nospecify

SIM_RTL = $(sort $(wildcard rtl/*.v))
MACRO_MODELS = $(sort $(wildcard tb/macros/*.v))

# The kit ships models of its RVT cells only. The placed netlists also use LVT
# and SLVT cells, whose function is the same, so renamed copies are made at run
# time in the build folder.
VT_MODELS = $(NETLIST_SIM_DIR)/cells/cells_L.v $(NETLIST_SIM_DIR)/cells/cells_SL.v

$(NETLIST_SIM_DIR)/cells/cells_%.v: tb/netlist/kit_cells.f
	@mkdir -p $(@D)
	sed 's|^\$$FLOW_HOME|$(FLOW_HOME)|' $< | xargs cat | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

netlist_files = -f tb/netlist/kit_cells.f $(VT_MODELS) $(1) $(2) $(3)

# scan flops of each level, without the test clock generator's, which are on no chain
scan_flops = $$(grep -cE '^ *SDF[A-Za-z0-9_]+ ' $(1))
top_scan_flops = $$(grep -E '^ *SDF[A-Za-z0-9_]+ ' $(1) | grep -vc 'u_test_clock\.')

# $(call scan_run,LOG,BANK NETLIST,TOP NETLIST)
scan_run = $(RUN_NETLIST_SIM) $(call netlist_files,$(MACRO_MODELS),$(2),$(3)) tb/netlist/scan_tb.sv --top tb \
    +frames=$(SCAN_FRAMES) +bank_flops=$(call scan_flops,$(2)) +top_flops=$(call top_scan_flops,$(3)) > $(1) 2>&1

bist_run = $(RUN_NETLIST_SIM) $(call netlist_files,$(2),$(BANK_NETLIST),$(TOP_NETLIST)) tb/netlist/bist_tb.sv \
    --top tb $(3) > $(1) 2>&1

xcheck_rtl_run = $(RUN_SIM) -f tb/netlist/kit_cells.f $(2) $(MACRO_MODELS) tb/netlist/xcheck_tb.sv --top tb > $(1) 2>&1

.PHONY: netlist-sims netlist-sims-fails scan-shift scan-shift-fails bist-netlist bist-netlist-fails \
    xcheck xcheck-fails

netlist-sims: scan-shift bist-netlist xcheck
netlist-sims-fails: scan-shift-fails bist-netlist-fails xcheck-fails

scan-shift: $(VT_MODELS) $(BANK_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(NETLIST_SIM_DIR)
	@$(call scan_run,$(NETLIST_SIM_DIR)/scan_shift.log,$(BANK_NETLIST),$(TOP_NETLIST)); status=$$?; \
	grep -E '^(chain|group|scan shift)|ERROR|FATAL' $(NETLIST_SIM_DIR)/scan_shift.log; exit $$status

# Each *-fails target runs its check on a damaged copy and succeeds only when
# the check fails for the planted reason. Here chain 3 of the bank gets two SI
# pins swapped, and then is cut.
scan-shift-fails: $(VT_MODELS) $(BANK_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(NETLIST_SIM_DIR)/faults
	bash tb/netlist/plant_scan_fault.sh swap $(BANK_NETLIST) 3 100 $(NETLIST_SIM_DIR)/faults/bank_swapped.v
	@if $(call scan_run,$(NETLIST_SIM_DIR)/scan_swapped.log,$(NETLIST_SIM_DIR)/faults/bank_swapped.v,$(TOP_NETLIST)); then \
	    echo "scan shift passed with two SI pins swapped"; exit 1; fi; \
	grep -E 'chains hold' $(NETLIST_SIM_DIR)/scan_swapped.log; \
	grep -q 'bank0: the chains hold [0-9]* flops, the netlist' $(NETLIST_SIM_DIR)/scan_swapped.log \
	    || { echo "scan shift failed for another reason"; exit 1; }
	bash tb/netlist/plant_scan_fault.sh break $(BANK_NETLIST) 3 100 $(NETLIST_SIM_DIR)/faults/bank_broken.v
	@if $(call scan_run,$(NETLIST_SIM_DIR)/scan_broken.log,$(NETLIST_SIM_DIR)/faults/bank_broken.v,$(TOP_NETLIST)); then \
	    echo "scan shift passed with a broken chain"; exit 1; fi; \
	grep -E 'ERROR.*chain' $(NETLIST_SIM_DIR)/scan_broken.log | head; \
	grep -q 'chain 3 (bank0): scan_out follows scan_in at no length' $(NETLIST_SIM_DIR)/scan_broken.log \
	    || { echo "scan shift failed for another reason"; exit 1; }
	@echo "scan shift failed on both damaged netlists, as it must"

bist-netlist: $(VT_MODELS) $(BANK_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(NETLIST_SIM_DIR)
	@$(call bist_run,$(NETLIST_SIM_DIR)/bist.log,$(MACRO_MODELS)); status=$$?; \
	grep -vE '^\s*(Time:|$$)' $(NETLIST_SIM_DIR)/bist.log; exit $$status

# bit 0 of one check-bit array stuck high (bank 2, sub-bank 1, group 2, which is macro 88)
STUCK_MODEL = $(NETLIST_SIM_DIR)/faults/fakeram7_256x32.v

bist-netlist-fails: $(VT_MODELS) $(BANK_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(NETLIST_SIM_DIR)/faults
	sed -e 's/^module fakeram7_256x32 (/module fakeram7_256x32 #(parameter [31:0] STUCK_HIGH = 32'"'"'h0) (/' \
	    -e 's/rd_out <= mem\[addr_in\];/rd_out <= mem[addr_in] | STUCK_HIGH;/' \
	    tb/macros/fakeram7_256x32.v > $(STUCK_MODEL)
	@grep -q 'mem\[addr_in\] | STUCK_HIGH' $(STUCK_MODEL) || { echo "stuck bit not planted"; exit 1; }
	@if $(call bist_run,$(NETLIST_SIM_DIR)/bist_stuck.log,$(filter-out %/fakeram7_256x32.v,$(MACRO_MODELS)) $(STUCK_MODEL),-D STUCK_CHECK_BIT); then \
	    echo "BIST passed with a stuck bit"; exit 1; fi; \
	grep -E 'BIST_RESULT|FATAL' $(NETLIST_SIM_DIR)/bist_stuck.log; \
	grep -q 'first failing macro 88$$' $(NETLIST_SIM_DIR)/bist_stuck.log \
	    || { echo "BIST failed without naming macro 88"; exit 1; }
	@echo "BIST failed on the stuck bit with macro 88, as it must"

xcheck: $(VT_MODELS) $(BANK_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(NETLIST_SIM_DIR)
	@echo "RTL:"; $(call xcheck_rtl_run,$(NETLIST_SIM_DIR)/xcheck_rtl.log,$(SIM_RTL)); status=$$?; \
	grep -vE '^\s*(Time:|$$)' $(NETLIST_SIM_DIR)/xcheck_rtl.log; exit $$status
	@echo "netlist:"; $(RUN_NETLIST_SIM) $(call netlist_files,$(MACRO_MODELS),$(BANK_NETLIST),$(TOP_NETLIST)) \
	    tb/netlist/xcheck_tb.sv --top tb > $(NETLIST_SIM_DIR)/xcheck_netlist.log 2>&1; status=$$?; \
	grep -vE '^\s*(Time:|$$)' $(NETLIST_SIM_DIR)/xcheck_netlist.log; exit $$status

# the memory command queue's valid flops lose their reset
BROKEN_QUEUE = $(NETLIST_SIM_DIR)/faults/slc_mem_if_queue.v

xcheck-fails:
	@mkdir -p $(NETLIST_SIM_DIR)/faults
	sed -e "/^ *held0 *<= 1'b0;/d" rtl/slc_mem_if_queue.v > $(BROKEN_QUEUE)
	@! cmp -s rtl/slc_mem_if_queue.v $(BROKEN_QUEUE) || { echo "reset not removed"; exit 1; }
	@if $(call xcheck_rtl_run,$(NETLIST_SIM_DIR)/xcheck_broken.log,$(filter-out rtl/slc_mem_if_queue.v,$(SIM_RTL)) $(BROKEN_QUEUE)); then \
	    echo "X check passed without the reset"; exit 1; fi; \
	grep -E 'ERROR|FATAL' $(NETLIST_SIM_DIR)/xcheck_broken.log | head -4; \
	grep -q 'mem_fill_ready = [01][01]x' $(NETLIST_SIM_DIR)/xcheck_broken.log \
	    || { echo "X check failed for another reason"; exit 1; }
	@echo "X check failed on the missing reset, as it must"

# The RTL bench on a build with SUB_BANKS at 1, outside sign-off, which
# simulates the design with its own sizes. The define sets the size of the
# design and of the bench.
BENCH_SIM_DIR ?= $(BUILD)/bench
ONE_SUB_BANK_RUNS ?= rate collide
bench_sources = $(shell python3 -c 'import json; d = json.load(open("designs/slc_slice.json")); \
    print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: bench-one-sub-bank

bench-one-sub-bank:
	@mkdir -p $(BENCH_SIM_DIR)
	@status=0; for run in $(ONE_SUB_BANK_RUNS); do \
	    log=$(BENCH_SIM_DIR)/one_sub_bank_$$run.log; \
	    $(RUN_SIM) --threads 1 -DSLC_SUB_BANKS=1 -f tb/netlist/kit_cells.f $(MACRO_MODELS) $(bench_sources) \
	        --top slc_tb +test=$$run +seed=$(SIM_SEED) > $$log 2>&1 || status=1; \
	    grep -E '^(FIGURE|BENCH|ERROR)|: error: ' $$log | head -12 | sed "s/^/$$run: /"; \
	    grep -q '^BENCH PASS' $$log || status=1; \
	done; exit $$status
