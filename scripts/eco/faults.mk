# stuck-at faults of revision B's ECO cells that a full-scan test leaves untested, and the bad inputs of that listing,
# included by the top Makefile after eco/rev_b/rev_b.mk

ECO_FAULTS_NETLIST ?= $(ECO_B_DIR)/final.v
ECO_FAULTS_TABLE ?= $(ECO_B_DIR)/reports/spare_map.tsv
ECO_FAULTS_REPORT ?= $(ECO_B_DIR)/reports/scan_faults
ECO_FAULTS_CASES ?= $(ECO_B_DIR)/reports/scan_faults.cases
# capture follows the last shift cycle with scan_en low and test_mode still high
ECO_FAULTS_CAPTURE ?= scan_en=0 test_mode=1
ECO_FAULTS_SHIFT ?= scan_en=1 test_mode=1
ECO_FAULTS_RESET ?= hresetn

ECO_SCAN_FAULTS = $(PYTHON) scripts/eco/scan_faults.py $(ECO_FAULTS_NETLIST) --liberty $(LIB_FILES) \
  --capture $(ECO_FAULTS_CAPTURE) --shift $(ECO_FAULTS_SHIFT) --reset $(ECO_FAULTS_RESET)

.PHONY: eco_scan_faults eco_scan_faults-bad

eco_scan_faults: $(ECO_B_DIR)/3_finish.done
	$(ECO_SCAN_FAULTS) --table $(ECO_FAULTS_TABLE) --report $(ECO_FAULTS_REPORT).rpt --csv $(ECO_FAULTS_REPORT).csv

# $(1) mapping table, $(2) pattern that the failure must match
define eco_faults_case
	@out=$$($(ECO_SCAN_FAULTS) --table $(1) --report $(basename $(1)).rpt --csv $(basename $(1)).csv 2>&1); \
	  status=$$?; echo "$$out"; \
	  if [ $$status -eq 0 ] || ! grep -qE '$(2)' <<< "$$out"; then \
	    echo "eco_scan_faults-bad: $(notdir $(1)) was not refused"; exit 1; fi
endef

# a table that is missing, one whose last row is cut short, and one whose first new flop has a name that the netlist
# lacks
eco_scan_faults-bad:
	rm -rf $(ECO_FAULTS_CASES)
	mkdir -p $(ECO_FAULTS_CASES)
	sed '$$ s/\t[^\t]*\t[^\t]*$$//' $(ECO_FAULTS_TABLE) > $(ECO_FAULTS_CASES)/cut_short.tsv
	awk -F'\t' -v OFS='\t' '$$5 == "register" && flop == "" { flop = $$1 } $$1 == flop { $$1 = flop "_absent" } 1' \
	  $(ECO_FAULTS_TABLE) > $(ECO_FAULTS_CASES)/absent_flop.tsv
	$(call eco_faults_case,$(ECO_FAULTS_CASES)/missing.tsv,: FAIL cannot run: .*missing\.tsv is missing)
	$(call eco_faults_case,$(ECO_FAULTS_CASES)/cut_short.tsv,: FAIL cannot run: .*line [0-9]+ cannot be read)
	$(call eco_faults_case,$(ECO_FAULTS_CASES)/absent_flop.tsv,: FAIL cannot run: new flop \S+_absent is not in)
	@echo "eco_scan_faults-bad: every bad table was refused"
