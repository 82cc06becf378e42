.PHONY: kit-update kit-update-bad eco eco-timing banned-check banned-check-bad eco-check-place

# kit update: a run-time copy of the platform with the banned cells and scaled wire capacitance
KIT_DIR ?= $(BUILD)/kit
KIT_PLATFORM := $(KIT_DIR)/asap7
KIT_BANNED := $(KIT_PLATFORM)/banned_cells.txt

kit-update: $(KIT_BANNED)
$(KIT_BANNED): flow/kit_update.tcl
	tclsh $(PROJECT_ROOT)/flow/kit_update.tcl $(PLATFORM_DIR) $(KIT_PLATFORM)

# the installed kit, unscaled, must fail the ratio check
kit-update-bad:
	! tclsh $(PROJECT_ROOT)/flow/kit_update.tcl -verify $(PLATFORM_DIR) $(PLATFORM_DIR)

# ECO from the routed database of the original build, in a flow variant of its own
ECO_DATABASE ?= $(RESULTS)/6_final.odb
ECO_WORK ?= $(FLOW_WORK)
ECO_VARIANT ?= eco
ECO_RESULTS := $(ECO_WORK)/results/asap7/kasai_exa/$(ECO_VARIANT)

# threads are pinned so that a run repeats; the hold margin is the flow's
ECO_THREADS := 6
ECO_HOLD_MARGIN := 3
# global routing settings of the flow's own, where it has them
ECO_FASTROUTE := $(firstword $(wildcard $(PROJECT_ROOT)/flow/fastroute.tcl) $(KIT_PLATFORM)/fastroute.tcl)
ECO_ENV = PROJECT_ROOT=$(PROJECT_ROOT) KIT_PLATFORM=$(KIT_PLATFORM) ECO_FASTROUTE=$(ECO_FASTROUTE) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
  PLATFORM_DIR=$(KIT_PLATFORM) FLOORPLAN_SIZE_MK=$(FLOORPLAN_SIZE_MK) NUM_CORES=$(ECO_THREADS) OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS="$(DONT_USE_CELLS) $$(cat $(KIT_BANNED))" SYNTH_NETLIST_FILES=$(SYNTH_NETLIST)

$(ECO_DATABASE):
	$(MAKE) --no-print-directory finish

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DATABASE) $(KIT_BANNED) flow/eco.tcl flow/eco_util.tcl $(ECO_FASTROUTE) $(SDC_FILES)
	mkdir -p $(ECO_RESULTS)
	$(ECO_ENV) ECO_DATABASE=$(ECO_DATABASE) ECO_RESULTS=$(ECO_RESULTS) ECO_SDC=$(PROJECT_ROOT)/constraints/kasai_exa_func.sdc \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS) $(PROJECT_ROOT)/flow/eco.tcl \
	  > $(ECO_RESULTS)/eco.log 2>&1 || (tail -n 30 $(ECO_RESULTS)/eco.log; rm -f $@; false)
	grep -E '^(TIMING|BANNED)' $(ECO_RESULTS)/eco_timing.rpt

# final report, extraction, DEF, netlist and GDS as the original build writes them, with the kit's copy
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.def && test -s $(ECO_RESULTS)/6_final.spef && test -s $@

# both modes at both corners, on the start database and on the ECO's, under the new RC
ECO_TIMING = $(foreach mode,func shift,$(foreach stage,start eco,$(ECO_RESULTS)/timing_$(mode)_$(stage).rpt))
eco-timing: $(ECO_TIMING)
	cat $^
$(ECO_RESULTS)/timing_%.rpt: $(ECO_RESULTS)/6_final.gds flow/eco_timing.tcl flow/eco_util.tcl
	mode=$(word 1,$(subst _, ,$*)); stage=$(word 2,$(subst _, ,$*)); \
	  if [ $$stage = start ]; then database=$(ECO_DATABASE); spef=none; else database=$(ECO_RESULTS)/6_final.odb; spef=$(ECO_RESULTS)/6_final.spef; fi; \
	  $(ECO_ENV) TIMING_DATABASE=$$database TIMING_SPEF=$$spef TIMING_SDC=$(PROJECT_ROOT)/constraints/kasai_exa_$$mode.sdc \
	  TIMING_STAGE=$$stage/$$mode TIMING_REPORT=$@ $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS) $(PROJECT_ROOT)/flow/eco_timing.tcl \
	  > $@.log 2>&1 || (tail -n 20 $@.log; rm -f $@; false)

# no banned cell in the ECO's netlist, and the check must fail on a netlist with one
banned-check: $(KIT_BANNED)
	$(PROJECT_ROOT)/scripts/banned_cells $(KIT_BANNED) $(ECO_RESULTS)/6_final.v

banned-check-bad: $(KIT_BANNED)
	! $(PROJECT_ROOT)/scripts/banned_cells $(KIT_BANNED) $(PROJECT_ROOT)/tests/cases/banned_one.v

# the ECO's routed layout against the flow gates, in both modes
.PHONY: eco-flow-gates
eco-flow-gates:
	$(call flow_report,$(ECO_RESULTS)/6_final.odb,$(PROJECT_ROOT)/constraints/kasai_exa_func.sdc,$(PROJECT_ROOT)/constraints/kasai_exa_shift.sdc,$(ECO_RESULTS)/eco_route_drc.rpt,$(ECO_RESULTS)/gates.rpt,$(KIT_PLATFORM))
	$(PROJECT_ROOT)/scripts/flow_gates $(ECO_RESULTS)/gates.rpt $(PROJECT_ROOT)/signoff/pending kasai_exa_eco

# the floorplan, macro and scan check on the ECO's layout
eco-check-place:
	CHECK_STAGE=place CHECK_DEF=$(ECO_RESULTS)/6_final.def $(CHECK)
