.PHONY: fast-synth fast-floorplan fast-place fast-place-timing fast-cts fast-route fast-finish fast-image

# the 1.2 GHz speed grade (release 1.2): the release 1.1 function, the patched copy of the functional
# ECO, synthesized afresh on the updated kit and laid out in the 1.1 outline with its pins and macros
FAST_DIR := $(BUILD)/fast
FAST_SDC := $(PROJECT_ROOT)/constraints/kasai_exa_fast_func.sdc
FAST_DONT_USE = $(DONT_USE_CELLS) $$(cat $(KIT_BANNED))

# synthesis at the fast period, LVT with SLVT where the estimate needs it
FAST_SYNTH_DIR := $(FAST_DIR)/synth
FAST_SYNTH_NETLIST := $(FAST_SYNTH_DIR)/kasai_exa.v
FAST_SYNTH_VT := LVT SLVT
FAST_SYNTH_SETTINGS := $(FAST_DIR)/synth_settings.txt

fast-synth: $(ECO2_STAMP) $(KIT_BANNED)
	mkdir -p $(FAST_DIR)
	echo "vt $(FAST_SYNTH_VT)" > $(FAST_SYNTH_SETTINGS).new; \
	  if cmp -s $(FAST_SYNTH_SETTINGS).new $(FAST_SYNTH_SETTINGS); then rm $(FAST_SYNTH_SETTINGS).new; else mv $(FAST_SYNTH_SETTINGS).new $(FAST_SYNTH_SETTINGS); fi
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(FAST_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)" SYNTH_SDC=$(FAST_SDC) \
	  SYNTH_SETTINGS=$(FAST_SYNTH_SETTINGS) SYNTH_VT="$(FAST_SYNTH_VT)" PLATFORM_DIR=$(KIT_PLATFORM) \
	  DONT_USE_CELLS="$(FAST_DONT_USE)"
	test -s $(FAST_SYNTH_NETLIST)

# layout in a flow variant of its own, on the kit's run-time copy
FAST_VARIANT := fast
FAST_RESULTS := $(FLOW_WORK)/results/asap7/kasai_exa/$(FAST_VARIANT)
FAST_THREADS := 8
FAST_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/fast_config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FAST_VARIANT) \
  PLATFORM_DIR=$(KIT_PLATFORM) FLOORPLAN_SIZE_MK=$(FLOORPLAN_SIZE_MK) NUM_CORES=$(FAST_THREADS) OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS="$(FAST_DONT_USE)" SYNTH_NETLIST_FILES=$(FAST_SYNTH_NETLIST) \
  -o $(FAST_RESULTS)/1_2_yosys.v -o $(FAST_RESULTS)/1_2_yosys.sdc

$(FAST_RESULTS)/1_2_yosys.v: $(FAST_SYNTH_NETLIST)
	mkdir -p $(FAST_RESULTS)
	cp $< $@
	echo "source $(FAST_SDC)" > $(FAST_RESULTS)/1_2_yosys.sdc

FAST_FLOORPLAN_INPUTS := $(FLOORPLAN_INPUTS) flow/fast_config.mk $(FAST_SDC) $(KIT_BANNED)
FAST_PLACE_INPUTS := $(PLACE_INPUTS) flow/config.mk flow/fast_config.mk

fast-floorplan: fast-synth
	$(MAKE) --no-print-directory $(FAST_RESULTS)/1_2_yosys.v
	$(call restart,$(FAST_FLOORPLAN_INPUTS) $(FLOORPLAN_SIZE_MK) $(FAST_RESULTS)/1_2_yosys.v,$(FAST_RESULTS)/2_1_floorplan.odb,$(FAST_VARIANT) floorplan,$(FAST_RESULTS)/1_synth.* $(FAST_RESULTS)/2_* $(FAST_RESULTS)/3_*)
	$(FAST_ORFS) floorplan
	DEF_DATABASE=$(FAST_RESULTS)/2_floorplan.odb DEF_OUTPUT=$(FAST_RESULTS)/2_floorplan.def $(PNR_CMD) $(PROJECT_ROOT)/flow/write_def.tcl

fast-place: fast-floorplan
	$(call restart,$(FAST_PLACE_INPUTS),$(FAST_RESULTS)/3_3_place_gp.odb,$(FAST_VARIANT) placement,$(FAST_RESULTS)/3_*)
	$(FAST_ORFS) place
	DEF_DATABASE=$(FAST_RESULTS)/3_place.odb DEF_OUTPUT=$(FAST_RESULTS)/3_place.def $(PNR_CMD) $(PROJECT_ROOT)/flow/write_def.tcl

# placed timing at the slow corner under the kit's wire values
fast-place-timing:
	PLATFORM_DIR=$(KIT_PLATFORM) TIMING_DATABASE=$(FAST_RESULTS)/3_place.odb TIMING_SDC=$(FAST_SDC) \
	  TIMING_REPORT=$(FAST_DIR)/place_timing.rpt $(PNR_CMD) $(PROJECT_ROOT)/flow/place_timing.tcl > $(FAST_DIR)/place_timing.log 2>&1
	head -4 $(FAST_DIR)/place_timing.rpt

fast-cts: fast-place
	$(call restart,$(CTS_INPUTS) flow/fast_config.mk flow/fast_cts_post.tcl,$(FAST_RESULTS)/4_1_cts.odb,$(FAST_VARIANT) clock tree,$(FAST_RESULTS)/4_* $(FAST_RESULTS)/5_* $(FAST_RESULTS)/6_*)
	$(FAST_ORFS) cts

fast-route: fast-cts
	$(call restart,$(ROUTE_INPUTS) flow/fast_config.mk,$(FAST_RESULTS)/5_1_grt.odb,$(FAST_VARIANT) routing,$(FAST_RESULTS)/5_* $(FAST_RESULTS)/6_*)
	$(FAST_ORFS) route

fast-finish: fast-route
	$(call restart,$(FINISH_INPUTS) flow/fast_config.mk,$(FAST_RESULTS)/6_final.odb,$(FAST_VARIANT) finish,$(FAST_RESULTS)/6_*)
	$(FAST_ORFS) finish
	test -s $(FAST_RESULTS)/6_final.def && test -s $(FAST_RESULTS)/6_final.gds

# the project's checks on the fast layout: floorplan and scan, banned cells, Vt mix, the clock tree
# with its insertion target (flow/fast_checks.mk), the four-state run of its RTL, the scan shift,
# and the proof of its netlist against the patched RTL, guided by its own synthesis
.PHONY: fast-check-place fast-check-placed fast-flow-gates fast-signoff-early fast-banned-check fast-vt-mix fast-xcheck fast-netlist-checks fast-signoff-scripts
FAST_CHECK_DIR = $(FLOW_WORK)/checks_fast
fast-check-place:
	CHECK_STAGE=place CHECK_DEF=$(FAST_RESULTS)/6_final.def $(CHECK)
fast-check-placed:
	CHECK_STAGE=place CHECK_DEF=$(FAST_RESULTS)/3_place.def $(CHECK)
fast-banned-check: $(KIT_BANNED)
	$(PROJECT_ROOT)/scripts/banned_cells $(KIT_BANNED) $(FAST_RESULTS)/6_final.v
fast-vt-mix:
	$(PROJECT_ROOT)/scripts/vt_mix $(FAST_RESULTS)/6_final.def
fast-xcheck: $(ECO2_STAMP)
	$(MAKE) --no-print-directory CHECK_DIR=$(FAST_CHECK_DIR) RTL_FILES="$(ECO2_RTL_FILES)" xcheck
fast-netlist-checks: $(ECO2_STAMP)
	$(MAKE) --no-print-directory RESULTS=$(FAST_RESULTS) SYNTH_DIR=$(FAST_SYNTH_DIR) SYNTH_NETLIST=$(FAST_SYNTH_NETLIST) \
	  LAST_DATABASE=$(FAST_RESULTS)/6_final.odb CHECK_DIR=$(FAST_CHECK_DIR) EQUIV_DESIGN=$(ECO2_DESIGN) \
	  EQUIV_HINTS=$(FAST_SYNTH_DIR)/stages scan-shift equivalence

FAST_SCRIPTS := fast-check-place fast-banned-check fast-vt-mix fast-clock-tree fast-clock-tree-bad fast-xcheck fast-netlist-checks
fast-signoff-scripts:
	failed=""; for target in $(FAST_SCRIPTS); do \
	  echo "=== $$target"; $(MAKE) --no-print-directory -j3 $$target || failed="$$failed $$target"; \
	done; echo "fast build sign-off scripts failed:$${failed:- none}"; test -z "$$failed"

# constraints and taps of the placed fast design, and the routed layout's slack and router figures
# against the pending list
fast-signoff-early:
	signoff run signoff/kasai_exa_fast.toml --early $(FAST_RESULTS)/3_place.def
FAST_GATE_REPORT := $(FAST_DIR)/gates.rpt
fast-flow-gates:
	$(call flow_report,$(FAST_RESULTS)/6_final.odb,$(FAST_SDC),$(PROJECT_ROOT)/constraints/kasai_exa_shift.sdc,$(FLOW_WORK)/reports/asap7/kasai_exa/$(FAST_VARIANT)/5_route_drc.rpt,$(FAST_GATE_REPORT),$(KIT_PLATFORM))
	$(PROJECT_ROOT)/scripts/flow_gates $(FAST_GATE_REPORT) $(PROJECT_ROOT)/signoff/pending kasai_exa_fast

# picture of the routed fast layout
fast-image:
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(FAST_RESULTS)/6_final.def IMAGE_PNG=$(FAST_DIR)/layout_fast.png IMAGE_WIDTH=700 \
	  IMAGE_ROUTED=1 klayout -zz -r $(PROJECT_ROOT)/scripts/layout_image.py
