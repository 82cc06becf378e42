PROJECT_ROOT := $(abspath .)
BUILD := $(PROJECT_ROOT)/build
SYNTH_DIR := $(BUILD)/synth
FLOW_WORK := $(BUILD)/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PNR_THREADS ?= 8

include tools/tools.mk

NUM_PIPES ?= 2
RTL_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
SDC_FILES := $(wildcard $(PROJECT_ROOT)/constraints/*.sdc)

# the platform's barred cells, and DFFHQx4, which has no scan twin
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export PROJECT_ROOT PLATFORM_DIR NUM_PIPES RTL_FILES DONT_USE_CELLS SYNTH_DIR

.PHONY: synth floorplan place place-timing congestion image cts route finish check-floorplan check-place check-floorplan-bad vt-mix clean-flow

# synthesis
SYNTH_NETLIST := $(SYNTH_DIR)/kasai_exa.v
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	SYNTH_SDC=$(PROJECT_ROOT)/constraints/kasai_exa_func.sdc $(SYNTH_CMD) 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@

# layout through the flow's own makefile, from the synthesized netlist
RESULTS := $(FLOW_WORK)/results/asap7/kasai_exa/base
FLOORPLAN_SIZE_MK := $(FLOW_WORK)/size.mk
CORE_MARGIN_UM := 1.08
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOORPLAN_SIZE_MK=$(FLOORPLAN_SIZE_MK) NUM_CORES=$(PNR_THREADS) OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(FLOORPLAN_SIZE_MK): $(SYNTH_NETLIST) flow/size.tcl
	mkdir -p $(FLOW_WORK)
	SIZE_LEFS="$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef" \
	TAP_CELL_NAME=TAPCELL_ASAP7_75t_L CORE_UTILIZATION_TARGET=0.62 CORE_MARGIN_UM=$(CORE_MARGIN_UM) \
	SIZE_NETLIST=$(SYNTH_NETLIST) SIZE_OUTPUT=$@ $(PNR_CMD) $(PROJECT_ROOT)/flow/size.tcl > $(FLOW_WORK)/size.log 2>&1 || (tail $(FLOW_WORK)/size.log; false)
	cat $@

# the flow reads the netlist and a constraint file that sources the project's own
$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	cp $< $@
	echo "source $(PROJECT_ROOT)/constraints/kasai_exa_func.sdc" > $(RESULTS)/1_2_yosys.sdc

# a stage whose hooks or settings changed is run again, with every stage after it
FLOORPLAN_INPUTS := flow/config.mk flow/pins.tcl flow/pin_order.tcl flow/scan_swap.tcl flow/macros.tcl \
  flow/tapcell.tcl flow/pdn.tcl flow/bumps.tcl doc/interface.rst $(SDC_FILES)
PLACE_INPUTS := flow/scan_stitch.tcl flow/scan_util.tcl
define restart
	@for input in $(1); do \
	  if [ -f $(2) ] && [ $$input -nt $(2) ]; then echo "$$input changed: $(3) again"; rm -f $(4); break; fi; \
	done
endef

floorplan: $(RESULTS)/1_2_yosys.v $(FLOORPLAN_SIZE_MK)
	$(call restart,$(FLOORPLAN_INPUTS) $(FLOORPLAN_SIZE_MK),$(RESULTS)/2_1_floorplan.odb,floorplan,$(RESULTS)/2_* $(RESULTS)/3_*)
	$(ORFS) floorplan
	DEF_DATABASE=$(RESULTS)/2_floorplan.odb DEF_OUTPUT=$(RESULTS)/2_floorplan.def $(PNR_CMD) $(PROJECT_ROOT)/flow/write_def.tcl

place: floorplan
	$(call restart,$(PLACE_INPUTS) flow/config.mk,$(RESULTS)/3_3_place_gp.odb,placement,$(RESULTS)/3_*)
	$(ORFS) place
	DEF_DATABASE=$(RESULTS)/3_place.odb DEF_OUTPUT=$(RESULTS)/3_place.def $(PNR_CMD) $(PROJECT_ROOT)/flow/write_def.tcl

# placed timing at the slow corner
place-timing:
	TIMING_DATABASE=$(RESULTS)/3_place.odb TIMING_SDC=$(PROJECT_ROOT)/constraints/kasai_exa_func.sdc \
	  TIMING_REPORT=$(FLOW_WORK)/place_timing.rpt $(PNR_CMD) $(PROJECT_ROOT)/flow/place_timing.tcl > $(FLOW_WORK)/place_timing.log 2>&1
	head -4 $(FLOW_WORK)/place_timing.rpt

# picture of the placed layout
image:
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(RESULTS)/3_place.def IMAGE_PNG=$(FLOW_WORK)/place.png \
	  klayout -zz -r $(PROJECT_ROOT)/scripts/layout_image.py

# trial global route of the placed design
congestion:
	CONGESTION_DATABASE=$(RESULTS)/3_place.odb CONGESTION_REPORT=$(FLOW_WORK)/congestion.rpt \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  $(PNR_CMD) $(PROJECT_ROOT)/flow/congestion.tcl 2>&1 | tee $(FLOW_WORK)/congestion.log

# the project's own floorplan and scan checks
CHECK = PROJECT_ROOT=$(PROJECT_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) NUM_PIPES=$(NUM_PIPES) \
  SCAN_CHAINS=16 MIN_CHANNEL_UM=7 CORE_MARGIN_UM=$(CORE_MARGIN_UM) openroad -exit -no_init -threads 4 $(PROJECT_ROOT)/scripts/check_floorplan.tcl
check-floorplan:
	CHECK_STAGE=floorplan CHECK_DEF=$(RESULTS)/2_floorplan.def $(CHECK)
check-place:
	CHECK_STAGE=place CHECK_DEF=$(RESULTS)/3_place.def $(CHECK)

# the check must fail on a floorplan with known faults, naming each of them
check-floorplan-bad:
	CHECK_STAGE=floorplan CHECK_DEF=$(RESULTS)/2_floorplan.def \
	  CHECK_EDIT=$(PROJECT_ROOT)/tests/cases/floorplan_faults.tcl $(CHECK) > $(FLOW_WORK)/check_bad.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE)' $(FLOW_WORK)/check_bad.log; \
	  test $$status -ne 0 && grep -q '^FAIL macro_orientation' $(FLOW_WORK)/check_bad.log \
	  && grep -q '^FAIL channels' $(FLOW_WORK)/check_bad.log && grep -q '^FAIL south_order' $(FLOW_WORK)/check_bad.log

vt-mix:
	$(PROJECT_ROOT)/scripts/vt_mix $(RESULTS)/3_place.def

cts route finish:
	@echo "make $@: the $@ stage has no scripts yet"; false

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOORPLAN_SIZE_MK)

include model/model.mk
include scripts/ci.mk

# simulation and equivalence checks
include tools/sim.mk
