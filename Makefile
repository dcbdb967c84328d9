# Sangju-SLC slice: synthesis and layout to the final GDS
#
# Every stage writes build/LEVEL/STAGE.odb. A stage runs again when the
# content of one of its inputs changes: each checkpoint depends on a stamp
# file that holds the hashes of its inputs, and the checkpoint keeps a copy
# of the stamp it was built from (STAGE.odb.inputs), so dates alone never
# cause a run.

SHELL := /bin/bash
.DELETE_ON_ERROR:

include flow/kit.mk
include tools/tools.mk
include tools/sim.mk
-include formal/model.mk
include formal/proof.mk
.DEFAULT_GOAL := all

# fixed thread count, so that runs repeat exactly
THREADS := 8
BUILD := build
BANK := slc_bank
TOP := slc_slice
RTL := $(sort $(wildcard rtl/*.v))
OPENROAD ?= openroad
PYTHON_EXE ?= python3

.PHONY: all ci signoff docs timing-modes place place-bank place-top route route-bank route-top \
    synth-bank synth-top views-bank check-floorplan check-floorplan-fails pictures clean FORCE

all: route check-floorplan check-floorplan-fails pictures

# the layout's share of continuous integration
# integration checks in order, with a pass and fail count (README, section Tests)
ci:
	scripts/ci_checks.sh

# both levels to GDS, the sign-off command at each, and the own checks (hours)
signoff:
	scripts/signoff_checks.sh

# every document renders without a warning
docs:
	@for file in doc/*.rst tools/README.rst; do python3 -m docutils --halt=warning $$file /dev/null || exit 1; done

place: place-bank place-top
synth-bank: $(BUILD)/$(BANK)/1_synth.v
synth-top: $(BUILD)/$(TOP)/1_synth.v
place-bank: $(BUILD)/$(BANK)/8_detail_place.odb
place-top: $(BUILD)/$(TOP)/8_detail_place.odb
route: route-bank route-top
route-bank: $(BUILD)/$(BANK)/6_final.gds
route-top: $(BUILD)/$(TOP)/6_final.gds
CORNERS := slow typical fast
VIEWS := $(BUILD)/$(BANK)/$(BANK).lef $(foreach corner,$(CORNERS),$(BUILD)/$(BANK)/$(BANK)_$(corner).lib) \
    $(foreach corner,$(CORNERS),$(BUILD)/$(BANK)/$(BANK)_$(corner).mean)
views-bank: $(VIEWS)

# $(call stamp,FILE,INPUT FILES,WORDS): hashes of the inputs and the words
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Shell guards around a step's commands: a result that was built from the
# stamp's present content is kept, whatever the dates of the two files say,
# and a finished step records that content beside its result.
built_from = [ -f $(2) ] && cmp -s $(1) $(2).inputs
record = cp $(1) $(2).inputs

KIT_WORDS = $(SLOW_CELL_LIBS) $(MACRO_LIBS) $(MACRO_LEFS) $(TECH_LEF) $(CELL_LEFS) $(DONT_USE) $(LAYOUT_DONT_USE) $(THREADS)
LAYOUT_WORDS = $(KIT_WORDS) $(FAST_CELL_LIBS) $(MODES)

# timing modes; stages from detailed placement on repair in all of them
MODES := func shift capture

# per level: constraints, hardened blocks below it, and the tool environment
SDC_$(BANK) := $(foreach mode,$(MODES),constraints/$(BANK)/$(mode).sdc) constraints/$(BANK)/environment.sdc
SDC_$(TOP) := $(foreach mode,$(MODES),constraints/$(TOP)/$(mode).sdc) constraints/$(TOP)/environment.sdc
BLOCK_LEFS_$(BANK) :=
BLOCK_LIBS_$(BANK) :=
FAST_BLOCK_LIBS_$(BANK) :=
BLOCK_GDS_$(BANK) :=
BLACKBOX_$(BANK) :=
BLOCK_MEANS_$(BANK) :=
BLOCK_LEFS_$(TOP) := $(BUILD)/$(BANK)/$(BANK).lef
BLOCK_LIBS_$(TOP) := $(BUILD)/$(BANK)/$(BANK)_slow.lib
FAST_BLOCK_LIBS_$(TOP) := $(BUILD)/$(BANK)/$(BANK)_fast.lib
BLOCK_GDS_$(TOP) := $(BUILD)/$(BANK)/6_final.gds
BLACKBOX_$(TOP) := $(BANK)
# the bank's mean register clock arrival at the slow corner, for the top's tree
BLOCK_MEANS_$(TOP) := $(BUILD)/$(BANK)/$(BANK)_slow.mean

level_env = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SETTINGS=flow/$(1).tcl THREADS=$(THREADS) \
    SDC=$(firstword $(SDC_$(1))) SIGNOFF_SDC_DIR=/opt/signoff MODES="$(MODES)" \
    BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))" \
    FAST_BLOCK_LIBS="$(FAST_BLOCK_LIBS_$(1))" BLACKBOX="$(BLACKBOX_$(1))" BLOCK_MEANS="$(BLOCK_MEANS_$(1))"

# synthesis
define synthesis_rules
$(BUILD)/$(1)/1_synth.stamp: $(BLOCK_LIBS_$(1)) FORCE
	$$(call stamp,$$@,$(RTL) tools/synth.tcl constraints/$(1)/func.sdc constraints/$(1)/environment.sdc $(BLOCK_LIBS_$(1)),$(KIT_WORDS))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	@if $$(call built_from,$$<,$$@); then touch $$@; exit 0; fi; \
	echo "synthesis of $(1)"; \
	$(call level_env,$(1)) OUT_DIR=$(BUILD)/$(1) RTL_FILES="$(RTL)" \
	    $(RUN_SYNTHESIS) > $(BUILD)/$(1)/1_synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/1_synth.log; exit 1; }; \
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(BUILD)/$(1)/1_synth.log; \
	$$(call record,$$<,$$@)
endef

# one layout stage: $(call stage_rules,LEVEL,STAGE,PREVIOUS CHECKPOINT)
define stage_rules
$(BUILD)/$(1)/$(2).stamp: $(3) $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)) $(FAST_BLOCK_LIBS_$(1)) $(BLOCK_MEANS_$(1)) FORCE
	$$(call stamp,$$@,flow/$(2).tcl flow/load.tcl $(LAYOUT_HOOKS) flow/scan.tcl flow/scan_enable.tcl flow/$(1).tcl $(3) $(SDC_$(1)) \
	    $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)) $(FAST_BLOCK_LIBS_$(1)) $(BLOCK_MEANS_$(1)),$(LAYOUT_WORDS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@if $$(call built_from,$$<,$$@); then touch $$@; exit 0; fi; \
	echo "$(2) of $(1)"; \
	$(call level_env,$(1)) $(RUN_LAYOUT) flow/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }; \
	$$(call record,$$<,$$@)
endef

define level_rules
$(eval $(call synthesis_rules,$(1)))
$(eval $(call stage_rules,$(1),1_floorplan,$(BUILD)/$(1)/1_synth.v))
$(eval $(call stage_rules,$(1),2_scan_swap,$(BUILD)/$(1)/1_floorplan.odb))
$(eval $(call stage_rules,$(1),3_macros,$(BUILD)/$(1)/2_scan_swap.odb))
$(eval $(call stage_rules,$(1),4_pins,$(BUILD)/$(1)/3_macros.odb))
$(eval $(call stage_rules,$(1),5_power,$(BUILD)/$(1)/4_pins.odb))
$(eval $(call stage_rules,$(1),6_global_place,$(BUILD)/$(1)/5_power.odb))
$(eval $(call stage_rules,$(1),7_scan_stitch,$(BUILD)/$(1)/6_global_place.odb))
$(eval $(call stage_rules,$(1),8_detail_place,$(BUILD)/$(1)/7_scan_stitch.odb))
$(eval $(call stage_rules,$(1),9_clock_tree,$(BUILD)/$(1)/8_detail_place.odb))
$(eval $(call stage_rules,$(1),10_global_route,$(BUILD)/$(1)/9_clock_tree.odb))
$(eval $(call stage_rules,$(1),11_detail_route,$(BUILD)/$(1)/10_global_route.odb))
$(eval $(call stage_rules,$(1),11_eco,$(BUILD)/$(1)/11_detail_route.odb))
$(eval $(call stage_rules,$(1),12_final,$(BUILD)/$(1)/11_eco.odb))
$(eval $(call gds_rules,$(1)))
endef

# The final stage writes 6_final.odb, .def and .v beside its checkpoint.
# KLayout streams the DEF with the cells' own layouts; SRAMs have none and
# stay empty, and a bank is taken in from its own GDS.
define gds_rules
$(BUILD)/$(1)/6_final.def: $(BUILD)/$(1)/12_final.odb
	@touch $$@

$(BUILD)/$(1)/gds.stamp: $(BUILD)/$(1)/6_final.def $(BLOCK_GDS_$(1)) FORCE
	$$(call stamp,$$@,flow/merge_gds.py $(BUILD)/$(1)/6_final.def $(BLOCK_GDS_$(1)),$(CELL_GDS) $(KLAYOUT_TECH))

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/gds.stamp
	@if $$(call built_from,$$<,$$@); then touch $$@; exit 0; fi; \
	echo "GDS of $(1)"; \
	$(PYTHON_EXE) flow/merge_gds.py --def $(BUILD)/$(1)/6_final.def --tech $(KLAYOUT_TECH) \
	    --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_$(1)) \
	    --layouts $(CELL_GDS) $(BLOCK_GDS_$(1)) --out $$@ > $(BUILD)/$(1)/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }; \
	tail -3 $(BUILD)/$(1)/gds.log; \
	$$(call record,$$<,$$@)
endef

$(eval $(call level_rules,$(BANK)))
$(eval $(call level_rules,$(TOP)))

# The top reads the routed bank as a block: its abstract and a timing model
# for each corner, each written in a session of its own so that no corner's
# delays leak into another's model. The constraints leave out the input
# driving cells, which the model would otherwise count into every arc, and
# keep the scan pins and the scan enable free, so that the top times shift
# and capture through the same model.
VIEW_SDC := $(BUILD)/$(BANK)/views/func.sdc
$(BUILD)/$(BANK)/views.stamp: $(BUILD)/$(BANK)/12_final.odb FORCE
	$(call stamp,$@,flow/abstract.tcl flow/load.tcl $(LAYOUT_HOOKS) flow/$(BANK).tcl $< $(SDC_$(BANK)),$(LAYOUT_WORDS) $(TYPICAL_CELL_LIBS))

$(VIEWS) &: $(BUILD)/$(BANK)/views.stamp
	@if $(call built_from,$<,$(BUILD)/$(BANK)/$(BANK).lef); then touch $(VIEWS); exit 0; fi; \
	echo "views of $(BANK)"; \
	mkdir -p $(dir $(VIEW_SDC)); \
	grep -v set_driving_cell constraints/$(BANK)/environment.sdc > $(dir $(VIEW_SDC))environment.sdc; \
	grep -v -e 'set_case_analysis 0 \[get_ports scan_en\]' -e 'set_false_path .*scan_' \
	    constraints/$(BANK)/func.sdc > $(VIEW_SDC); \
	for corner in $(CORNERS); do \
	    $(call level_env,$(BANK)) SDC=$(VIEW_SDC) CORNER=$$corner $(RUN_LAYOUT) flow/abstract.tcl \
	        > $(BUILD)/$(BANK)/abstract_$$corner.log 2>&1 || { tail -30 $(BUILD)/$(BANK)/abstract_$$corner.log; exit 1; }; \
	done; \
	$(call record,$<,$(BUILD)/$(BANK)/$(BANK).lef)

# floorplan and scan check of both placed levels, and once on settings that
# must fail it
check-floorplan: $(BUILD)/$(BANK)/8_detail_place.odb $(BUILD)/$(TOP)/8_detail_place.odb
	@for level in $(BANK) $(TOP); do \
	    DESIGN=$$level BUILD_DIR=$(BUILD)/$$level SETTINGS=flow/$$level.tcl THREADS=$(THREADS) \
	    BLOCK_LEFS="$$( [ $$level = $(TOP) ] && echo $(BLOCK_LEFS_$(TOP)) )" \
	    $(RUN_LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/$$level/check_floorplan.log 2>&1; \
	    status=$$?; \
	    grep -E '^(PASS|FAIL|INFO|slc_)' $(BUILD)/$$level/check_floorplan.log; \
	    [ $$status -eq 0 ] || { tail -3 $(BUILD)/$$level/check_floorplan.log; exit 1; }; \
	done

check-floorplan-fails: $(BUILD)/$(BANK)/8_detail_place.odb
	sed -e 's/^set utilization_band .*/set utilization_band {0.20 0.30}/' \
	    -e 's/^set scan_chains .*/set scan_chains 12/' \
	    -e 's/^set top_routing_layer .*/set top_routing_layer M4/' \
	    flow/$(BANK).tcl > $(BUILD)/$(BANK)/broken_settings.tcl
	@if $(call level_env,$(BANK)) SETTINGS=$(BUILD)/$(BANK)/broken_settings.tcl \
	    $(RUN_LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/$(BANK)/check_broken.log 2>&1; then \
	    echo "floorplan check passed on broken settings"; exit 1; \
	else \
	    grep -c '^FAIL' $(BUILD)/$(BANK)/check_broken.log | xargs echo "floorplan check failed as expected, faults:"; \
	fi

# setup and hold of each routed level in every mode, at the slow and the
# fast corner, on extracted wires
timing-modes: $(BUILD)/$(BANK)/12_final.odb $(BUILD)/$(TOP)/12_final.odb
	@$(foreach level,$(BANK) $(TOP), \
	    $(call level_env,$(level)) $(RUN_LAYOUT) scripts/report_modes.tcl > $(BUILD)/$(level)/timing_modes.log 2>&1 \
	        || { tail -5 $(BUILD)/$(level)/timing_modes.log; exit 1; }; \
	    grep -E '^(scene|scan enable):' $(BUILD)/$(level)/timing_modes.log | sed 's/^/$(level) /';)

# layout pictures of the routed levels, drawn by OpenROAD from the final DEF
pictures: $(BUILD)/$(BANK)/layout.png $(BUILD)/$(TOP)/layout.png

$(BUILD)/%/picture.stamp: $(BUILD)/%/12_final.odb FORCE
	$(call stamp,$@,scripts/picture.tcl $(BUILD)/$*/6_final.def,)

$(BUILD)/%/layout.png: $(BUILD)/%/picture.stamp
	@if $(call built_from,$<,$@); then touch $@; exit 0; fi; \
	echo "picture of $*"; \
	DESIGN=$* BUILD_DIR=$(BUILD)/$* BLOCK_LEFS="$(BLOCK_LEFS_$*)" QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit scripts/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	    || { tail -10 $(BUILD)/$*/picture.log; exit 1; }; \
	$(call record,$<,$@)

clean:
	rm -rf $(BUILD)/$(BANK) $(BUILD)/$(TOP)

FORCE:

.PRECIOUS: $(BUILD)/%/picture.stamp

# own checks of the finished levels; included last, since their rules name the
# levels and folders set above
include scripts/checks.mk
include scripts/flow_gate.mk
include scripts/ir.mk
