# ASAP7 kit files

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Technology and cell views
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeregfile_128x64.lef
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib

# Liberty of one corner (SS, TT or FF): LVT flops and clock buffers, RVT and SLVT logic
corner_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz \
  $(foreach vt,RVT SLVT,\
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib

# Macros come last, because the first library sets the units
SLOW_LIBS := $(call corner_libs,SS) $(MACRO_LIBS)
FAST_LIBS := $(call corner_libs,FF) $(MACRO_LIBS)

# Parasitics and tracks
RC_SETTINGS := $(PLATFORM_DIR)/setRC.tcl
TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

export TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS RC_SETTINGS TRACKS
