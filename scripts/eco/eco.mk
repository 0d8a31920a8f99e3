# mask list of revision B against revision A and the bad inputs of the ECO checks, included by the top Makefile

ECO_MASKS_BEFORE ?= $(REV_A_PNR_DIR)/final.gds
ECO_MASKS_AFTER ?= $(BUILD_DIR)/eco_rev_b/final.gds
ECO_MASKS_REPORTS ?= $(BUILD_DIR)/eco_rev_b/reports
ECO_MASKS_MAP ?= $(KIT_DIR)/KLayout/asap7.lyt
# a metal-only ECO may change V0 to V4 and M1 to M5; base stands for every other layer and the cell instances
ECO_MASKS_UNCHANGED ?= base V5 M6 V6 M7
ECO_MASKS_WORK ?= $(BUILD_DIR)/eco_masks_work
ECO_CASES = tests/cases/eco

ECO_MASKS = $(CHECKS_PYTHON) scripts/eco/eco_masks.py --top $(DESIGN_TOP) --map $(ECO_MASKS_MAP)

.PHONY: eco_masks eco_masks_check eco_masks-bad spare_cells-bad

eco_masks:
	$(ECO_MASKS) $(ECO_MASKS_BEFORE) $(ECO_MASKS_AFTER) --report $(ECO_MASKS_REPORTS)/eco_masks.rpt \
	  --csv $(ECO_MASKS_REPORTS)/eco_masks.csv

eco_masks_check:
	$(ECO_MASKS) $(ECO_MASKS_BEFORE) $(ECO_MASKS_AFTER) --report $(ECO_MASKS_REPORTS)/eco_masks.rpt \
	  --csv $(ECO_MASKS_REPORTS)/eco_masks.csv --unchanged $(ECO_MASKS_UNCHANGED)

# the report without the layers that did not change
ECO_MASKS_CHANGES = grep -vE ' unchanged( \(held\))?$$'

# $(1) layout held against revision A, $(2) pattern that the check's failure must match
define eco_masks_case
	@out=$$($(ECO_MASKS) $(ECO_MASKS_BEFORE) $(1) --unchanged $(ECO_MASKS_UNCHANGED) \
	    --report $(basename $(1)).rpt --csv $(basename $(1)).csv 2>&1); status=$$?; $(ECO_MASKS_CHANGES) <<< "$$out"; \
	  if [ $$status -eq 0 ] || ! grep -qE '$(2)' <<< "$$out"; then \
	    echo "eco_masks-bad: $(notdir $(1)) was not caught as it should be"; exit 1; fi
endef

# Revision A against itself must pass, and each bad layout must fail: one that is missing, cut short, without
# cells or without shapes cannot be read, one shape added on M6 must show as M6 alone, and an SRAM and a
# standard cell moved must show as four cell instances.
ECO_MASKS_CASES = $(ECO_MASKS_WORK)/cases
ECO_MASKS_M6_ALONE = : FAIL changed on the unchanged list: M6 \(1 shape\); [0-9]+ layers. changed: M6;
eco_masks-bad:
	rm -rf $(ECO_MASKS_CASES)
	$(CHECKS_PYTHON) $(ECO_CASES)/bad_gds.py $(ECO_MASKS_BEFORE) $(ECO_MASKS_CASES) --top $(DESIGN_TOP)
	head -c 3000000 $(ECO_MASKS_BEFORE) > $(ECO_MASKS_CASES)/truncated.gds
	@out=$$($(ECO_MASKS) $(ECO_MASKS_BEFORE) $(ECO_MASKS_BEFORE) --unchanged $(ECO_MASKS_UNCHANGED) \
	    --report $(ECO_MASKS_CASES)/same.rpt --csv $(ECO_MASKS_CASES)/same.csv 2>&1); status=$$?; \
	  $(ECO_MASKS_CHANGES) <<< "$$out"; \
	  if [ $$status -ne 0 ] || ! grep -q '^changed masks: none$$' <<< "$$out"; then \
	    echo "eco_masks-bad: revision A differs from itself"; exit 1; fi
	$(call eco_masks_case,$(ECO_MASKS_CASES)/missing.gds,: FAIL cannot run: .*missing\.gds is missing)
	$(call eco_masks_case,$(ECO_MASKS_CASES)/truncated.gds,: FAIL cannot run: .*truncated\.gds cannot be read)
	$(call eco_masks_case,$(ECO_MASKS_CASES)/no_top.gds,: FAIL cannot run: .*no_top\.gds has no top cell)
	$(call eco_masks_case,$(ECO_MASKS_CASES)/no_shapes.gds,: FAIL cannot run: .*no_shapes\.gds has no shapes)
	$(call eco_masks_case,$(ECO_MASKS_CASES)/m6_shape.gds,$(ECO_MASKS_M6_ALONE))
	$(call eco_masks_case,$(ECO_MASKS_CASES)/moved_cells.gds,: FAIL changed on the unchanged list: .* 4 cell instances;)
	@echo "eco_masks-bad: every bad layout was caught"

# the spare cells that a DEF uses: the hand-made case uses spare_1_inv_0 alone, and its variants add a spare
# output on a net and an input on another group's tie net, or drop a spare pin or the NETS section
SPARE_CASES = $(ECO_MASKS_WORK)/spare_cases
SPARE_CELLS_CASE = $(PYTHON) scripts/spare_cells.py $(1) $(SC_LEF) $(MACRO_LEFS) --prefix '$(SPARE_PREFIX)' \
  --report $(SPARE_CASES)/$(basename $(notdir $(1))).rpt --csv $(SPARE_CASES)/$(basename $(notdir $(1))).csv

# $(1) DEF, $(2) the spares it must show used
define spare_used_case
	$(SPARE_CELLS_CASE)
	@used=$$(tail -n +2 $(SPARE_CASES)/$(basename $(notdir $(1)))_used.csv | cut -d, -f1 | xargs); \
	  echo "used: $$used"; \
	  if [ "$$used" != "$(2)" ]; then echo "spare_cells-bad: $(notdir $(1)) must show $(2) used"; exit 1; fi
endef

# $(1) DEF, $(2) pattern of the failure it must give
define spare_refused_case
	@out=$$($(SPARE_CELLS_CASE) 2>&1); status=$$?; echo "$$out"; \
	  if [ $$status -eq 0 ] || ! grep -qE '$(2)' <<< "$$out"; then \
	    echo "spare_cells-bad: $(notdir $(1)) was not refused"; exit 1; fi
endef

spare_cells-bad:
	rm -rf $(SPARE_CASES)
	mkdir -p $(SPARE_CASES)
	sed 's/( spare_1_inv_0 A )/& ( spare_0_nand2_0 Y )/' $(ECO_CASES)/spare_used.def > $(SPARE_CASES)/output_on_net.def
	sed 's/ ( spare_0_inv_0 A )//; s/( spare_1_tie_low_0 L )/& ( spare_0_inv_0 A )/' $(ECO_CASES)/spare_used.def \
	  > $(SPARE_CASES)/other_tie.def
	sed 's/ ( spare_0_nand2_0 B )//' $(ECO_CASES)/spare_used.def > $(SPARE_CASES)/pin_missing.def
	$(call spare_used_case,$(ECO_CASES)/spare_used.def,spare_1_inv_0)
	$(call spare_used_case,$(SPARE_CASES)/output_on_net.def,spare_0_nand2_0 spare_1_inv_0)
	$(call spare_used_case,$(SPARE_CASES)/other_tie.def,spare_0_inv_0 spare_1_inv_0 spare_1_tie_low_0)
	$(call spare_refused_case,$(SPARE_CASES)/pin_missing.def,not in the NETS section .*: spare_0_nand2_0 B$$)
	$(call spare_refused_case,$(ECO_CASES)/spare_no_nets.def,has no NETS section)
	@echo "spare_cells-bad: every case was marked as it should be"
