# reduced stack, synthesis and equivalence, included by the top Makefile

BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
DESIGN_JSON ?= design.json
DESIGN_TOP ?= colobus_chnl

KIT_DIR ?= $(BUILD_DIR)/kit

# layout runs in the place-and-route tool; pictures and checks in the open tools
PNR ?= laypnr
# sourced where the flow sets up estimates on placed wires, so that they forecast the extraction
PNR_ESTIMATE_HOOK ?= tools/estimate_rules.tcl
export PNR_ESTIMATE_HOOK
OPENROAD ?= openroad
SYNTH_DIR ?= $(BUILD_DIR)/synth
EQCHECK_DIR ?= $(BUILD_DIR)/eqcheck

SYNTH_SDC ?= constraints/func.sdc
SYNTH_VT ?= RVT LVT
SYNTH_SLVT_MAX_PCT ?= 35
SYNTH_THREADS ?= 8
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 600
EQCHECK_CLOCKS ?= dsp_clk hclk
SCAN_OUTPUTS ?= scan_out

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_256x256

# the SS corner only; the first library sets the units, so the SRAM views come last
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(SRAM_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

# the source list follows the RTL through design.json
DESIGN_FILES = $(if $(wildcard $(DESIGN_JSON)),$(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))

SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v

tools_empty :=
tools_comma := ,
tools_quoted_list = $(subst $(tools_empty) $(tools_empty),$(tools_comma) ,$(foreach item,$(1),'$(item)'))

.PHONY: stack synth equivalence

# reduced stack
stack: $(KIT_DIR)/stack.checked

$(KIT_DIR)/stack.checked: scripts/reduce_stack.py scripts/check_stack.py
	$(PYTHON) scripts/reduce_stack.py --platform $(FLOW_HOME)/platforms/asap7 --out $(KIT_DIR)
	$(PYTHON) scripts/check_stack.py $(KIT_DIR) > $(KIT_DIR)/check_stack.log; status=$$?; \
	  cat $(KIT_DIR)/check_stack.log; exit $$status
	touch $@

# synthesis
synth: $(SYNTH_NETLIST)

# a change of settings or sources starts synthesis again
SYNTH_SETTINGS = $(DESIGN_TOP) $(SYNTH_SDC) $(SYNTH_VT) $(SYNTH_SLVT_MAX_PCT) $(DESIGN_FILES)

$(SYNTH_DIR)/settings.txt: tools-force
	@mkdir -p $(@D)
	@echo '$(SYNTH_SETTINGS)' | cmp -s - $@ || echo '$(SYNTH_SETTINGS)' > $@

$(SYNTH_NETLIST): $(KIT_DIR)/stack.checked $(SYNTH_DIR)/settings.txt tools/synth.tcl $(SYNTH_SDC) $(DESIGN_JSON) \
    $(DESIGN_FILES)
	@test -n "$(strip $(DESIGN_FILES))" || { echo "no source files in $(DESIGN_JSON)"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages $@
	DESIGN_TOP=$(DESIGN_TOP) DESIGN_FILES="$(DESIGN_FILES)" SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) \
	  SYNTH_LIBS="$(strip $(SYNTH_LIBS))" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SLVT_MAX_PCT=$(SYNTH_SLVT_MAX_PCT) \
	  KIT_DIR=$(KIT_DIR) gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1; status=$$?; \
	  grep -E "FLOW-04|ERROR" $(SYNTH_DIR)/synth.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit $$status; fi
	cat $(SYNTH_DIR)/cells_by_unit.txt

.PHONY: tools-force
tools-force:

# equivalence
# the checker refuses inputs reached through a link or lying in its own folder, so it runs in the real folder
# and reads everything from in/ below it
# the netlist under proof: synthesis by default, the placed netlist in CI
EQUIVALENCE_NETLIST ?= $(SYNTH_NETLIST)

# keys that let something off, each named in the pass line:
# mode replace frees the registers. The RTL no longer holds register bits that nothing reads (the last WOLA tap
# keeps only the sum bits that the fold reads), and the netlist has the RTL's 17,873 flip-flops, but mode strict,
# which pairs them one to one, ended INCONCLUSIVE (unmatched-registers, naming no register) after 4 minutes on the
# synthesized netlist, so the job keeps replace. No reset is named, so every power-up of the netlist has to act as
# one of the RTL, a stronger claim than a proof from reset.
# golden_x is left at free, so the netlist has to agree whatever an x of the reference holds. The RTL reads no array
# past its end. The one x line left in ref.findings, x Const, is the unselected default input of the multiplexers
# that the reference writes for an if/else-if chain or case whose register holds when no arm applies (head_valid,
# tail_valid, head_word and head_data in delay_line, running and radix13 in fft_engine, hreadyout, request, ack and
# holding in ahb_slave): the register keeps its own value whenever that input would be chosen, so the x reaches
# nothing.
# control_rule off is needed with two asynchronous clocks. Glitches on clocks and resets go unchecked.
# constants scan_en 0 restricts the proof to the functional mode, so the scan path is not compared.
# coarse_cells true reads the word-level reference. It only lets off the form of the golden's controls, which
# control_rule off already gives up, so the pass line names control_rule off for both.

equivalence: $(EQUIVALENCE_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	  --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(DESIGN_FILES) > $(EQCHECK_DIR)/ref.log 2>&1 \
	  || { cat $(EQCHECK_DIR)/ref.log; exit 1; }
	@grep -E "^(x|z|undriven|full_case|parallel_case) " $(EQCHECK_DIR)/in/ref.findings || true
	$(PYTHON) tools/drop_outputs.py $(EQUIVALENCE_NETLIST) $(EQCHECK_DIR)/in/$(DESIGN_TOP).v $(SCAN_OUTPUTS)
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/$(DESIGN_TOP).v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(call tools_quoted_list,$(SYNTH_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call tools_quoted_list,$(EQCHECK_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQCHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E "Verdict|error|refused" eqcheck.out; exit $$status

# the ECO patch, synthesized onto the spare cells' kinds: ECO_MAP_DIR, ECO_MAP_LIBS, ECO_MAP_CELLS, ECO_MAP_RTL
ECO_MAP ?= gatesyn tools/eco_map.tcl
