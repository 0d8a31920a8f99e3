# scan shift simulation of the stitched netlist and the four-state reset check of the RTL, included by the top Makefile

SCAN_PYTHON ?= python3
SCAN_THREADS ?= 4
SCAN_DIR ?= $(BUILD_DIR)/scan
# the final netlist once it exists, the placed one before
SCAN_NETLIST ?= $(firstword $(wildcard $(PNR_DIR)/final.v) $(PNR_DIR)/3_place.v)
SCAN_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACRO_MODELS ?= tests/models/fakeram_256x64.v tests/models/fakeram_256x128.v tests/models/fakeram7_256x256.v
SCAN_TIMEOUT_S ?= 3600
SCAN_BAD_CHAIN ?= 3
# a chain that loses a stage, which the trace sees too, and a flop that stops shifting, which only the simulation sees
SCAN_BREAKS ?= skip enable
SCAN_BAD_TARGETS = $(addprefix scan-shift-bad-,$(SCAN_BREAKS))

XCHECK_DIR ?= $(BUILD_DIR)/xcheck
XCHECK_DESIGN ?= design.json
XCHECK_MODELS ?= $(wildcard tests/models/*.v)
XCHECK_CASE ?= tests/cases/workload
XCHECK_CYCLES ?= 12000
XCHECK_TIMEOUT_S ?= 900
XCHECK_BAD_FILE ?= rtl/ahb_slave.v
XCHECK_BAD_PATCH ?= tests/cases/scan/irq_status_no_reset.patch

include tools/scan_sim.mk

# flops that a metal-only ECO clocks with their scan pins tied stay off the chains by design
SCAN_OFF_CHAIN ?=
SCAN_SHIFT = $(SCAN_PYTHON) scripts/scan/run_scan_shift.py --cell-models $(SCAN_CELL_MODELS) \
  --macro-models $(SCAN_MACRO_MODELS) --timeout $(SCAN_TIMEOUT_S)
XCHECK = $(SCAN_PYTHON) scripts/xcheck/run_xcheck.py --design $(XCHECK_DESIGN) --models $(XCHECK_MODELS) \
  --case $(XCHECK_CASE) --cycles $(XCHECK_CYCLES) --timeout $(XCHECK_TIMEOUT_S)

.PHONY: scan-shift scan-shift-bad $(SCAN_BAD_TARGETS) xcheck xcheck-bad

scan-shift:
	@$(SCAN_SHIFT) $(SCAN_NETLIST) --out $(SCAN_DIR) --command '$(call SCAN_SHIFT_SIM,$(SCAN_DIR))' \
	  $(if $(SCAN_OFF_CHAIN),--off-chain $(foreach flop,$(SCAN_OFF_CHAIN),'$(flop)'))

xcheck:
	@$(XCHECK) --out $(XCHECK_DIR) --command '$(call XCHECK_SIM,$(XCHECK_DIR))'

# a bad input passes only if the testbench itself reports the miss; an input that could not run is no catch
define scan_expect_fail
	@out=$$($(1) 2>&1); status=$$?; echo "$$out"; \
	  if [ $$status -eq 0 ] || ! grep -q '^$(2) FAIL' <<< "$$out" || grep -qE 'cannot run|timed out' <<< "$$out"; \
	  then echo "$@: the bad input was not caught"; exit 1; fi; \
	  echo "$@: the bad input was caught"
endef

scan-shift-bad: $(SCAN_BAD_TARGETS)

$(SCAN_BAD_TARGETS): scan-shift-bad-%:
	@mkdir -p $(SCAN_DIR)/bad-$*
	$(SCAN_PYTHON) tests/cases/scan/break_chain.py $(SCAN_NETLIST) --chain $(SCAN_BAD_CHAIN) --break $* \
	  --models $(SCAN_CELL_MODELS)/asap7sc7p5t_*.v $(SCAN_MACRO_MODELS) -o $(SCAN_DIR)/bad-$*/netlist.v
	$(call scan_expect_fail,$(SCAN_SHIFT) $(SCAN_DIR)/bad-$*/netlist.v --out $(SCAN_DIR)/bad-$* \
	  --command '$(call SCAN_SHIFT_SIM,$(SCAN_DIR)/bad-$*)',SCAN)

xcheck-bad:
	@mkdir -p $(XCHECK_DIR)/bad
	patch -s --no-backup-if-mismatch -r $(XCHECK_DIR)/bad/patch.rej -o $(XCHECK_DIR)/bad/$(notdir $(XCHECK_BAD_FILE)) \
	  $(XCHECK_BAD_FILE) $(XCHECK_BAD_PATCH)
	$(call scan_expect_fail,$(XCHECK) --replace $(XCHECK_BAD_FILE)=$(XCHECK_DIR)/bad/$(notdir $(XCHECK_BAD_FILE)) \
	  --out $(XCHECK_DIR)/bad --command '$(call XCHECK_SIM,$(XCHECK_DIR)/bad)',XCHECK)
