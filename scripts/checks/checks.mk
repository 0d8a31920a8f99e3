# the project's own checks of targets that sign-off does not measure, included by the top Makefile

CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECKS_DIR ?= $(BUILD_DIR)/checks
CHECKS_NETLIST ?= $(NETLIST)
CHECKS_DEF ?= $(PNR_DIR)/3_place.def
CHECKS_GDS ?= $(PNR_DIR)/final.gds
CHECKS_ABSTRACT ?= $(PNR_DIR)/colobus_chnl.lef
CHECKS_PLATFORM_MAP ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CHECKS_REDUCED_MAP ?= $(KIT_DIR)/KLayout/asap7.lyt

CHECK_SLVT_SHARE = $(CHECKS_PYTHON) scripts/checks/slvt_share.py $(CHECKS_DEF)
CHECK_STRAP_SHARE = $(CHECKS_PYTHON) scripts/checks/strap_share.py $(CHECKS_DEF) $(TECH_LEF)
CHECK_STACK_SHAPES = $(CHECKS_PYTHON) scripts/checks/stack_shapes.py --platform-map $(CHECKS_PLATFORM_MAP) \
  --reduced-map $(CHECKS_REDUCED_MAP) $(addprefix --gds ,$(CHECKS_GDS)) \
  $(addprefix --lef ,$(CHECKS_ABSTRACT) $(MACRO_LEFS))
CHECK_L_UTILIZATION = $(CHECKS_PYTHON) scripts/checks/l_utilization.py $(CHECKS_DEF) $(SC_LEF) $(MACRO_LEFS)
CHECK_FFT_READ_RULE = $(CHECKS_PYTHON) scripts/checks/fft_read_rule.py $(CHECKS_NETLIST) $(LIB_FILES)

OWN_CHECKS = SLVT_SHARE STRAP_SHARE STACK_SHAPES L_UTILIZATION FFT_READ_RULE

.PHONY: own-checks own-check-cases check_slvt_share check_strap_share check_stack_shapes check_l_utilization \
  check_fft_read_rule

# every check runs, and the target fails if any of them did
own-checks:
	@failed=0; $(foreach check,$(OWN_CHECKS),$(CHECK_$(check)) || failed=1;) exit $$failed

check_slvt_share:
	@$(CHECK_SLVT_SHARE)

check_strap_share:
	@$(CHECK_STRAP_SHARE)

check_stack_shapes:
	@$(CHECK_STACK_SHAPES)

check_l_utilization:
	@$(CHECK_L_UTILIZATION)

check_fft_read_rule:
	@$(CHECK_FFT_READ_RULE)

# each check on its bad input must report a miss, not an input it could not read
CASES = tests/cases/checks

define expect_miss
	@out=$$($(1) 2>&1); status=$$?; echo "$$out"; \
	  if [ $$status -eq 0 ] || ! grep -q ': FAIL ' <<< "$$out" || grep -q 'cannot run' <<< "$$out"; then \
	    echo "own-check-cases: the bad input above was not caught"; exit 1; fi
endef

own-check-cases:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_miss,$(CHECKS_PYTHON) scripts/checks/slvt_share.py $(CASES)/slvt_heavy.v)
	$(call expect_miss,$(CHECKS_PYTHON) scripts/checks/strap_share.py $(CASES)/strap_dense.def $(TECH_LEF))
	$(CHECKS_PYTHON) $(CASES)/m8_strap_gds.py $(CHECKS_DIR)/m8_strap.gds
	$(call expect_miss,$(CHECKS_PYTHON) scripts/checks/stack_shapes.py --platform-map $(CHECKS_PLATFORM_MAP) \
	  --reduced-map $(CHECKS_REDUCED_MAP) --gds $(CHECKS_DIR)/m8_strap.gds --lef $(CASES)/m8_pin.lef)
	$(call expect_miss,$(CHECKS_PYTHON) scripts/checks/l_utilization.py $(CASES)/l_sparse.def $(SC_LEF) \
	  $(MACRO_LEFS))
	$(call expect_miss,$(CHECKS_PYTHON) scripts/checks/l_utilization.py $(CHECKS_DEF) $(SC_LEF) $(MACRO_LEFS) \
	  --planned-cells 50000)
	$(call expect_miss,$(CHECKS_PYTHON) scripts/checks/fft_read_rule.py $(CASES)/fft_read_register.v $(LIB_FILES))
	$(CHECKS_PYTHON) $(CASES)/fft_read_netlist.py $(CHECKS_DIR)/fft_read_selection.v
	$(CHECKS_PYTHON) scripts/checks/fft_read_rule.py $(CHECKS_DIR)/fft_read_selection.v $(LIB_FILES)
	$(CHECKS_PYTHON) $(CASES)/spare_group_removed.py $(CHECKS_DEF) $(CHECKS_DIR)/spare_group_removed.def \
	  --prefix '$(SPARE_PREFIX)'
	@out=$$(CHECK_DEF=$(CHECKS_DIR)/spare_group_removed.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl 2>&1); \
	  status=$$?; grep -E '^(PASS|FAIL) |^check_floorplan' <<< "$$out"; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL spare cell groups: 1 of ' <<< "$$out" \
	      || [ $$(grep -c '^FAIL ' <<< "$$out") -ne 1 ]; then \
	    echo "own-check-cases: the placed design without a spare group was not caught"; exit 1; fi
	$(MAKE) --no-print-directory macro_duty-bad
