# inputs of the layout flow; each may be set on make's command line
NETLIST ?= $(or $(SYNTH_NETLIST),$(BUILD_DIR)/synth/colobus_chnl.v)
FUNC_SDC ?= constraints/func.sdc

# the reduced stack mirrors the platform's folders; KIT_STAMP is empty for any other platform folder
KIT_DIR ?= $(BUILD_DIR)/kit
PLATFORM_DIR ?= $(KIT_DIR)
KIT_STAMP ?= $(if $(filter $(KIT_DIR),$(PLATFORM_DIR)),$(KIT_DIR)/stack.checked)
TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TRACKS_TCL ?= $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL ?= $(PLATFORM_DIR)/setRC.tcl

# cells in the flavours that synthesis used, and macros, at the slow corner
VT_FLAVORS ?= $(or $(SYNTH_VT),RVT)
SC_LEF ?= $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
MACROS ?= fakeram_256x64 fakeram_256x128 fakeram7_256x256
MACRO_LEFS ?= $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
LIB_FILES ?= $(foreach vt,$(VT_FLAVORS), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# the netlist's cell area at RTL freeze (commit cd29e8f), in um2, which fixes the outline
CELL_AREA_UM2 ?= 14180.435
