# ASAP7 files, read from the installed platform at run time

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# slow corner (SS, 0.63 V, 100 C), three thresholds, LVT first
VT_TAGS := LVT RVT SLVT
SLOW_CELL_LIBS := $(foreach vt,$(VT_TAGS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# fast (FF, 0.77 V, 0 C) and typical (TT, 0.7 V, 25 C) corners, same files
FAST_CELL_LIBS := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
TYPICAL_CELL_LIBS := $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))

# SRAM macros, typical views only
MACROS := fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
    $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
    $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# layout of the cells, and KLayout's layer table for the GDS merge
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Cells kept out of synthesis and repair. The platform bars the x1p and xp
# sizes to ease routing. Plain flops without a scan twin (DFFHQx4, DFFLQx4,
# DFFASRHQN) must never appear, because every flop becomes a scan flop after
# the floorplan. Scan flops, clock gates and latches are placed only by the
# RTL wrappers and the scan scripts.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG* DHL* DLL*

# in layout the scan flops may be resized, and plain flops are gone
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFLQ* DFFASRHQN* ICG* DHL* DLL*

export PLATFORM_DIR SLOW_CELL_LIBS FAST_CELL_LIBS TYPICAL_CELL_LIBS MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS RC_TCL TRACKS_TCL CELL_GDS KLAYOUT_TECH
export DONT_USE LAYOUT_DONT_USE
