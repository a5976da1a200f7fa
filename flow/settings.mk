# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       = $(PLATFORM_DIR)/lef

TECH_LEF      = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS     = $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS    = $(LEF_DIR)/fakeram7_128x64.lef $(LEF_DIR)/fakeram7_256x32.lef

# Liberty of one corner and threshold: $(call cell_libs,CORNER,VT)
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(2)VT_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(2)VT_$(1)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(2)VT_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)VT_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(2)VT_$(1)_nldm_220123.lib

# The fakeram views are typical only. They stay last, because the first file sets the units.
MACRO_LIBS    = $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeram7_256x32.lib

# SYNTHESIS
SYNTH_VT      = LVT
SYNTH_LIBS    = $(foreach vt,$(SYNTH_VT),$(call cell_libs,SS,$(patsubst %VT,%,$(vt)))) $(MACRO_LIBS)

# LAYOUT
# Repair may take any of the three thresholds. The SLVT share is held to 25% by the floorplan check.
LAYOUT_VT     = L R SL
SLOW_LIBS     = $(foreach vt,$(LAYOUT_VT),$(call cell_libs,SS,$(vt))) $(MACRO_LIBS)
TYPICAL_LIBS  = $(foreach vt,$(LAYOUT_VT),$(call cell_libs,TT,$(vt))) $(MACRO_LIBS)
FAST_LIBS     = $(foreach vt,$(LAYOUT_VT),$(call cell_libs,FF,$(vt))) $(MACRO_LIBS)

DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# GDS
CELL_GDS      = $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH  = $(PLATFORM_DIR)/KLayout/asap7.lyt

THREADS      ?= 8
