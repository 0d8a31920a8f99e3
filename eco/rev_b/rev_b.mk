# Revision B: a metal-only ECO on release 1.3's routed database, built from its spare cells. Included by the top
# Makefile. The project's own rtl/, tb/ and tests/ stay revision A's; revision B's are patched copies under
# $(REV_B_DIR), with a design description that names them.

REV_B_DIR ?= $(BUILD_DIR)/rev_b
REV_B_PATCH_RTL ?= eco/rev_b/rtl.patch
REV_B_PATCH_BENCH ?= eco/rev_b/bench.patch
# revision B's directed runs, added to revision A's
REV_B_RUNS ?=
REV_B_JSON = $(REV_B_DIR)/design.json
REV_B_SOURCES = $(REV_B_DIR)/sources.done
REV_B_COPIED = rtl tb tests model

# The copies are made again whenever a source or a patch changes. A patch that does not apply whole fails its target
# and leaves no copy behind.
PATCH_COPY = patch -p1 --forward --batch --no-backup-if-mismatch -d $(REV_B_DIR)
REV_B_RTL = $(REV_B_DIR)/rtl.done
$(REV_B_RTL): $(REV_B_PATCH_RTL) $(wildcard rtl/*) design.json scripts/eco/rev_design.py
	rm -rf $(REV_B_DIR)/rtl $@
	mkdir -p $(REV_B_DIR)
	cp -r rtl $(REV_B_DIR)/
	$(PATCH_COPY) < $(REV_B_PATCH_RTL) || { echo "rev_b: $(REV_B_PATCH_RTL) does not apply"; \
	  rm -rf $(REV_B_DIR)/rtl; exit 1; }
	@if find $(REV_B_DIR)/rtl -name '*.rej' -o -name '*.orig' | grep -q .; then echo "rev_b: rejected hunks"; exit 1; fi
	touch $@

# the description is written again only when its content changes, since synthesis follows its date
$(REV_B_JSON): FORCE $(REV_B_RTL)
	@$(PYTHON) scripts/eco/rev_design.py design.json --root $(REV_B_DIR) --plusargs $(REV_B_RUNS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "wrote $@"; fi

$(REV_B_SOURCES): $(REV_B_RTL) $(REV_B_JSON) $(REV_B_PATCH_BENCH) $(shell find tb tests model -type f 2>/dev/null)
	rm -rf $(REV_B_DIR)/tb $(REV_B_DIR)/tests $(REV_B_DIR)/model $@
	cp -r tb tests model $(REV_B_DIR)/
	@test -s $(REV_B_PATCH_BENCH) || { echo "rev_b: $(REV_B_PATCH_BENCH) is empty"; exit 1; }
	$(PATCH_COPY) < $(REV_B_PATCH_BENCH) || { echo "rev_b: $(REV_B_PATCH_BENCH) does not apply"; \
	  rm -rf $(REV_B_DIR)/tb $(REV_B_DIR)/tests $(REV_B_DIR)/model; exit 1; }
	@if find $(REV_B_DIR)/tb $(REV_B_DIR)/tests $(REV_B_DIR)/model -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "rev_b: rejected hunks"; exit 1; fi
	touch $@

.PHONY: rev_b_sources rev_b_synth
rev_b_sources: $(REV_B_SOURCES)

# synthesis of the patched RTL, the source of the ECO's cones and sign-off's files.synth for revision B
REV_B_SYNTH_DIR = $(REV_B_DIR)/synth
rev_b_synth: $(REV_B_DIR)/synth/$(DESIGN_TOP).v
-include eco/rev_b/bench.mk

# The ECO on release 1.3's routed database. Each step below runs again when the content of its inputs changes; the
# start database is only read. $(1) step, $(2) inputs whose content decides, $(3) recipe
ECO_B_DIR ?= $(BUILD_DIR)/eco_rev_b
# revision A's routed layout, wherever PNR_DIR points in a make that works on revision B's files
REV_A_PNR_DIR = $(BUILD_DIR)/pnr
ECO_B_START = $(REV_A_PNR_DIR)/final
ECO_B_SYNTH = $(REV_B_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_B_THREADS ?= 8
# the changed nets route on these layers, so that M6, M7, V5 and V6 keep every shape
ECO_B_ROUTE_LAYERS ?= M2-M5
ECO_B_HELD_LAYERS ?= M6 M7
ECO_B_HELD_VIAS ?= VIA56 VIA67
ECO_B_SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R AOI22x1_ASAP7_75t_R \
  OAI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
ECO_B_LIBS = $(filter %RVT_SS_nldm_220122.lib.gz %RVT_SS_nldm_211120.lib.gz %RVT_SS_nldm_220123.lib,$(LIB_FILES))
# release 1.3's routed files, as run signoff-8 and the flow write them; the ECO starts from nothing else
ECO_B_START_SUMS ?= eco/rev_b/start.sha256
ECO_B_SETTINGS = $(ECO_B_DIR)/settings.txt
ECO_B_ENV = PNR_DIR=$(ECO_B_DIR) ECO_DIR=$(ECO_B_DIR) ECO_THREADS=$(ECO_B_THREADS) ECO_CONNECT=$(ECO_B_DIR)/connect.tcl \
  ECO_START_DB=$(ECO_B_START).odb ECO_ROUTE_LAYERS=$(ECO_B_ROUTE_LAYERS)

define eco_step
$(ECO_B_DIR)/$(1).sum: FORCE $(2) | $(ECO_B_DIR)/reports
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_B_DIR)/$(1).done: $(ECO_B_DIR)/$(1).sum
	@rm -f $$@
	$(3)
	@touch $$@
endef

ifneq ($(PNR_DIR),$(ECO_B_DIR))
$(ECO_B_DIR)/reports:
	mkdir -p $@
endif

# the settings that the steps take from make, written again only when they change
$(ECO_B_SETTINGS): FORCE | $(ECO_B_DIR)/reports
	@echo 'layers $(ECO_B_ROUTE_LAYERS) held $(ECO_B_HELD_LAYERS) $(ECO_B_HELD_VIAS) cells $(ECO_B_SPARE_CELLS) libs $(ECO_B_LIBS)' \
	  > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the start must be release 1.3's layout, byte for byte
.PHONY: eco_rev_b_start
eco_rev_b_start: | $(REV_A_PNR_DIR)/7_2_eco_fast_hold.done
	@cd $(REV_A_PNR_DIR) && sha256sum --check --quiet $(CURDIR)/$(ECO_B_START_SUMS) \
	  || { echo "eco_rev_b: $(REV_A_PNR_DIR) does not hold release 1.3's routed files"; exit 1; }
	@echo "eco_rev_b: the start is release 1.3's routed layout"

# the patch: changed registers and outputs, their cones cut at nets of the layout, and the gates between
$(eval $(call eco_step,derive,$(ECO_B_START).def $(ECO_B_START).v $(ECO_B_SYNTH) scripts/eco/netlist.py \
  scripts/eco/held_nets.py scripts/eco/derive_patch.py scripts/eco/map_spares.py $(ECO_B_SETTINGS) $(ECO_B_START_SUMS),\
  $(MAKE) --no-print-directory eco_rev_b_start && \
  $(PYTHON) scripts/eco/held_nets.py $(ECO_B_START).def --held-layers $(ECO_B_HELD_LAYERS) \
    --held-vias $(ECO_B_HELD_VIAS) --out $(ECO_B_DIR)/held_nets.txt --chains $(ECO_B_DIR)/chains.json && \
  $(PYTHON) scripts/eco/derive_patch.py --old $(ECO_B_START).v --new $(ECO_B_SYNTH) --liberty $(LIB_FILES) \
    --held-nets $(ECO_B_DIR)/held_nets.txt --chains $(ECO_B_DIR)/chains.json --json $(ECO_B_DIR)/patch.json \
    --verilog $(ECO_B_DIR)/patch.v --report $(ECO_B_DIR)/reports/patch.rpt > $(ECO_B_DIR)/derive.log))

# the patch on the spares' kinds, then on the spares themselves
$(eval $(call eco_step,map,tools/eco_map.tcl $(ECO_B_DIR)/patch.json $(ECO_B_DIR)/patch.rtl.v $(ECO_B_START).def \
  scripts/eco/map_spares.py scripts/eco/netlist.py $(ECO_B_SETTINGS),\
  ECO_MAP_DIR=$(ECO_B_DIR) ECO_MAP_LIBS="$(ECO_B_LIBS)" ECO_MAP_CELLS="$(ECO_B_SPARE_CELLS)" \
    ECO_MAP_RTL=$(ECO_B_DIR)/patch.rtl.v $(ECO_MAP) > $(ECO_B_DIR)/map.log 2>&1 || { tail $(ECO_B_DIR)/map.log; exit 1; } && \
  $(PYTHON) scripts/eco/map_spares.py --patch $(ECO_B_DIR)/patch.json --mapped $(ECO_B_DIR)/patch_mapped.v \
    --def $(ECO_B_START).def --liberty $(ECO_B_LIBS) --held-layers $(ECO_B_HELD_LAYERS) \
    --held-vias $(ECO_B_HELD_VIAS) --table $(ECO_B_DIR)/reports/spare_map.tsv --script $(ECO_B_DIR)/connect.tcl \
    --nets $(ECO_B_DIR)/mapped_nets.txt | tee $(ECO_B_DIR)/reports/spare_map.rpt))

# connections on a copy of the database, routing of the changed nets alone, and the database of revision B
$(eval $(call eco_step,1_connect,$(ECO_B_START).odb $(ECO_B_DIR)/connect.tcl eco/rev_b/1_connect.tcl $(FLOW_COMMON) \
  $(ECO_B_SETTINGS) $(ECO_B_START_SUMS),\
  $(MAKE) --no-print-directory eco_rev_b_start && $(ECO_B_ENV) $(PNR) -exit eco/rev_b/1_connect.tcl > $(ECO_B_DIR)/1_connect.log 2>&1 \
    || { tail $(ECO_B_DIR)/1_connect.log; exit 1; }))
$(eval $(call eco_step,2_route,$(ECO_B_DIR)/1_connect.def $(ECO_B_DIR)/changed_nets.txt eco/rev_b/2_route.tcl \
  scripts/eco/splice_def.py $(ECO_B_SETTINGS),\
  $(ECO_B_ENV) $(PNR) -exit eco/rev_b/2_route.tcl > $(ECO_B_DIR)/2_route.log 2>&1 \
    || { tail $(ECO_B_DIR)/2_route.log; exit 1; } && \
  $(PYTHON) scripts/eco/splice_def.py $(ECO_B_DIR)/1_connect.def $(ECO_B_DIR)/2_route.def \
    $(ECO_B_DIR)/changed_nets.txt --out $(ECO_B_DIR)/spliced.def))
$(eval $(call eco_step,3_finish,$(ECO_B_DIR)/spliced.def $(ECO_B_DIR)/dont_touch.txt eco/rev_b/3_finish.tcl \
  $(FLOW_COMMON) flow/closure.tcl $(TIMED_INPUTS) $(RCX_RULES),\
  $(ECO_B_ENV) $(PNR) -exit eco/rev_b/3_finish.tcl > $(ECO_B_DIR)/3_finish.log 2>&1 \
    || { tail $(ECO_B_DIR)/3_finish.log; exit 1; }))

# each step's outputs come with its done file
$(ECO_B_START).odb $(ECO_B_START).v $(ECO_B_START).def: | $(REV_A_PNR_DIR)/7_2_eco_fast_hold.done
ifneq ($(SYNTH_DIR),$(REV_B_SYNTH_DIR))
$(ECO_B_SYNTH): $(REV_B_RTL) $(REV_B_JSON) FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(REV_B_SYNTH_DIR) DESIGN_JSON=$(REV_B_JSON)
endif
$(ECO_B_DIR)/patch.json $(ECO_B_DIR)/patch.rtl.v: $(ECO_B_DIR)/derive.done
$(ECO_B_DIR)/connect.tcl: $(ECO_B_DIR)/map.done
$(ECO_B_DIR)/1_connect.def $(ECO_B_DIR)/changed_nets.txt $(ECO_B_DIR)/dont_touch.txt: $(ECO_B_DIR)/1_connect.done
$(ECO_B_DIR)/spliced.def: $(ECO_B_DIR)/2_route.done
$(ECO_B_DIR)/final.def $(ECO_B_DIR)/final.odb $(ECO_B_DIR)/final.v $(ECO_B_DIR)/final.spef: $(ECO_B_DIR)/3_finish.done

.PHONY: eco_rev_b
eco_rev_b: $(ECO_B_DIR)/3_finish.done
	$(MAKE) --no-print-directory $(ECO_B_DIR)/final.gds $(REV_B_LAYOUT)
	@grep -h 'router_violations\|antenna_violations' $(ECO_B_DIR)/reports/final_eco.route.rpt
	@cat $(ECO_B_DIR)/reports/final_eco.timing.rpt

# revision B's hand-off views, written from its database as revision A's are from the flow's
REV_B_VIEWS_DIR ?= $(BUILD_DIR)/views_rev_b
REV_B_LAYOUT = PNR_DIR=$(ECO_B_DIR) LAYOUT_DONE=$(ECO_B_DIR)/3_finish.done
.PHONY: views_rev_b
views_rev_b: $(ECO_B_DIR)/3_finish.done
	$(MAKE) --no-print-directory views $(REV_B_LAYOUT) VIEWS_DIR=$(REV_B_VIEWS_DIR)

# the worst setup and hold paths through the ECO's cells, in each mode at SS and FF, one session each
ECO_B_NEW_PATHS = $(foreach mode,func shift,$(foreach corner,SS FF,$(ECO_B_DIR)/reports/new_paths_$(mode)_$(corner).rpt))
.PHONY: eco_new_paths
eco_new_paths: $(ECO_B_DIR)/3_finish.done
	@rm -f $(ECO_B_NEW_PATHS)
	@for run in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${run%%:*}; corner=$${run#*:}; \
	  case $$corner in SS) libs="$(REPORT_LIB_FILES_SS)" ;; *) libs="$(REPORT_LIB_FILES_FF)" ;; esac; \
	  NEW_PATHS_DB=$(ECO_B_DIR)/final.odb NEW_PATHS_SPEF=$(ECO_B_DIR)/final.spef NEW_PATHS_CORNER=$$corner \
	    NEW_PATHS_LIBS="$$libs" NEW_PATHS_SDC=constraints/$$mode.sdc NEW_PATHS_MODE=$$mode \
	    NEW_PATHS_CONNECT=$(ECO_B_DIR)/connect.tcl NEW_PATHS_NETS=$(ECO_B_DIR)/changed_nets.txt NEW_PATHS_REPORT=$(ECO_B_DIR)/reports/new_paths_$${mode}_$$corner.rpt \
	    $(PNR) -exit scripts/timing/new_paths.tcl > $(ECO_B_DIR)/new_paths_$${mode}_$$corner.log 2>&1 & \
	done; failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for report in $(ECO_B_NEW_PATHS); do [ -s $$report ] && cat $$report || { echo "missing $$report"; failed=1; }; done; \
	if grep -q untimed $(ECO_B_NEW_PATHS); then echo "eco_new_paths: a check is untimed"; failed=1; fi; \
	exit $$failed

# the port registers' clocks on revision B's layout, with the new flops against hclk's port-register figures in
# sign-off, from the mean of all hclk registers (run signoff-8: 7.0, 7.0 and 6.9 ps at SS, TT and FF)
ECO_B_HCLK_PORT_FIGURES ?= SS:7.0 TT:7.0 FF:6.9
.PHONY: eco_port_clocks
eco_port_clocks: $(ECO_B_DIR)/3_finish.done
	@flops=$$($(ECO_B_FLOPS_CMD)); \
	  [ -n "$$flops" ] || { echo "eco_port_clocks: no new flop in $(ECO_B_DIR)/reports/spare_map.tsv"; exit 1; }; \
	  $(MAKE) --no-print-directory port_clocks $(REV_B_LAYOUT) PORT_CLOCKS_EXTRA_hclk="$$flops" \
	    PORT_CLOCKS_EXTRA_LIMITS="$(ECO_B_HCLK_PORT_FIGURES)" \
	    | tee $(ECO_B_DIR)/reports/port_clocks.rpt; \
	  ! grep -q BEYOND $(ECO_B_DIR)/reports/port_clocks.rpt

# picture of the ECO: its nets and the spares and roots it joins, over the cells around them
ECO_B_IMAGE ?= $(ECO_B_DIR)/reports/eco_small.png
.PHONY: eco_image
eco_image: $(ECO_B_DIR)/3_finish.done
	$(call tool_required,OPENROAD)
	@cells=$$(awk -F'\t' 'NR > 2 { print $$1 }' $(ECO_B_DIR)/reports/spare_map.tsv | sort -u | tr '\n' ' '); \
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_B_DIR)/final.def IMAGE_PNG=$(ECO_B_DIR)/reports/eco.png IMAGE_WIDTH=2000 \
	  IMAGE_NETS=$(ECO_B_DIR)/changed_nets.txt IMAGE_CELLS="$$cells" IMAGE_MARGIN_UM=8 \
	  $(OPENROAD) -no_splash -gui -exit scripts/eco_image.tcl 2>&1 | tee $(ECO_B_DIR)/eco_image.log
	convert $(ECO_B_DIR)/reports/eco.png -resize 1000x -colors 64 $(ECO_B_IMAGE)

# a patch whose context no longer matches the RTL must fail the copy, and say so
REV_B_STALE_PATCH ?= tests/cases/eco/stale_rtl.patch
.PHONY: rev_b_patch-bad
rev_b_patch-bad:
	@out=$$($(MAKE) --no-print-directory $(BUILD_DIR)/rev_b_bad/rtl.done REV_B_DIR=$(BUILD_DIR)/rev_b_bad \
	    REV_B_PATCH_RTL=$(REV_B_STALE_PATCH) 2>&1); status=$$?; echo "$$out" | tail -5; \
	  if [ $$status -eq 0 ] || ! grep -q 'does not apply' <<< "$$out"; then \
	    echo "$@: the stale patch was not refused"; exit 1; fi; \
	  echo "$@: the stale patch was refused, as it should be"

# scan shift through revision B's chains; the new flops keep their scan pins tied and stay off them
ECO_B_FLOPS_CMD = awk -F'\t' '$$5 == "register" { print $$1 }' $(ECO_B_DIR)/reports/spare_map.tsv | sort -u | tr '\n' ' '
.PHONY: eco_scan_shift eco_scan_shift-bad
eco_scan_shift: $(ECO_B_DIR)/3_finish.done
	@flops=$$($(ECO_B_FLOPS_CMD)); \
	  [ -n "$$flops" ] || { echo "eco_scan_shift: no new flop in $(ECO_B_DIR)/reports/spare_map.tsv"; exit 1; }; \
	  $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_B_DIR)/final.v SCAN_DIR=$(BUILD_DIR)/scan_rev_b \
	    SCAN_OFF_CHAIN="$$flops"

# a chained flop named as off the chains must be refused, since its scan pins are not tied
eco_scan_shift-bad: $(ECO_B_DIR)/3_finish.done
	@out=$$($(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_B_DIR)/final.v \
	    SCAN_DIR=$(BUILD_DIR)/scan_rev_b_bad SCAN_OFF_CHAIN='u_ahb_slave.irq_status$$$$_SDFF_PP0_' 2>&1); status=$$?; \
	  echo "$$out" | tail -2; \
	  if [ $$status -eq 0 ] || ! grep -q 'SE or SI is not tied' <<< "$$out"; then \
	    echo "$@: the chained flop was not refused"; exit 1; fi; echo "$@: refused, as it should be"

# the same check must miss a port-register figure of 1 ps
.PHONY: eco_port_clocks-bad
eco_port_clocks-bad: $(ECO_B_DIR)/3_finish.done
	@out=$$($(MAKE) --no-print-directory eco_port_clocks ECO_B_HCLK_PORT_FIGURES="SS:1 TT:1 FF:1" 2>&1); status=$$?; \
	  grep BEYOND <<< "$$out" | head -2; \
	  if [ $$status -eq 0 ] || ! grep -q BEYOND <<< "$$out"; then echo "$@: a figure of 1 ps was not missed"; exit 1; fi; \
	  echo "$@: a figure of 1 ps was missed, as it should be"
	@$(MAKE) --no-print-directory eco_port_clocks > /dev/null
