# ASAP7 kit files

KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR = $(KIT_DIR)/lef

# Threshold flavours offered to synthesis and repair
KIT_VTS ?= LVT RVT SLVT

# Liberty of the standard cells for one corner (SS, TT or FF) and the flavours given
kit_cell_libs = $(foreach vt,$(2),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

kit_vt_tag = $(patsubst %VT,%,$(1))

KIT_TECH_LEF = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
KIT_CELL_LEFS = $(foreach vt,$(KIT_VTS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(call kit_vt_tag,$(vt))_1x_220121a.lef)
KIT_RC_TCL = $(KIT_DIR)/setRC.tcl
KIT_RCX_RULES = $(KIT_DIR)/rcx_patterns.rules
KIT_LYT = $(KIT_DIR)/KLayout/asap7.lyt
KIT_TRACKS_TCL = $(KIT_DIR)/openRoad/make_tracks.tcl
KIT_SITE = asap7sc7p5t

# Bank SRAM, with one typical view that serves every corner
BANK_RAM = fakeram_256x64
BANK_RAM_LEF = $(KIT_LEF_DIR)/$(BANK_RAM).lef
BANK_RAM_LIB = $(KIT_LIB_DIR)/$(BANK_RAM).lib
BANK_RAM_MODEL = $(KIT_DIR)/verilog/$(BANK_RAM).v

# Cell models for simulation, in the kit's one flavour
KIT_CELL_MODELS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,\
  $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v) $(KIT_DIR)/verilog/stdcell/empty.v
