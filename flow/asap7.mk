# ASAP7 files and cells, shared by both levels

export PLATFORM     = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR             = $(PLATFORM_DIR)/lib/NLDM

# threshold flavours: the first gives the flops and the clock buffers
export ASAP7_USE_VT ?= LVT RVT
vt_tag = $(patsubst %VT,%,$(1))
PRIMARY_VT_TAG = $(call vt_tag,$(firstword $(ASAP7_USE_VT)))

# views
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF   = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

corner_libs = $(foreach vt,$(ASAP7_USE_VT), \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIB_FILES = $(call corner_libs,SS)
export FAST_LIB_FILES = $(call corner_libs,FF)
export TYP_LIB_FILES  = $(call corner_libs,TT)
export LIB_FILES      = $(SLOW_LIB_FILES)

# SRAM macros: one typical view, used at every corner
MACRO_NAMES = fakeregfile_32x46 fakeregfile_64x64
export MACRO_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)

# cells
export PLACE_SITE    = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_$(PRIMARY_VT_TAG)
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_$(PRIMARY_VT_TAG) H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_$(PRIMARY_VT_TAG) L
export MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG) A Y
# Each flavour's rows take fill of their own implant.
export FILL_CELLS = $(foreach vt,$(ASAP7_USE_VT),$(foreach c,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(c)_ASAP7_75t_$(call vt_tag,$(vt))))

# Synthesis keeps off DFFHQx4, which has no scan twin, and off the scan flops,
# which the scan swap puts in after the floorplan.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# scan flops by the plain flop that they replace
export SCAN_CELL_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# routing and extraction
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES  = $(PLATFORM_DIR)/rcx_patterns.rules
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# stream: the cells' layouts, the KLayout technology and the datatype of port shapes
export GDS_FILES = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_PIN_DATATYPES = 251:0
