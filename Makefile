SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place_timing

BUILD_DIR ?= build
PNR_DIR = $(BUILD_DIR)/pnr

-include tools/tools.mk
include flow/config.mk

export PNR_DIR NETLIST TECH_LEF SC_LEF MACRO_LEFS LIB_FILES TRACKS_TCL RC_TCL FUNC_SDC CELL_AREA_UM2

FLOW_COMMON = flow/common.tcl flow/settings.tcl
KIT_INPUTS = $(KIT_STAMP) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(LIB_FILES) $(TRACKS_TCL)

# the reduced stack's files come with its stamp
$(filter-out $(KIT_STAMP),$(KIT_INPUTS)): $(KIT_STAMP)

.PHONY: FORCE floorplan pins macros pdn taps scan_swap global_place_early scan_stitch global_place \
  detail_place place place_timing place_image check_floorplan clean_pnr
FORCE:

$(PNR_DIR)/logs $(PNR_DIR)/reports:
	mkdir -p $@

define tool_required
	@if [ -z "$($(1))" ]; then echo "$(1) is not set: tools/tools.mk defines it"; exit 1; fi
endef

# A stage runs again when the content of its inputs changes: its checksum file is rewritten only then.
# $(1) stage, $(2) the stage before it, $(3) further inputs
define pnr_stage
$(PNR_DIR)/$(1).sum: FORCE $(if $(2),$(PNR_DIR)/$(2).done) $(3) | $(PNR_DIR)/logs
	@sha256sum $(FLOW_COMMON) flow/$(1).tcl $(if $(2),$(PNR_DIR)/$(2).odb) $(3) > $$@.new
	@echo "CELL_AREA_UM2=$(CELL_AREA_UM2)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(1).done: $(PNR_DIR)/$(1).sum
	$(call tool_required,PNR)
	@rm -f $$@
	$(PNR) -exit flow/$(1).tcl 2>&1 | tee $(PNR_DIR)/logs/$(1).log
	@touch $$@
endef

$(eval $(call pnr_stage,2_1_floorplan,,$(NETLIST) $(KIT_INPUTS)))
$(eval $(call pnr_stage,2_2_pins,2_1_floorplan,$(LIB_FILES)))
$(eval $(call pnr_stage,2_3_macros,2_2_pins,$(LIB_FILES)))
$(eval $(call pnr_stage,2_4_pdn,2_3_macros,$(LIB_FILES)))
$(eval $(call pnr_stage,2_5_taps,2_4_pdn,$(LIB_FILES)))
$(eval $(call pnr_stage,2_6_scan_swap,2_5_taps,$(LIB_FILES)))
$(eval $(call pnr_stage,3_1_global_place_early,2_6_scan_swap,$(LIB_FILES) $(RC_TCL)))
$(eval $(call pnr_stage,3_2_scan_stitch,3_1_global_place_early,$(LIB_FILES)))
$(eval $(call pnr_stage,3_3_global_place,3_2_scan_stitch,$(LIB_FILES) $(RC_TCL) $(FUNC_SDC)))
$(eval $(call pnr_stage,3_4_detail_place,3_3_global_place,$(LIB_FILES) $(RC_TCL) $(FUNC_SDC)))
$(eval $(call pnr_stage,3_5_place_timing,3_4_detail_place,$(LIB_FILES) $(RC_TCL) $(FUNC_SDC)))

floorplan: $(PNR_DIR)/2_1_floorplan.done
pins: $(PNR_DIR)/2_2_pins.done
macros: $(PNR_DIR)/2_3_macros.done
pdn: $(PNR_DIR)/2_4_pdn.done
taps: $(PNR_DIR)/2_5_taps.done
scan_swap: $(PNR_DIR)/2_6_scan_swap.done
global_place_early: $(PNR_DIR)/3_1_global_place_early.done
scan_stitch: $(PNR_DIR)/3_2_scan_stitch.done
global_place: $(PNR_DIR)/3_3_global_place.done
detail_place place: $(PNR_DIR)/3_4_detail_place.done

place_timing: $(PNR_DIR)/3_5_place_timing.done | $(PNR_DIR)/reports
	@cat $(PNR_DIR)/*.runtime | tee $(PNR_DIR)/reports/runtimes.rpt

# pictures and the floorplan check read the DEF in a fresh session of the open tools
IMAGE_DEF ?= $(PNR_DIR)/3_place.def
IMAGE_PNG ?= $(PNR_DIR)/reports/$(basename $(notdir $(IMAGE_DEF))).png
IMAGE_WIDTH ?= 2000
place_image: $(PNR_DIR)/3_4_detail_place.done | $(PNR_DIR)/reports
	$(call tool_required,OPENROAD)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(IMAGE_DEF) IMAGE_PNG=$(IMAGE_PNG) IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  $(OPENROAD) -no_splash -gui -exit scripts/layout_image.tcl 2>&1 | tee $(PNR_DIR)/logs/place_image.log

CHECK_DEF ?= $(PNR_DIR)/3_place.def
check_floorplan: $(PNR_DIR)/3_4_detail_place.done
	$(call tool_required,OPENROAD)
	CHECK_DEF=$(CHECK_DEF) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(PNR_DIR)/logs/check_floorplan.log

clean_pnr:
	rm -rf $(PNR_DIR)
