SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place_timing

BUILD_DIR ?= build
PNR_DIR = $(BUILD_DIR)/pnr

-include tools/tools.mk
include flow/config.mk
include model/model.mk
include tb/bench.mk
include scripts/checks/checks.mk
include scripts/scan/scan.mk
include scripts/power/power.mk

export PNR_DIR NETLIST TECH_LEF SC_LEF MACRO_LEFS LIB_FILES TRACKS_TCL RC_TCL FUNC_SDC CELL_AREA_UM2

FLOW_COMMON = flow/common.tcl flow/settings.tcl
KIT_INPUTS = $(KIT_STAMP) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(LIB_FILES) $(TRACKS_TCL)

# the reduced stack's files come with its stamp
$(filter-out $(KIT_STAMP),$(KIT_INPUTS)): $(KIT_STAMP)

.PHONY: FORCE floorplan pins macros pdn taps scan_swap global_place_early scan_stitch global_place \
  detail_place place place_timing place_image route_image clock_image check_floorplan clean_pnr cts route final eco gds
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
$(eval $(call pnr_stage,3_3_spare_cells,3_3_global_place,$(LIB_FILES) flow/spare_grid.tcl))
$(eval $(call pnr_stage,3_4_detail_place,3_3_spare_cells,$(LIB_FILES) $(RC_TCL) $(FUNC_SDC)))
$(eval $(call pnr_stage,3_5_place_timing,3_4_detail_place,$(LIB_FILES) $(RC_TCL) $(FUNC_SDC)))

# clock tree, routing and final files, timed at SS and FF
FAST_LIB_FILES ?= $(subst _SS_,_FF_,$(LIB_FILES))
RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
export FAST_LIB_FILES RCX_RULES
TIMED_INPUTS = $(LIB_FILES) $(FAST_LIB_FILES) $(RC_TCL) $(FUNC_SDC) flow/closure.tcl $(PNR_ESTIMATE_HOOK)
$(FAST_LIB_FILES) $(RCX_RULES): $(KIT_STAMP)

$(eval $(call pnr_stage,4_1_cts,3_4_detail_place,$(TIMED_INPUTS)))
$(eval $(call pnr_stage,4_1_scan_order,4_1_cts,$(TIMED_INPUTS)))
$(eval $(call pnr_stage,4_2_cts_repair,4_1_scan_order,$(TIMED_INPUTS)))
$(eval $(call pnr_stage,5_1_global_route,4_2_cts_repair,$(TIMED_INPUTS)))
$(eval $(call pnr_stage,5_2_detail_route,5_1_global_route,$(TIMED_INPUTS) $(RCX_RULES)))
$(eval $(call pnr_stage,6_1_final,5_2_detail_route,$(TIMED_INPUTS) $(RCX_RULES)))
$(eval $(call pnr_stage,6_2_fast_hold,6_1_final,$(TIMED_INPUTS) $(RCX_RULES)))
$(eval $(call pnr_stage,7_eco,6_2_fast_hold,$(TIMED_INPUTS) $(RCX_RULES)))
$(eval $(call pnr_stage,7_2_eco_fast_hold,7_eco,$(TIMED_INPUTS) $(RCX_RULES)))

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

cts: $(PNR_DIR)/4_2_cts_repair.done
route: $(PNR_DIR)/5_2_detail_route.done
final: $(PNR_DIR)/6_1_final.done
eco: $(PNR_DIR)/7_2_eco_fast_hold.done

# the routed layout's last step; revision B's views and reports name the ECO's
LAYOUT_DONE ?= $(PNR_DIR)/7_2_eco_fast_hold.done

# the GDS is streamed from the final DEF, which the ECO stage writes again
$(PNR_DIR)/final.def: | $(LAYOUT_DONE)

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS ?= $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
# the SRAMs have no layout and stay as their abstracts' outlines
GDS_ALLOW_EMPTY ?= fakeram.*
GDS_FORBIDDEN_LAYERS ?= M8 M9 V7 V8
gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def scripts/merge_gds.py $(KLAYOUT_TECH) $(CELL_GDS) | $(PNR_DIR)/logs
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(PNR_DIR)/final.def --top $(DESIGN_TOP) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --platform-tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --forbidden-layers $(GDS_FORBIDDEN_LAYERS) \
	  --out $@ 2>&1 | tee $(PNR_DIR)/logs/gds.log

# pictures and the floorplan check read the DEF in a fresh session of the open tools
IMAGE_DEF ?= $(PNR_DIR)/3_place.def
IMAGE_PNG ?= $(PNR_DIR)/reports/$(basename $(notdir $(IMAGE_DEF))).png
IMAGE_WIDTH ?= 2000
place_image: $(PNR_DIR)/3_4_detail_place.done | $(PNR_DIR)/reports
	$(call tool_required,OPENROAD)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(IMAGE_DEF) IMAGE_PNG=$(IMAGE_PNG) IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  $(OPENROAD) -no_splash -gui -exit scripts/layout_image.tcl 2>&1 | tee $(PNR_DIR)/logs/place_image.log

# picture of the routed design for its run record, cut to 1,000 pixels and 64 colours
ROUTE_IMAGE ?= $(PNR_DIR)/reports/final_small.png
route_image: $(LAYOUT_DONE) | $(PNR_DIR)/reports
	$(MAKE) place_image IMAGE_DEF=$(PNR_DIR)/final.def IMAGE_PNG=$(PNR_DIR)/reports/final.png IMAGE_WIDTH=2000
	convert $(PNR_DIR)/reports/final.png -resize 1000x -colors 64 $(ROUTE_IMAGE)

# the routed clock nets over the macros' outlines, for the run record
CLOCK_IMAGE ?= $(PNR_DIR)/reports/clock_small.png
clock_image: $(LAYOUT_DONE) | $(PNR_DIR)/reports
	$(call tool_required,OPENROAD)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_DIR)/final.def IMAGE_PNG=$(PNR_DIR)/reports/clock.png IMAGE_WIDTH=2000 \
	  $(OPENROAD) -no_splash -gui -exit scripts/clock_image.tcl 2>&1 | tee $(PNR_DIR)/logs/clock_image.log
	convert $(PNR_DIR)/reports/clock.png -resize 1000x -colors 64 $(CLOCK_IMAGE)

CHECK_DEF ?= $(PNR_DIR)/3_place.def
check_floorplan: $(PNR_DIR)/3_4_detail_place.done
	$(call tool_required,OPENROAD)
	CHECK_DEF=$(CHECK_DEF) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(PNR_DIR)/logs/check_floorplan.log

# spare cell groups of the final layout, by group and by type, for the views and later metal-only ECOs
SPARE_DEF ?= $(PNR_DIR)/final.def
SPARE_REPORT_DIR ?= $(PNR_DIR)/reports
SPARE_PREFIX = $(shell sed -n 's/^set spare_prefix \([^ ]*\)$$/\1/p' flow/settings.tcl)
.PHONY: spare_cells
spare_cells: $(if $(filter $(PNR_DIR)/final.def,$(SPARE_DEF)),$(LAYOUT_DONE),$(SPARE_DEF))
	@mkdir -p $(SPARE_REPORT_DIR)
	$(PYTHON) scripts/spare_cells.py $(SPARE_DEF) $(SC_LEF) $(MACRO_LEFS) --prefix '$(SPARE_PREFIX)' \
	  --report $(SPARE_REPORT_DIR)/spare_cells.rpt --csv $(SPARE_REPORT_DIR)/spare_cells.csv

# reports on a routed layout: port register clocks at each corner, and hold buffers by path class at each mode and
# corner, with the endpoints under the hold margin as the layout stands
REPORT_DB ?= $(PNR_DIR)/final.odb
REPORT_SPEF ?= $(PNR_DIR)/final.spef
REPORT_LIB_FILES_SS = $(LIB_FILES)
REPORT_LIB_FILES_TT = $(subst _SS_,_TT_,$(LIB_FILES))
REPORT_LIB_FILES_FF = $(FAST_LIB_FILES)
HOLD_MARGIN_PS ?= 6
HOLD_BUFFER_NAMES ?= hold*
.PHONY: port_clocks hold_classes
port_clocks: | $(PNR_DIR)/reports
	$(call tool_required,PNR)
	@for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(REPORT_LIB_FILES_SS)" ;; TT) libs="$(REPORT_LIB_FILES_TT)" ;; *) libs="$(REPORT_LIB_FILES_FF)" ;; esac; \
	  PORT_CLOCKS_DB=$(REPORT_DB) PORT_CLOCKS_SPEF=$(REPORT_SPEF) PORT_CLOCKS_CORNER=$$corner PORT_CLOCKS_LIBS="$$libs" \
	    PORT_CLOCKS_SDC=$(FUNC_SDC) PORT_CLOCKS_REPORT=$(PNR_DIR)/reports/port_clocks_$$corner.rpt \
	    $(if $(PORT_CLOCKS_EXTRA_hclk),PORT_CLOCKS_EXTRA_hclk="$(PORT_CLOCKS_EXTRA_hclk)" \
	      PORT_CLOCKS_EXTRA_LIMIT=$$(for item in $(PORT_CLOCKS_EXTRA_LIMITS); do \
	        [ "$${item%%:*}" = $$corner ] && echo $${item#*:}; done)) \
	    $(PNR) -exit scripts/clocks/port_clocks.tcl > $(PNR_DIR)/logs/port_clocks_$$corner.log 2>&1 & \
	done; failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	cat $(PNR_DIR)/reports/port_clocks_SS.rpt $(PNR_DIR)/reports/port_clocks_TT.rpt $(PNR_DIR)/reports/port_clocks_FF.rpt; \
	exit $$failed

hold_classes: | $(PNR_DIR)/reports
	$(call tool_required,PNR)
	@for run in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${run%%:*}; corner=$${run#*:}; \
	  case $$corner in SS) libs="$(REPORT_LIB_FILES_SS)" ;; *) libs="$(REPORT_LIB_FILES_FF)" ;; esac; \
	  HOLD_DB=$(REPORT_DB) HOLD_SPEF=$(REPORT_SPEF) HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_LIBS="$$libs" \
	    HOLD_SDC=constraints/$$mode.sdc HOLD_MARGIN=$(HOLD_MARGIN_PS) HOLD_BUFFER_NAMES='$(HOLD_BUFFER_NAMES)' \
	    HOLD_REPORT=$(PNR_DIR)/reports/hold_classes_$${mode}_$$corner.rpt \
	    $(PNR) -exit scripts/hold/hold_classes.tcl > $(PNR_DIR)/logs/hold_classes_$${mode}_$$corner.log 2>&1 & \
	done; failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	cat $(PNR_DIR)/reports/hold_classes_*.rpt; exit $$failed

# hold buffers by class at each layout stage from the tree on, each counted at the first stage that holds it
HOLD_STAGES ?= 4_1_cts 4_1_scan_order 4_2_cts_repair 5_1_global_route 5_2_detail_route 6_1_final 6_2_fast_hold \
  7_eco 7_2_eco_fast_hold
.PHONY: hold_stages
hold_stages: | $(PNR_DIR)/reports
	$(call tool_required,PNR)
	@mkdir -p $(PNR_DIR)/reports/hold_stages
	@failed=0; for stage in $(HOLD_STAGES); do \
	  rm -f $(PNR_DIR)/reports/hold_stages/$$stage.tsv; \
	  HOLD_DB=$(PNR_DIR)/$$stage.odb HOLD_SPEF= HOLD_MODE=func HOLD_CORNER=FF HOLD_LIBS="$(REPORT_LIB_FILES_FF)" \
	    HOLD_SDC=$(FUNC_SDC) HOLD_MARGIN=$(HOLD_MARGIN_PS) HOLD_BUFFER_NAMES='$(HOLD_BUFFER_NAMES)' \
	    HOLD_REPORT=$(PNR_DIR)/reports/hold_stages/$$stage.classes.rpt \
	    HOLD_BUFFER_LIST=$(PNR_DIR)/reports/hold_stages/$$stage.tsv \
	    $(PNR) -exit scripts/hold/hold_stages.tcl > $(PNR_DIR)/logs/hold_stages_$$stage.log 2>&1 || failed=1; \
	done; [ $$failed -eq 0 ] || { echo "hold_stages: a stage's session failed"; exit 1; }; \
	$(PYTHON) scripts/hold/hold_stages.py $(PNR_DIR)/reports/hold_stages $(HOLD_STAGES) \
	  | tee $(PNR_DIR)/reports/hold_stages.rpt

# register arrivals by clock at each corner (mean, spread and percentiles), and the worst clock-pin slew at the
# registers and the SRAMs against 60 ps at TT
TREE_SLEW_LIMIT ?= 60
.PHONY: tree_report
tree_report: | $(PNR_DIR)/reports
	$(call tool_required,PNR)
	@for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(REPORT_LIB_FILES_SS)"; limit=none ;; TT) libs="$(REPORT_LIB_FILES_TT)"; \
	    limit=$(TREE_SLEW_LIMIT) ;; *) libs="$(REPORT_LIB_FILES_FF)"; limit=none ;; esac; \
	  rm -f $(PNR_DIR)/reports/tree_report_$$corner.rpt; \
	  TREE_REPORT_DB=$(REPORT_DB) TREE_REPORT_SPEF=$(REPORT_SPEF) TREE_REPORT_CORNER=$$corner \
	    TREE_REPORT_LIBS="$$libs" TREE_REPORT_SDC=$(FUNC_SDC) TREE_REPORT_SLEW_LIMIT=$$limit \
	    TREE_REPORT_OUT=$(PNR_DIR)/reports/tree_report_$$corner.rpt \
	    $(PNR) -exit scripts/clocks/tree_report.tcl > $(PNR_DIR)/logs/tree_report_$$corner.log 2>&1 & \
	done; failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for corner in SS TT FF; do cat $(PNR_DIR)/reports/tree_report_$$corner.rpt || failed=1; \
	  grep ERROR $(PNR_DIR)/logs/tree_report_$$corner.log; done; \
	[ $$failed -eq 0 ] || echo "tree_report: FAIL"; exit $$failed

# the report must miss a slew limit of 30 ps at TT, which the registers' and the SRAMs' clock pins exceed
.PHONY: tree_report-bad
tree_report-bad:
	@out=$$($(MAKE) --no-print-directory tree_report TREE_SLEW_LIMIT=30 2>&1); status=$$?; echo "$$out"; \
	  if [ $$status -eq 0 ] || ! grep -qP '\t30\tFAIL$$' <<< "$$out" || grep -q ERROR <<< "$$out"; then \
	    echo "$@: the limit of 30 ps was not missed"; exit 1; fi; \
	  echo "$@: the limit of 30 ps was missed, as it should be"
	@$(MAKE) --no-print-directory tree_report > /dev/null

# the clock tree's insertion budget at SS, TT and FF, from the placed design, the libraries and the wire values
.PHONY: tree_budget
tree_budget: $(PNR_DIR)/3_4_detail_place.done
	$(PYTHON) scripts/clocks/tree_budget.py $(PNR_DIR)/3_place.def $(RC_TCL) $(dir $(firstword $(LIB_FILES))) \
	  | tee $(PNR_DIR)/reports/tree_budget.rpt

# hold to every output in each mode at FF on the routed layout, one mode a session, and the check of the reports
# against OUTPUT_HOLD_MIN_PS; a mode that times no path to an output reports it untimed
OUTPUT_HOLD_MODES ?= func shift
OUTPUT_HOLD_MIN_PS ?= 5
OUTPUT_HOLD_REPORTS = $(foreach mode,$(OUTPUT_HOLD_MODES),$(PNR_DIR)/reports/output_hold_$(mode)_FF.rpt)
CHECK_OUTPUT_HOLD = $(CHECKS_PYTHON) scripts/checks/output_hold.py --modes $(OUTPUT_HOLD_MODES)
.PHONY: output_hold output_hold-bad
output_hold: | $(PNR_DIR)/reports
	$(call tool_required,PNR)
	@rm -f $(OUTPUT_HOLD_REPORTS)
	@for mode in $(OUTPUT_HOLD_MODES); do \
	  OUTPUT_HOLD_DB=$(REPORT_DB) OUTPUT_HOLD_SPEF=$(REPORT_SPEF) OUTPUT_HOLD_MODE=$$mode OUTPUT_HOLD_CORNER=FF \
	    OUTPUT_HOLD_LIBS="$(REPORT_LIB_FILES_FF)" OUTPUT_HOLD_SDC=constraints/$$mode.sdc \
	    OUTPUT_HOLD_REPORT=$(PNR_DIR)/reports/output_hold_$${mode}_FF.rpt \
	    $(PNR) -exit scripts/timing/output_hold.tcl > $(PNR_DIR)/logs/output_hold_$${mode}_FF.log 2>&1 & \
	done; failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	[ $$failed -eq 0 ] || { tail -5 $(PNR_DIR)/logs/output_hold_*.log; exit 1; }
	$(CHECK_OUTPUT_HOLD) --min-ps $(OUTPUT_HOLD_MIN_PS) $(OUTPUT_HOLD_REPORTS)

# the check on the same reports must miss a limit of 100 ps and refuse a report cut short
OUTPUT_HOLD_CUT = $(PNR_DIR)/reports/output_hold_cut.rpt
output_hold-bad:
	$(call expect_miss,$(CHECK_OUTPUT_HOLD) --min-ps 100 $(OUTPUT_HOLD_REPORTS))
	head -n -1 $(firstword $(OUTPUT_HOLD_REPORTS)) > $(OUTPUT_HOLD_CUT)
	@out=$$($(CHECK_OUTPUT_HOLD) --min-ps $(OUTPUT_HOLD_MIN_PS) $(OUTPUT_HOLD_CUT) \
	    $(wordlist 2,$(words $(OUTPUT_HOLD_REPORTS)),$(OUTPUT_HOLD_REPORTS)) 2>&1); status=$$?; echo "$$out"; \
	  if [ $$status -eq 0 ] || ! grep -q ': FAIL cannot run' <<< "$$out"; then \
	    echo "$@: the report cut short was not refused"; exit 1; fi

# arrivals along the dsp_clk tree, level by level, on the tree stage's estimated wires and on the routed layout's
# extraction, at SS and FF, joined into one table; TREE_RULES= estimates from the LEF, as the flow did before it
# read the extraction rules
TREE_ESTIMATE_DB ?= $(PNR_DIR)/4_1_cts.odb
TREE_RULES ?= $(RCX_RULES)
TREE_REPORT ?= $(PNR_DIR)/reports/tree_correlation.rpt
.PHONY: tree_correlation
tree_correlation: | $(PNR_DIR)/reports
	$(call tool_required,PNR)
	@for run in estimated:SS estimated:FF routed:SS routed:FF; do \
	  source=$${run%%:*}; corner=$${run#*:}; \
	  case $$corner in SS) libs="$(REPORT_LIB_FILES_SS)" ;; *) libs="$(REPORT_LIB_FILES_FF)" ;; esac; \
	  case $$source in estimated) db=$(TREE_ESTIMATE_DB); spef= ;; *) db=$(REPORT_DB); spef=$(REPORT_SPEF) ;; esac; \
	  TREE_DB=$$db TREE_SPEF=$$spef TREE_RULES=$(TREE_RULES) TREE_CORNER=$$corner TREE_LIBS="$$libs" \
	    TREE_SDC=$(FUNC_SDC) TREE_REPORT=$(PNR_DIR)/reports/tree_$${source}_$$corner.tsv \
	    $(PNR) -exit scripts/clocks/tree_correlation.tcl > $(PNR_DIR)/logs/tree_$${source}_$$corner.log 2>&1 & \
	done; failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	[ $$failed -eq 0 ] || { tail -5 $(PNR_DIR)/logs/tree_*.log; exit 1; }; \
	$(PYTHON) scripts/clocks/tree_correlation.py $(PNR_DIR)/reports/tree_estimated_SS.tsv \
	  $(PNR_DIR)/reports/tree_routed_SS.tsv $(PNR_DIR)/reports/tree_estimated_FF.tsv \
	  $(PNR_DIR)/reports/tree_routed_FF.tsv | tee $(TREE_REPORT)

# the ten worst setup paths at SS in each mode on the routed layout, each with its cell and hold-buffer count, and
# the whole report of each path under SETUP_MARGIN_PS
SETUP_PATHS ?= 10
SETUP_MARGIN_PS ?= 15
.PHONY: worst_setup
worst_setup: | $(PNR_DIR)/reports
	$(call tool_required,PNR)
	@for mode in func shift; do \
	  rm -f $(PNR_DIR)/reports/worst_setup_$$mode.rpt.paths; \
	  SETUP_DB=$(REPORT_DB) SETUP_SPEF=$(REPORT_SPEF) SETUP_MODE=$$mode SETUP_CORNER=SS \
	    SETUP_LIBS="$(REPORT_LIB_FILES_SS)" SETUP_SDC=constraints/$$mode.sdc SETUP_PATHS=$(SETUP_PATHS) \
	    SETUP_MARGIN=$(SETUP_MARGIN_PS) SETUP_HOLD_NAMES='$(HOLD_BUFFER_NAMES)' \
	    SETUP_REPORT=$(PNR_DIR)/reports/worst_setup_$$mode.rpt \
	    $(PNR) -exit scripts/timing/worst_setup.tcl > $(PNR_DIR)/logs/worst_setup_$$mode.log 2>&1 & \
	done; failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	[ $$failed -eq 0 ] || { tail -5 $(PNR_DIR)/logs/worst_setup_*.log; exit 1; }; \
	cat $(PNR_DIR)/reports/worst_setup_func.rpt $(PNR_DIR)/reports/worst_setup_shift.rpt

clean_pnr:
	rm -rf $(PNR_DIR)

# continuous integration: the function checks run beside synthesis and the flow through detailed placement, and
# the placed design's checks then run side by side. Each stage has its own log and result in $(CI_DIR), a stage
# whose input failed is not run, and make ci fails if any stage failed.
SIGNOFF_CONFIG ?= signoff/colobus_chnl.toml
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_DIR = $(BUILD_DIR)/ci
CI_STAGE = bash .ci/stage $(CI_DIR)
CI_LOG_LINES ?= 15
CI_FAIL_LOG_LINES ?= 60

# Cores, against the 15 of the CI machine: the function sign-off takes 6, and the model check and the bench build 4
# before it. Synthesis and placement take 8. Once the design is placed, place timing and then the early sign-off take
# 4, equivalence 4, the lane of the open tools and the own checks 1, and the own checks' bad inputs 1. Revision B's
# bench build takes 2 throughout. The flow's threads are pinned in flow/settings.tcl, and those of synthesis and
# equivalence in tools/tools.mk.
CI_FUNCTION_CORES ?= 6
CI_EARLY_CORES ?= 4
CI_LANES = ci-function ci-cases ci-timing ci-equivalence ci-layout ci-rev-b

CI_STAGES = model-check bench signoff-function stack own-check-cases synthesis placement place-timing \
  signoff-early equivalence check-floorplan place-image own-checks rev-b-patches rev-b-bench

# The stages after placement must not remake the flow's stages, whose checksum files two makes would then write
# at once, so they take the placed design as it stands.
CI_PLACED = -o $(PNR_DIR)/3_4_detail_place.done

# Make runs a line that names $(MAKE) even under -n, and a lane would then start sign-off. Named through this
# variable, the stages are only printed by make -n. Each stage's make runs its own steps one at a time.
CI_MAKE = $(MAKE) --no-print-directory -j 1

.PHONY: ci ci-stages ci-report $(CI_LANES) ci-own-checks
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -k -j $(words $(CI_LANES)) $(CI_LANES); status=$$?; \
	  $(MAKE) --no-print-directory ci-report; exit $$status

ci-stages:
	@echo $(CI_STAGES)

# function
ci-function:
	@failed=0; \
	$(CI_STAGE) model-check $(CI_MAKE) model-check || failed=1; \
	$(CI_STAGE) bench $(CI_MAKE) bench || failed=1; \
	$(CI_STAGE) signoff-function signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_CORES) \
	  --out $(BUILD_DIR)/signoff/ci-function || failed=1; \
	exit $$failed

# revision B: both patches on copies, a stale patch that must be refused and the spare list's bad inputs, then
# revision B's bench on the patched copies beside revision A's
CI_REV_B_CORES ?= 2
ci-rev-b:
	@failed=0; \
	$(CI_STAGE) rev-b-patches $(CI_MAKE) rev_b_sources rev_b_patch-bad spare_cells-bad || failed=1; \
	if [ $$failed -eq 0 ]; then \
	  $(CI_STAGE) rev-b-bench $(CI_MAKE) rev_b_bench BENCH_THREADS=$(CI_REV_B_CORES) || failed=1; fi; \
	exit $$failed

# reduced stack, and the own checks on their bad inputs, one of which is the placed design against the first
# estimate of its size
$(CI_DIR)/stack.pass:
	@$(CI_STAGE) stack $(CI_MAKE) stack

ci-cases: $(CI_DIR)/placement.pass
	@$(CI_STAGE) own-check-cases $(CI_MAKE) own-check-cases $(CI_PLACED)

# synthesis and placement
$(CI_DIR)/synthesis.pass: $(CI_DIR)/stack.pass
	@$(CI_STAGE) synthesis $(CI_MAKE) synth

$(CI_DIR)/placement.pass: $(CI_DIR)/synthesis.pass
	@$(CI_STAGE) placement $(CI_MAKE) place

# checks of the placed design
ci-timing: $(CI_DIR)/placement.pass
	@failed=0; \
	$(CI_STAGE) place-timing $(CI_MAKE) place_timing $(CI_PLACED) || failed=1; \
	$(CI_STAGE) signoff-early signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -j $(CI_EARLY_CORES) \
	  --early $(PNR_DIR)/3_place.def --out $(BUILD_DIR)/signoff/ci-early || failed=1; \
	exit $$failed

ci-equivalence: $(CI_DIR)/placement.pass
	@$(CI_STAGE) equivalence $(CI_MAKE) equivalence EQUIVALENCE_NETLIST=$(PNR_DIR)/3_place.v

ci-layout: $(CI_DIR)/placement.pass
	@failed=0; \
	$(CI_STAGE) check-floorplan $(CI_MAKE) check_floorplan $(CI_PLACED) || failed=1; \
	$(CI_STAGE) place-image $(CI_MAKE) place_image $(CI_PLACED) || failed=1; \
	$(CI_STAGE) own-checks $(CI_MAKE) ci-own-checks || failed=1; \
	exit $$failed

# an own check that misses fails CI unless signoff/pending lists it under its own name
CI_OWN_CHECKS ?= slvt_share strap_share l_utilization fft_read_rule
ci-own-checks:
	@failed=0; for check in $(CI_OWN_CHECKS); do \
	  if ! $(MAKE) --no-print-directory check_$$check CHECKS_NETLIST=$(PNR_DIR)/3_place.v; then \
	    if grep -q "^$$check " signoff/pending 2>/dev/null; then echo "$$check: listed in signoff/pending"; \
	    else failed=1; fi; \
	  fi; \
	done; exit $$failed

# each stage's log, tailed, and a line a stage; a failed stage shows more of its log
ci-report:
	@for stage in $(CI_STAGES); do \
	  echo "== $$stage"; \
	  if [ ! -f $(CI_DIR)/$$stage.log ]; then echo "not run"; \
	  elif [ -f $(CI_DIR)/$$stage.pass ]; then tail -n $(CI_LOG_LINES) $(CI_DIR)/$$stage.log; \
	  else tail -n $(CI_FAIL_LOG_LINES) $(CI_DIR)/$$stage.log; fi; \
	done; \
	echo "== stages"; \
	for stage in $(CI_STAGES); do \
	  if [ -f $(CI_DIR)/$$stage.result ]; then read verdict seconds status < $(CI_DIR)/$$stage.result; \
	    printf '%-18s %-8s %5s s\n' $$stage $$verdict $$seconds; \
	  else printf '%-18s %s\n' $$stage "not run"; fi; \
	done

# hand-off views of the routed block: abstract and pin order in one session, the constraints of each mode in one
# session each, then a timing model, parasitics and port timing for each corner in a session of its own. The views
# target gathers them with the GDS, the netlist and the reduced stack into one folder and checks the stack there.
VIEW_CORNERS ?= SS TT FF
VIEW_MODES ?= func shift
VIEWS_DIR ?= $(BUILD_DIR)/views
TYPICAL_LIB_FILES ?= $(subst _SS_,_TT_,$(LIB_FILES))
VIEW_LIB_FILES_SS = $(LIB_FILES)
VIEW_LIB_FILES_TT = $(TYPICAL_LIB_FILES)
VIEW_LIB_FILES_FF = $(FAST_LIB_FILES)
$(TYPICAL_LIB_FILES): $(KIT_STAMP)

# The models leave out the block's own port drivers, which would count the driving cell's delay into every arc.
# The top times its own drivers against them.
VIEW_SDC = $(PNR_DIR)/views_undriven.sdc
$(VIEW_SDC): $(FUNC_SDC) | $(PNR_DIR)/logs
	awk '/^[[:space:]]*set_driving_cell/ { skip = 1 } skip { skip = /\\$$/; next } { print }' $< > $@.new
	@if grep -q set_driving_cell $@.new; then echo "set_driving_cell left in $@.new"; exit 1; fi
	@mv $@.new $@

# $(1) stage, $(2) script, $(3) Liberty files, $(4) constraints, $(5) corner, $(6) mode
define view_stage
$(PNR_DIR)/$(1).sum: FORCE $(LAYOUT_DONE) $(3) $(4) $(RC_TCL) $(RCX_RULES) | $(PNR_DIR)/logs
	@sha256sum $(FLOW_COMMON) flow/$(2).tcl flow/port_timing.tcl $(PNR_DIR)/final.odb $(3) $(4) $(RC_TCL) \
	  $(RCX_RULES) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(1).done: $(PNR_DIR)/$(1).sum
	$(call tool_required,PNR)
	@rm -f $$@
	VIEW_CORNER=$(5) VIEW_MODE=$(6) VIEW_LIB_FILES="$(strip $(3))" VIEW_SDC=$(4) $(PNR) -exit flow/$(2).tcl 2>&1 | \
	  tee $(PNR_DIR)/logs/$(1).log
	@touch $$@
endef

$(eval $(call view_stage,8_views,8_views,$(LIB_FILES),,,))
$(foreach mode,$(VIEW_MODES),$(eval $(call view_stage,8_sdc_$(mode),8_mode_sdc,$(LIB_FILES),constraints/$(mode).sdc,,$(mode))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_stage,8_views_$(corner),8_corner_views,$(VIEW_LIB_FILES_$(corner)),$(VIEW_SDC),$(corner),)))

VIEW_STAGES = 8_views $(addprefix 8_sdc_,$(VIEW_MODES)) $(addprefix 8_views_,$(VIEW_CORNERS))
VIEW_FILES = $(addprefix $(DESIGN_TOP),.lef .pins .v .gds _spares.csv $(foreach mode,$(VIEW_MODES),_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef _$(corner).ports)) README.txt kit_command.txt

# the integrator rebuilds the reduced stack from its own installed platform with the command in kit_command.txt;
# the OVERLAP layer gives the abstract's L outline, and the layout flow's own kit has no need of it
VIEW_KIT_COMMAND = $(PYTHON) scripts/reduce_stack.py --platform $(FLOW_HOME)/platforms/asap7 --out $(VIEWS_DIR)/kit \
  --overlap-layer --reduced-only

.PHONY: views signoff
views: $(addprefix $(PNR_DIR)/,$(addsuffix .done,$(VIEW_STAGES))) $(PNR_DIR)/final.gds spare_cells | $(PNR_DIR)/reports
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	$(VIEW_KIT_COMMAND)
	$(PYTHON) scripts/check_stack.py $(VIEWS_DIR)/kit
	{ echo "# written by make views at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes');" \
	    "run from the repository's root"; \
	  echo '$(strip $(VIEW_KIT_COMMAND))'; } > $(VIEWS_DIR)/kit_command.txt
	cp $(addprefix $(PNR_DIR)/$(DESIGN_TOP),.lef .pins $(foreach mode,$(VIEW_MODES),_$(mode).sdc) \
	  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef _$(corner).ports)) $(VIEWS_DIR)/
	cp $(PNR_DIR)/final.v $(VIEWS_DIR)/$(DESIGN_TOP).v
	cp $(PNR_DIR)/final.gds $(VIEWS_DIR)/$(DESIGN_TOP).gds
	cp $(PNR_DIR)/reports/spare_cells.csv $(VIEWS_DIR)/$(DESIGN_TOP)_spares.csv
	if [ $$(wc -l < $(PNR_DIR)/reports/spare_cells_used.csv) -gt 1 ]; then \
	  cp $(PNR_DIR)/reports/spare_cells_used.csv $(VIEWS_DIR)/$(DESIGN_TOP)_spares_used.csv; fi
	$(PYTHON) scripts/views_readme.py $(VIEWS_DIR) --top $(DESIGN_TOP) --corners $(VIEW_CORNERS) \
	  --modes $(VIEW_MODES) > $(VIEWS_DIR)/README.txt
	@missing=0; for file in $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)); do \
	  if [ -s $$file ]; then ls -l $$file; else echo "missing view: $$file"; missing=1; fi; \
	done; exit $$missing
	@cat $(addprefix $(PNR_DIR)/,$(addsuffix .runtime,$(VIEW_STAGES))) | tee $(PNR_DIR)/reports/views_runtimes.rpt
	$(CHECKS_PYTHON) scripts/checks/stack_shapes.py --platform-map $(CHECKS_PLATFORM_MAP) \
	  --reduced-map $(VIEWS_DIR)/kit/KLayout/asap7.lyt --gds $(VIEWS_DIR)/$(DESIGN_TOP).gds \
	  --lef $(VIEWS_DIR)/$(DESIGN_TOP).lef --lef $(VIEWS_DIR)/kit/asap7_tech_m7.lef

# integration check: a fresh session of the open tools reads the views folder alone, places the block beside a
# stand-in of the receive block in its notch, and times the port paths from the models against the block's own
INTEGRATION_DIR ?= $(BUILD_DIR)/integration
INTEGRATION_CORNERS ?= SS FF
# a model may read a port path better than the block by the first figure and worse by the second, in ps
INTEGRATION_TOLERANCE_PS ?= 10 50
INTEGRATION_BOX_UM ?= 359.424 224.640
INTEGRATION_NOTCH_UM ?= 125.712 100.980
INTEGRATION_THREADS ?= 4

# $(1) views folder, $(2) work folder
integration_check = VIEWS_DIR=$(1) CHECK_WORK_DIR=$(2) DESIGN_TOP=$(DESIGN_TOP) CHECK_CORNERS="$(INTEGRATION_CORNERS)" \
  CHECK_TOLERANCE_PS="$(INTEGRATION_TOLERANCE_PS)" CHECK_BOX_UM="$(INTEGRATION_BOX_UM)" \
  CHECK_NOTCH_UM="$(INTEGRATION_NOTCH_UM)" $(OPENROAD) -no_splash -threads $(INTEGRATION_THREADS) \
  -exit scripts/integration/check_views.tcl

.PHONY: integration-check integration-check-case
integration-check:
	$(call tool_required,OPENROAD)
	@mkdir -p $(INTEGRATION_DIR)
	$(call integration_check,$(VIEWS_DIR),$(INTEGRATION_DIR)/views) 2>&1 | tee $(INTEGRATION_DIR)/views.log

# the check on a copy of the views whose abstract closes the notch must report a miss
NOTCH_CLOSED_DIR = $(INTEGRATION_DIR)/notch_closed
integration-check-case:
	$(call tool_required,OPENROAD)
	rm -rf $(NOTCH_CLOSED_DIR) $(NOTCH_CLOSED_DIR).work
	mkdir -p $(NOTCH_CLOSED_DIR)
	@test -s $(VIEWS_DIR)/$(DESIGN_TOP).lef || { echo "no views in $(VIEWS_DIR): run make views"; exit 1; }
	for file in $(VIEWS_DIR)/*; do ln -s $$(realpath $$file) $(NOTCH_CLOSED_DIR)/; done
	rm $(NOTCH_CLOSED_DIR)/$(DESIGN_TOP).lef
	$(PYTHON) tests/cases/integration/close_notch.py $(VIEWS_DIR)/$(DESIGN_TOP).lef $(NOTCH_CLOSED_DIR)/$(DESIGN_TOP).lef
	$(call expect_miss,$(call integration_check,$(NOTCH_CLOSED_DIR),$(NOTCH_CLOSED_DIR).work))

# Sign-off of the whole build: revision A from RTL to GDS and its views, revision B's ECO on that layout and its
# views, then sign-off and the project's own checks of each revision. Every check runs, and the target fails
# unless both sign-off runs pass outright and each own check passes. A build that fails stops the target before
# the checks, which would otherwise judge an older layout. The two sign-off runs go one after the other, since
# each peaks at about 36 GB on a machine of 47.
SIGNOFF_RUN_CORES ?= 4
SIGNOFF_CONFIG_REV_B ?= signoff/colobus_chnl_rev_b.toml
SIGNOFF_SUMMARY = $(BUILD_DIR)/signoff/summary.txt
# Make runs a recipe line that names $(MAKE) even under -n, and the checks' line would then start sign-off. Named
# through this variable, the line is only printed by make -n.
SIGNOFF_CHECK_MAKE = $(MAKE) --no-print-directory

# each revision: its configuration, then its own checks with their settings, as step:SETTING=VALUE,...
SIGNOFF_REV_A_CHECKS = own-checks:CHECKS_NETLIST=$(PNR_DIR)/final.v,CHECKS_DEF=$(PNR_DIR)/final.def,CHECKS_ABSTRACT=$(PNR_DIR)/$(DESIGN_TOP).lef \
  output_hold scan-shift:SCAN_NETLIST=$(PNR_DIR)/final.v xcheck
SIGNOFF_REV_B_CHECKS = own-checks:CHECKS_NETLIST=$(ECO_B_DIR)/final.v,CHECKS_DEF=$(ECO_B_DIR)/final.def,CHECKS_ABSTRACT=$(ECO_B_DIR)/$(DESIGN_TOP).lef,CHECKS_GDS=$(ECO_B_DIR)/final.gds \
  output_hold:PNR_DIR=$(ECO_B_DIR),LAYOUT_DONE=$(ECO_B_DIR)/3_finish.done \
  eco_scan_shift \
  xcheck:XCHECK_DESIGN=$(REV_B_JSON),XCHECK_DIR=$(BUILD_DIR)/xcheck_rev_b \
  eco_masks_check eco_masks-bad eco_port_clocks eco_port_clocks-bad eco_new_paths eco_scan_faults eco_scan_faults-bad \
  eco_scan_shift-bad

# $(1) revision, $(2) configuration, $(3) own checks
define signoff_revision
	signoff run $(2) -D build=$(BUILD_DIR) -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_ARGS) \
	  --out $(BUILD_DIR)/signoff/$(basename $(notdir $(2))) 2>&1 | tee $(BUILD_DIR)/signoff/$(basename $(notdir $(2))).log; \
	verdict=$$(grep '^SIGNOFF ' $(BUILD_DIR)/signoff/$(basename $(notdir $(2))).log | tail -n 1); \
	if [[ "$$verdict" == "SIGNOFF PASS"* ]]; then result=PASS; else result=FAIL; failed=1; fi; \
	printf '%-3s %-16s %s  %s\n' $(1) signoff $$result "$${verdict:-no verdict line}" >> $(SIGNOFF_SUMMARY); \
	for check in $(3); do \
	  step=$${check%%:*}; options=""; \
	  if [[ "$$check" == *:* ]]; then options=$$(tr ',' ' ' <<< "$${check#*:}"); fi; \
	  echo "== $(1) $$step"; \
	  if $(SIGNOFF_CHECK_MAKE) $$step $$options; then result=PASS; else result=FAIL; failed=1; fi; \
	  printf '%-3s %-16s %s\n' $(1) $$step $$result >> $(SIGNOFF_SUMMARY); \
	done
endef

signoff:
	$(MAKE) stack synth
	$(MAKE) place_timing eco
	$(MAKE) gds
	$(MAKE) views
	$(MAKE) rev_b_sources eco_rev_b
	$(MAKE) views_rev_b
	@mkdir -p $(BUILD_DIR)/signoff
	@failed=0; : > $(SIGNOFF_SUMMARY); \
	$(call signoff_revision,A,$(SIGNOFF_CONFIG),$(SIGNOFF_REV_A_CHECKS)); \
	$(call signoff_revision,B,$(SIGNOFF_CONFIG_REV_B),$(SIGNOFF_REV_B_CHECKS)); \
	echo "== summary"; cat $(SIGNOFF_SUMMARY); \
	if [ $$failed -ne 0 ]; then echo "make signoff: FAIL (SIGNOFF OPEN counts as not passed)"; \
	else echo "make signoff: PASS"; fi; \
	exit $$failed

print-%:
	@echo '$($*)'

# revision B names the flow's variables, so it comes last
include eco/rev_b/rev_b.mk
include scripts/eco/eco.mk
include scripts/eco/faults.mk
