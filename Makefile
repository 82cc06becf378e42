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
# the constraints of the builds at 1.1 GHz; the fast build's own function mode is in flow/fast.mk,
# the release 1.5 stages' in flow/eco3.mk, and the four-pipeline derivative's in flow/quad.mk and
# its includes
SDC_FILES := $(filter-out %_fast_func.sdc $(PROJECT_ROOT)/constraints/kasai_exa_quad_% $(PROJECT_ROOT)/constraints/exa_pipe_% \
  $(PROJECT_ROOT)/constraints/kasai_exa_takeover_%, $(wildcard $(PROJECT_ROOT)/constraints/*.sdc))
SYNTH_SDC ?= $(PROJECT_ROOT)/constraints/kasai_exa_func.sdc

# the platform's barred cells, and DFFHQx4, which has no scan twin
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SYNTH_TOP ?= kasai_exa
SYNTH_BLACKBOX ?=
export PROJECT_ROOT PLATFORM_DIR NUM_PIPES RTL_FILES DONT_USE_CELLS SYNTH_DIR SYNTH_TOP SYNTH_BLACKBOX

.PHONY: synth floorplan place place-timing congestion image cts route finish check-floorplan check-place check-place-bad check-floorplan-bad vt-mix vt-mix-bad clean-flow \
  flow-report flow-gates flow-gates-bad ci-flow signoff-early clock-tree clock-tree-bad signoff-scripts signoff handoff

# synthesis
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
# stages follow the content of their inputs, not their dates; the new stamp's name carries the
# shell's process number, since lanes that run side by side can renew one stamp at once
CONTENT_STAMP = mkdir -p $(@D); cat $(filter-out always,$^) | sha256sum > $@.new$$$$; if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi
.PHONY: always
always:

synth: $(SYNTH_NETLIST)
$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) $(SDC_FILES) $(SYNTH_SDC) $(SYNTH_SETTINGS) tools/synth.tcl always
	@$(CONTENT_STAMP)
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	mkdir -p $(SYNTH_DIR)
	SYNTH_SDC=$(SYNTH_SDC) $(SYNTH_CMD) 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@

# layout through the flow's own makefile, from the synthesized netlist
RESULTS := $(FLOW_WORK)/results/asap7/kasai_exa/base
FLOORPLAN_SIZE_MK := $(PROJECT_ROOT)/flow/outline.mk
OUTLINE_DERIVED := $(FLOW_WORK)/size.mk
CORE_MARGIN_UM := 1.08
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOORPLAN_SIZE_MK=$(FLOORPLAN_SIZE_MK) NUM_CORES=$(PNR_THREADS) OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# the outline as the netlist would size it today, to compare with the frozen one
outline: $(OUTLINE_DERIVED)
	diff $(OUTLINE_DERIVED) $(FLOORPLAN_SIZE_MK) || true
$(OUTLINE_DERIVED): $(SYNTH_NETLIST) flow/size.tcl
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
PLACE_INPUTS := flow/scan_stitch.tcl flow/scan_util.tcl flow/fastroute.tcl
define restart
	@mkdir -p $(FLOW_WORK)/stamps; \
	sum=$$(cat $(1) | sha256sum); \
	if [ -f $(2) ] && [ "$$sum" != "$$(cat '$(FLOW_WORK)/stamps/$(3)' 2>/dev/null)" ]; then echo "inputs of $(3) changed: $(3) again"; rm -f $(4); fi; \
	echo "$$sum" > '$(FLOW_WORK)/stamps/$(3)'
endef

floorplan: $(RESULTS)/1_2_yosys.v $(FLOORPLAN_SIZE_MK)
	$(call restart,$(FLOORPLAN_INPUTS) $(FLOORPLAN_SIZE_MK) $(RESULTS)/1_2_yosys.v,$(RESULTS)/2_1_floorplan.odb,floorplan,$(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*)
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

# picture of the last layout, the routed one once it exists
LAST_DEF = $(firstword $(wildcard $(RESULTS)/6_final.def) $(RESULTS)/3_place.def)
image:
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(LAST_DEF) IMAGE_PNG=$(FLOW_WORK)/layout.png IMAGE_WIDTH=700 \
	  IMAGE_ROUTED=$(if $(findstring 6_final,$(LAST_DEF)),1,0) klayout -zz -r $(PROJECT_ROOT)/scripts/layout_image.py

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

# the scan enable item must fail on a placed design with one SE pin inverted and one tied off
check-place-bad:
	CHECK_STAGE=place CHECK_DEF=$(RESULTS)/3_place.def \
	  CHECK_EDIT=$(PROJECT_ROOT)/tests/cases/scan_enable_faults.tcl $(CHECK) > $(FLOW_WORK)/check_place_bad.log 2>&1; \
	  status=$$?; grep -E '^FAIL' $(FLOW_WORK)/check_place_bad.log; \
	  test $$status -ne 0 && grep -E '^FAIL scan_enable: ' $(FLOW_WORK)/check_place_bad.log \
	  | awk '{ exit !($$3 + 1 == $$5 && $$14 == 1) }'

vt-mix:
	$(PROJECT_ROOT)/scripts/vt_mix $(LAST_DEF)

# the count must fail on a netlist with three SLVT cells in four
vt-mix-bad:
	! $(PROJECT_ROOT)/scripts/vt_mix $(PROJECT_ROOT)/tests/cases/vt_mix_slvt_heavy.v

# clock tree, routing and finish, each stage again when its hooks or settings changed
CTS_INPUTS := flow/layout.mk flow/cts_pre.tcl flow/cts_post.tcl
ROUTE_INPUTS := flow/layout.mk flow/fastroute.tcl
FINISH_INPUTS := flow/layout.mk flow/final_pre.tcl

cts: place
	$(call restart,$(CTS_INPUTS),$(RESULTS)/4_1_cts.odb,the clock tree,$(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*)
	$(ORFS) cts

route: cts
	$(call restart,$(ROUTE_INPUTS),$(RESULTS)/5_1_grt.odb,routing,$(RESULTS)/5_* $(RESULTS)/6_*)
	$(ORFS) route

finish: route
	$(call restart,$(FINISH_INPUTS),$(RESULTS)/6_final.odb,the finish,$(RESULTS)/6_*)
	$(ORFS) finish
	test -s $(RESULTS)/6_final.def && test -s $(RESULTS)/6_final.gds

# figures of a layout for the flow gates, in function mode and then in shift mode: $(1) database,
# $(2) function and $(3) shift constraints, $(4) the router's violation report, $(5) the report,
# $(6) the kit, and for a gate ECO $(7) sign-off's parasitics of its start layout and $(8) the
# stage's extraction of the nets it changed, in its last round
define flow_report
	$(if $(7),test -s $(7)/SS.spef && test -s $(7)/FF.spef && test -s $(8))
	GATE_DATABASE=$(1) GATE_DRC_REPORT=$(4) GATE_REPORT=$(5) PLATFORM_DIR=$(6) GATE_MODE=func GATE_SDC=$(2) \
	  $(if $(7),GATE_START_PARASITICS=$(7) GATE_CHANGED_PARASITICS=$(8)) \
	  $(PNR_CMD) $(PROJECT_ROOT)/flow/gate_report.tcl > $(5:.rpt=_func.log) 2>&1 \
	  || (tail -n 20 $(5:.rpt=_func.log); rm -f $(5); false)
	GATE_DATABASE=$(1) GATE_REPORT=$(5) PLATFORM_DIR=$(6) GATE_MODE=shift GATE_SDC=$(3) \
	  $(if $(7),GATE_START_PARASITICS=$(7) GATE_CHANGED_PARASITICS=$(8)) \
	  $(PNR_CMD) $(PROJECT_ROOT)/flow/gate_report.tcl > $(5:.rpt=_shift.log) 2>&1 \
	  || (tail -n 20 $(5:.rpt=_shift.log); rm -f $(5); false)
endef

# the extraction of the nets that a gate ECO changed, from the stage's last timed round: $(1)
# results, $(2) stage name
gate_eco_changed_spef = $(1)/$(2)_$(shell awk '/^TIMING/ { stage = $$2 } END { print stage }' $(1)/$(2)_timing.rpt 2> /dev/null).spef

# figures of the last flow stage, and the gates that CI holds them to
LAST_FLOW_DATABASE = $(lastword $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_route.odb $(RESULTS)/6_final.odb))
GATE_REPORT := $(FLOW_WORK)/gates.rpt
flow-report:
	test -n "$(LAST_FLOW_DATABASE)"
	$(call flow_report,$(LAST_FLOW_DATABASE),$(PROJECT_ROOT)/constraints/kasai_exa_func.sdc,$(PROJECT_ROOT)/constraints/kasai_exa_shift.sdc,$(FLOW_WORK)/reports/asap7/kasai_exa/base/5_route_drc.rpt,$(GATE_REPORT),$(PLATFORM_DIR))
flow-gates: flow-report
	$(PROJECT_ROOT)/scripts/flow_gates $(GATE_REPORT) $(PROJECT_ROOT)/signoff/pending

# the gates must fail on a report with a fault of every kind, and on one whose only fault is a
# shift-mode hold miss
flow-gates-bad:
	! $(PROJECT_ROOT)/scripts/flow_gates $(PROJECT_ROOT)/tests/cases/flow_gates_bad.rpt $(PROJECT_ROOT)/signoff/pending
	$(PROJECT_ROOT)/scripts/flow_gates $(PROJECT_ROOT)/tests/cases/flow_gates_shift_bad.rpt $(PROJECT_ROOT)/signoff/pending \
	  > $(FLOW_WORK)/gates_shift_bad.log; status=$$?; grep '^FAIL' $(FLOW_WORK)/gates_shift_bad.log; \
	  test $$status -ne 0 && grep -q '^FAIL hold/shift/fast: worst slack -3.2 ps' $(FLOW_WORK)/gates_shift_bad.log \
	  && grep -q '^flow gates: 1 failed' $(FLOW_WORK)/gates_shift_bad.log

# the flow at full size from a clean build folder, through detailed routing
ci-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(OUTLINE_DERIVED)
	$(MAKE) --no-print-directory route

# constraints and taps of the placed design
signoff-early:
	signoff run signoff/kasai_exa.toml --early $(RESULTS)/3_place.def

# clock tree figures of the routed layout, each mode at each corner
CLOCK_DIR := $(FLOW_WORK)/clock
CLOCK_RUNS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
CLOCK = PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_DEF=$(RESULTS)/6_final.def CLOCK_SPEF=$(RESULTS)/6_final.spef \
  openroad -exit -no_init -threads 2 $(PROJECT_ROOT)/scripts/clock_tree.tcl
$(CLOCK_DIR)/%.log: $(RESULTS)/6_final.def $(SDC_FILES) scripts/clock_tree.tcl
	mkdir -p $(CLOCK_DIR)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SDC=$(PROJECT_ROOT)/constraints/kasai_exa_$$mode.sdc \
	  $(CLOCK) > $@.run 2>&1; status=$$?; grep -E '^(CLOCK|MACRO|PASS|FAIL|NOTE)' $@.run; \
	  test $$status -eq 0 && mv $@.run $@
clock-tree: $(addprefix $(CLOCK_DIR)/,$(addsuffix .log,$(CLOCK_RUNS)))

# the clock check must fail on a clock path slew limit that no tree meets
clock-tree-bad: $(RESULTS)/6_final.def
	mkdir -p $(CLOCK_DIR)
	CLOCK_MODE=func CLOCK_CORNER=slow \
	  CLOCK_SDC="$(PROJECT_ROOT)/constraints/kasai_exa_func.sdc $(PROJECT_ROOT)/tests/cases/clock_slew_tight.sdc" \
	  $(CLOCK) > $(CLOCK_DIR)/bad.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(CLOCK_DIR)/bad.log; \
	  test $$status -ne 0 && grep -q '^FAIL clock_slew/func/slow/core_clk' $(CLOCK_DIR)/bad.log

# the project's own sign-off scripts on the routed layout
SIGNOFF_SCRIPTS := check-place check-place-bad vt-mix vt-mix-bad clock-tree clock-tree-bad check-floorplan-bad flow-gates flow-gates-bad \
  $(if $(wildcard tools/sim.mk),xcheck scan-shift equivalence)
signoff-scripts:
	failed=""; for target in $(SIGNOFF_SCRIPTS); do \
	  echo "=== $$target"; $(MAKE) --no-print-directory -j3 $$target || failed="$$failed $$target"; \
	done; echo "sign-off scripts failed:$${failed:- none}"; test -z "$$failed"

# the same scripts on the ECO build's layout, with its banned-cell and kit checks
ECO_CHECK_DIR = $(FLOW_WORK)/checks_eco
ECO_SCRIPTS := eco-check-place banned-check banned-check-bad kit-update-bad eco-vt-mix eco-clock-tree eco-netlist-checks
.PHONY: eco-signoff-scripts eco-vt-mix eco-clock-tree eco-netlist-checks
eco-vt-mix:
	$(PROJECT_ROOT)/scripts/vt_mix $(ECO_RESULTS)/6_final.def
eco-clock-tree:
	$(MAKE) --no-print-directory RESULTS=$(ECO_RESULTS) CLOCK_DIR=$(FLOW_WORK)/clock_eco clock-tree
eco-netlist-checks:
	$(MAKE) --no-print-directory LAST_DATABASE=$(ECO_RESULTS)/6_final.odb CHECK_DIR=$(ECO_CHECK_DIR) scan-shift equivalence
eco-signoff-scripts:
	failed=""; for target in $(ECO_SCRIPTS); do \
	  echo "=== $$target"; $(MAKE) --no-print-directory -j3 $$target || failed="$$failed $$target"; \
	done; echo "ECO sign-off scripts failed:$${failed:- none}"; test -z "$$failed"

# all eight configurations from a clean build folder, in three lanes side by side after the kit
# update. The released lane builds the original, the kit-update ECO, the functional ECO and the fast
# build, then starts the takeover lane and judges its four layouts. The takeover lane makes the two
# release 1.5 ECO stages on the functional ECO and fast layouts and judges them. The derivative's
# lane builds and judges the block, then the top. The release runs of the two takeover builds are
# taken by whichever of the derivative's and the takeover lanes frees first. In each lane the
# sign-off command and the project's scripts judge each layout once it stands, and the run fails
# if any status is not 0. SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_ARGS ?=
SIGNOFF_RUNS := kasai_exa_fast:fast-signoff-scripts:fast_scripts kasai_exa:signoff-scripts:scripts \
  kasai_exa_eco:eco-signoff-scripts:eco_scripts kasai_exa_eco2:eco2-signoff-scripts:eco2_scripts
QUAD_SIGNOFF_RUNS := exa_pipe:quad-pipe-signoff-scripts:pipe_scripts kasai_exa_quad:quad-signoff-scripts:quad_scripts
TAKEOVER_SIGNOFF_RUNS := kasai_exa_eco3:eco3-signoff-scripts:eco3_scripts kasai_exa_fast_eco:fast-eco-signoff-scripts:fast_eco_scripts
TAKEOVER_RELEASE_RUNS := kasai_exa_eco3 kasai_exa_fast_eco
SIGNOFF_STATUSES = $(foreach run,$(SIGNOFF_RUNS) $(QUAD_SIGNOFF_RUNS) $(TAKEOVER_SIGNOFF_RUNS), \
  $(firstword $(subst :, ,$(run))) $(lastword $(subst :, ,$(run)))) quad_handoff takeover_stages \
  $(if $(QUAD_RELEASE),exa_pipe_release kasai_exa_quad_release) $(addsuffix _release,$(TAKEOVER_RELEASE_RUNS))

# whole runs at once over all lanes, each waiting for a free slot, and the cores of each run; a
# released build's whole run took 38 to 49 minutes in sign-off 9 with eight cores, most of it in
# single-threaded timing audits
SIGNOFF_SLOTS ?= 3
SIGNOFF_JOBS ?= $(if $(filter 2,$(SIGNOFF_SLOTS)),7,5)
SIGNOFF_JOBS_RELEASED ?= $(SIGNOFF_JOBS)
SIGNOFF_JOBS_QUAD ?= $(SIGNOFF_JOBS)
SIGNOFF_JOBS_TAKEOVER ?= $(SIGNOFF_JOBS)
SIGNOFF_SLOT = $(PROJECT_ROOT)/scripts/signoff_slot.sh $(SIGNOFF_DIR)/slots $(SIGNOFF_SLOTS)

# $(1): config:scripts-target:log entries, each judged by the sign-off command with $(2) cores,
# then by the scripts
define signoff_judge
	for run in $(1); do \
	  config=$${run%%:*}; scripts=$${run#*:}; log=$${scripts#*:}; scripts=$${scripts%%:*}; \
	  echo "$$(date +%H:%M:%S) sign-off of $$config"; \
	  $(SIGNOFF_SLOT) signoff run signoff/$$config.toml -j $(2) $(SIGNOFF_ARGS) > $(SIGNOFF_DIR)/$$config.log 2>&1; \
	  echo $$? > $(SIGNOFF_DIR)/$$config.status; tail -n 3 $(SIGNOFF_DIR)/$$config.log; \
	  echo "$$(date +%H:%M:%S) scripts $$scripts"; \
	  $(MAKE) --no-print-directory $$scripts > $(SIGNOFF_DIR)/$$log.log 2>&1; \
	  echo $$? > $(SIGNOFF_DIR)/$$log.status; tail -n 1 $(SIGNOFF_DIR)/$$log.log; \
	done
endef

# $(1): configuration, $(2) cores; a release run against the committed record
define release_run
	echo "$$(date +%H:%M:%S) release run of $(1)"; \
	  $(SIGNOFF_SLOT) signoff run signoff/$(1).toml -j $(2) --release --out $(SIGNOFF_DIR)/release/$(1) \
	    > $(SIGNOFF_DIR)/$(1)_release.log 2>&1; echo $$? > $(SIGNOFF_DIR)/$(1)_release.status; \
	  tail -n 1 $(SIGNOFF_DIR)/$(1)_release.log
endef

# the takeover builds' release runs, each taken by the first lane that claims it; a lane waits
# until the takeover layouts stand, and takes none if their stages failed
define takeover_releases
	mkdir -p $(SIGNOFF_DIR)/claims; \
	until test -f $(SIGNOFF_DIR)/takeover_stages.status; do sleep 30; done; \
	test "$$(cat $(SIGNOFF_DIR)/takeover_stages.status)" -eq 0 || exit 0; \
	for config in $(TAKEOVER_RELEASE_RUNS); do \
	  mkdir $(SIGNOFF_DIR)/claims/$$config 2> /dev/null || continue; \
	  echo "$$(date +%H:%M:%S) release run of $$config"; \
	  $(SIGNOFF_SLOT) signoff run signoff/$$config.toml -j $(1) --release --out $(SIGNOFF_DIR)/release/$$config \
	    > $(SIGNOFF_DIR)/$${config}_release.log 2>&1; echo $$? > $(SIGNOFF_DIR)/$${config}_release.status; \
	  tail -n 1 $(SIGNOFF_DIR)/$${config}_release.log; \
	done
endef

.PHONY: signoff-released-lane signoff-quad-lane signoff-takeover-lane
signoff-released-lane:
	$(MAKE) --no-print-directory finish && $(MAKE) --no-print-directory eco && \
	  $(MAKE) --no-print-directory eco2-synth eco2 && $(MAKE) --no-print-directory fast-finish \
	  || { echo 1 > $(SIGNOFF_DIR)/takeover_stages.status; exit 1; }
	$(MAKE) --no-print-directory signoff-takeover-lane > $(SIGNOFF_DIR)/takeover_lane.log 2>&1 & takeover=$$!; \
	  $(call signoff_judge,$(SIGNOFF_RUNS),$(SIGNOFF_JOBS_RELEASED)); \
	  wait $$takeover

signoff-takeover-lane:
	$(MAKE) --no-print-directory eco3-synth eco3 fast-eco-synth fast-eco > $(SIGNOFF_DIR)/takeover_stages.log 2>&1; \
	  echo $$? > $(SIGNOFF_DIR)/takeover_stages.status; tail -n 1 $(SIGNOFF_DIR)/takeover_stages.log
	test "$$(cat $(SIGNOFF_DIR)/takeover_stages.status)" -eq 0
	$(call signoff_judge,$(TAKEOVER_SIGNOFF_RUNS),$(SIGNOFF_JOBS_TAKEOVER))
	$(call takeover_releases,$(SIGNOFF_JOBS_TAKEOVER))

# QUAD_RELEASE=1 adds each level's release run once its recorded run has ended
QUAD_RELEASE ?=

signoff-quad-lane:
	$(MAKE) --no-print-directory quad-synth
	$(MAKE) --no-print-directory quad-pipe-finish quad-pipe-views
	$(call signoff_judge,$(firstword $(QUAD_SIGNOFF_RUNS)),$(SIGNOFF_JOBS_QUAD))
	$(MAKE) --no-print-directory quad-top-finish
	$(call signoff_judge,$(lastword $(QUAD_SIGNOFF_RUNS)),$(SIGNOFF_JOBS_QUAD))
	$(MAKE) --no-print-directory quad-handoff > $(SIGNOFF_DIR)/quad_handoff.log 2>&1; echo $$? > $(SIGNOFF_DIR)/quad_handoff.status; \
	  tail -n 1 $(SIGNOFF_DIR)/quad_handoff.log
	$(if $(QUAD_RELEASE),$(call release_run,exa_pipe,$(SIGNOFF_JOBS_QUAD)))
	$(if $(QUAD_RELEASE),$(call release_run,kasai_exa_quad,$(SIGNOFF_JOBS_QUAD)))
	$(call takeover_releases,$(SIGNOFF_JOBS_QUAD))

# in the development runs of release 1.5 each whole run's own process held about 10 GB all along,
# and two runs side by side took up to 38 GB with a layout stage beside them, so memory and swap
# together must reach 20 GB for each slot
SIGNOFF_MEMORY_GB ?= $(shell expr 20 \* $(SIGNOFF_SLOTS))
.PHONY: signoff-memory
signoff-memory:
	@total=$$(awk '/^(MemTotal|SwapTotal):/ { kb += $$2 } END { print int(kb / 1048576) }' /proc/meminfo); \
	  if [ "$$total" -lt $(SIGNOFF_MEMORY_GB) ]; then \
	    echo "signoff: $$total GB of memory and swap, under the $(SIGNOFF_MEMORY_GB) GB that $(SIGNOFF_SLOTS) whole runs at once need;" \
	      "add swap or set SIGNOFF_SLOTS=2"; exit 1; fi; \
	  echo "signoff: $$total GB of memory and swap"

signoff: signoff-memory
	rm -rf $(SYNTH_DIR) $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(OUTLINE_DERIVED) \
	  $(CLOCK_DIR) $(FLOW_WORK)/clock_eco $(FLOW_WORK)/clock_eco2 $(FLOW_WORK)/clock_eco3 $(FLOW_WORK)/clock_fast \
	  $(FLOW_WORK)/clock_fast_eco $(CHECK_DIR) $(ECO_CHECK_DIR) $(ECO2_CHECK_DIR) $(ECO3_CHECK_DIR) $(FAST_CHECK_DIR) \
	  $(FAST_ECO_CHECK_DIR) $(QUAD_CHECK_DIR) $(KIT_DIR) $(ECO2_DIR) $(ECO3_DIR) $(FAST_DIR) $(FAST_ECO_DIR) $(QUAD_DIR) $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory kit-update
	mkdir -p $(SIGNOFF_DIR)
	start=$$(date +%s); \
	$(MAKE) --no-print-directory signoff-released-lane > $(SIGNOFF_DIR)/released_lane.log 2>&1 & \
	$(MAKE) --no-print-directory signoff-quad-lane > $(SIGNOFF_DIR)/quad_lane.log 2>&1 & \
	wait; echo "the lanes ended after $$(( ($$(date +%s) - start) / 60 )) min"
	grep -h -E '^(SIGNOFF|[0-9:]+ |.*scripts failed)' $(SIGNOFF_DIR)/released_lane.log $(SIGNOFF_DIR)/takeover_lane.log \
	  $(SIGNOFF_DIR)/quad_lane.log
	for run in $(SIGNOFF_STATUSES); do \
	  test -f $(SIGNOFF_DIR)/$$run.status || { echo "$$run: no status"; exit 1; }; \
	  test "$$(cat $(SIGNOFF_DIR)/$$run.status)" -eq 0 || { echo "$$run: failed"; exit 1; }; done

# congestion map after global routing, and the ten worst paths of the routed layout at each corner
.PHONY: congestion-map worst-paths
congestion-map worst-paths:
	$(ORFS) $@

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(OUTLINE_DERIVED)

include model/model.mk
include flow/handoff.mk
include flow/eco.mk
include flow/eco2.mk
include flow/eco3.mk
include flow/fast.mk
include flow/fast_checks.mk
include flow/fast_eco.mk
include flow/quad.mk
include scripts/ci.mk

# simulation and equivalence checks
include tools/sim.mk

# directed cases of the release 1.1 function that stand as listed misses
include eco/bench.mk
