.PHONY: quad-pipe-outline quad-pipe-floorplan quad-pipe-lef-early quad-pipe-place quad-pipe-place-timing quad-pipe-cts \
  quad-pipe-route quad-pipe-finish quad-pipe-views quad-pipe-view-checks quad-pipe-view-checks-bad quad-pipe-signoff-early \
  quad-pipe-image

# the lookup pipeline of the four-pipeline derivative, hardened once in a flow variant of its own
# on the kit's run-time copy
QUAD_PIPE_VARIANT := quad
QUAD_PIPE_RESULTS := $(FLOW_WORK)/results/asap7/exa_pipe/$(QUAD_PIPE_VARIANT)
QUAD_PIPE_REPORTS := $(FLOW_WORK)/reports/asap7/exa_pipe/$(QUAD_PIPE_VARIANT)
QUAD_PIPE_NETLIST := $(QUAD_PIPE_SYNTH_DIR)/exa_pipe.v
QUAD_PIPE_CONFIG := flow/quad_pipe_config.mk
QUAD_PIPE_SHIFT_SDC := $(PROJECT_ROOT)/constraints/exa_pipe_shift.sdc
# the layout reads the function constraints with scan_en timed, so that its hold repair covers shift too
QUAD_PIPE_FLOW_SDC := $(PROJECT_ROOT)/constraints/exa_pipe_flow.sdc
QUAD_PIPE_SDC_FILES := $(QUAD_PIPE_SDC) $(QUAD_PIPE_SHIFT_SDC) $(PROJECT_ROOT)/constraints/exa_pipe_common.sdc $(QUAD_PIPE_FLOW_SDC)
QUAD_PIPE_THREADS := 4

# the banned cells one a word, since a list with its line breaks reaches the flow's stages as one name
QUAD_PIPE_DONT_USE = $(DONT_USE_CELLS) $(shell cat $(KIT_BANNED))
QUAD_PIPE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/$(QUAD_PIPE_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(QUAD_PIPE_VARIANT) \
  PLATFORM_DIR=$(KIT_PLATFORM) NUM_CORES=$(QUAD_PIPE_THREADS) OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS="$(QUAD_PIPE_DONT_USE)" SYNTH_NETLIST_FILES=$(QUAD_PIPE_NETLIST) \
  -o $(QUAD_PIPE_RESULTS)/1_2_yosys.v -o $(QUAD_PIPE_RESULTS)/1_2_yosys.sdc
QUAD_PIPE_PNR = $(PNR_EXE) -exit -no_init -threads $(QUAD_PIPE_THREADS)

# the outline as the netlist would size it today, against the frozen one in the design config
QUAD_PIPE_OUTLINE := $(QUAD_DIR)/pipe_outline.mk
quad-pipe-outline: $(QUAD_PIPE_NETLIST) flow/pipe_size.tcl
	mkdir -p $(QUAD_DIR)
	SIZE_LEFS="$(KIT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_PLATFORM)/lef/fakeram_256x64.lef $(KIT_PLATFORM)/lef/fakeram_256x128.lef" \
	  PLATFORM_DIR=$(KIT_PLATFORM) TAP_CELL_NAME=TAPCELL_ASAP7_75t_L CORE_UTILIZATION_TARGET=0.70 CORE_MARGIN_UM=1.08 \
	  BUMP_PITCH_UM=32.4 BLOCK_PITCH_BUMPS=3 COPY_CHANNEL_UM=2.16 SIZE_NETLIST=$(QUAD_PIPE_NETLIST) SIZE_OUTPUT=$(QUAD_PIPE_OUTLINE) \
	  $(QUAD_PIPE_PNR) $(PROJECT_ROOT)/flow/pipe_size.tcl > $(QUAD_DIR)/pipe_outline.log 2>&1 || (tail $(QUAD_DIR)/pipe_outline.log; false)
	cat $(QUAD_PIPE_OUTLINE)
	grep -E '^export (CORE|DIE)_AREA' $(QUAD_PIPE_CONFIG) > $(QUAD_PIPE_OUTLINE).frozen
	grep -E '^export (CORE|DIE)_AREA' $(QUAD_PIPE_OUTLINE) | diff $(QUAD_PIPE_OUTLINE).frozen - || true

# the flow reads the netlist and a constraint file that sources the project's own
$(QUAD_PIPE_RESULTS)/1_2_yosys.v: $(QUAD_PIPE_NETLIST)
	mkdir -p $(QUAD_PIPE_RESULTS)
	cp $< $@

# a stage whose hooks, settings or constraints changed is run again, with every stage after it
QUAD_PIPE_FLOORPLAN_INPUTS := $(QUAD_PIPE_CONFIG) flow/pipe_dont_use.tcl flow/pipe_pins.tcl flow/pipe_macros.tcl flow/pipe_pdn.tcl \
  flow/scan_swap.tcl flow/tapcell.tcl $(QUAD_PIPE_SDC_FILES) $(KIT_BANNED)
QUAD_PIPE_PLACE_INPUTS := $(QUAD_PIPE_CONFIG) flow/pipe_scan_stitch.tcl flow/scan_util.tcl flow/fastroute.tcl
QUAD_PIPE_CTS_INPUTS := $(QUAD_PIPE_CONFIG) $(CTS_INPUTS)
QUAD_PIPE_ROUTE_INPUTS := $(QUAD_PIPE_CONFIG) $(ROUTE_INPUTS)
QUAD_PIPE_FINISH_INPUTS := $(QUAD_PIPE_CONFIG) $(FINISH_INPUTS)
QUAD_PIPE_WRITE_DEF = DEF_DATABASE=$(QUAD_PIPE_RESULTS)/$(1).odb DEF_OUTPUT=$(QUAD_PIPE_RESULTS)/$(1).def \
  $(QUAD_PIPE_PNR) $(PROJECT_ROOT)/flow/write_def.tcl

quad-pipe-floorplan: quad-synth-pipe
	$(MAKE) --no-print-directory $(QUAD_PIPE_RESULTS)/1_2_yosys.v
	echo "source $(QUAD_PIPE_FLOW_SDC)" > $(QUAD_PIPE_RESULTS)/1_2_yosys.sdc
	$(call restart,$(QUAD_PIPE_FLOORPLAN_INPUTS) $(QUAD_PIPE_RESULTS)/1_2_yosys.v,$(QUAD_PIPE_RESULTS)/2_1_floorplan.odb,pipe floorplan,$(QUAD_PIPE_RESULTS)/1_synth.* $(QUAD_PIPE_RESULTS)/2_* $(QUAD_PIPE_RESULTS)/3_*)
	$(QUAD_PIPE_ORFS) floorplan
	$(call QUAD_PIPE_WRITE_DEF,2_floorplan)

quad-pipe-place: quad-pipe-floorplan
	$(call restart,$(QUAD_PIPE_PLACE_INPUTS),$(QUAD_PIPE_RESULTS)/3_3_place_gp.odb,pipe placement,$(QUAD_PIPE_RESULTS)/3_*)
	$(QUAD_PIPE_ORFS) place
	$(call QUAD_PIPE_WRITE_DEF,3_place)

# placed timing at the slow corner under the kit's wire values, by path group
quad-pipe-place-timing:
	PLATFORM_DIR=$(KIT_PLATFORM) TIMING_DATABASE=$(QUAD_PIPE_RESULTS)/3_place.odb TIMING_SDC=$(QUAD_PIPE_SDC) \
	  TIMING_REPORT=$(QUAD_DIR)/pipe_place_timing.rpt $(QUAD_PIPE_PNR) $(PROJECT_ROOT)/flow/pipe_place_timing.tcl \
	  > $(QUAD_DIR)/pipe_place_timing.log 2>&1 || (tail $(QUAD_DIR)/pipe_place_timing.log; false)
	cat $(QUAD_DIR)/pipe_place_timing.rpt.groups

quad-pipe-cts: quad-pipe-place
	$(call restart,$(QUAD_PIPE_CTS_INPUTS),$(QUAD_PIPE_RESULTS)/4_1_cts.odb,pipe clock tree,$(QUAD_PIPE_RESULTS)/4_* $(QUAD_PIPE_RESULTS)/5_* $(QUAD_PIPE_RESULTS)/6_*)
	$(QUAD_PIPE_ORFS) cts

quad-pipe-route: quad-pipe-cts
	$(call restart,$(QUAD_PIPE_ROUTE_INPUTS),$(QUAD_PIPE_RESULTS)/5_1_grt.odb,pipe routing,$(QUAD_PIPE_RESULTS)/5_* $(QUAD_PIPE_RESULTS)/6_*)
	$(QUAD_PIPE_ORFS) route

quad-pipe-finish: quad-pipe-route
	$(call restart,$(QUAD_PIPE_FINISH_INPUTS),$(QUAD_PIPE_RESULTS)/6_final.odb,pipe finish,$(QUAD_PIPE_RESULTS)/6_*)
	$(QUAD_PIPE_ORFS) finish
	test -s $(QUAD_PIPE_RESULTS)/6_final.def && test -s $(QUAD_PIPE_RESULTS)/6_final.gds

# the routed block against the flow gates, in both modes
.PHONY: quad-pipe-flow-gates
quad-pipe-flow-gates:
	$(call flow_report,$(QUAD_PIPE_RESULTS)/6_final.odb,$(QUAD_PIPE_SDC),$(QUAD_PIPE_SHIFT_SDC),$(QUAD_PIPE_REPORTS)/5_route_drc.rpt,$(QUAD_DIR)/pipe_gates.rpt,$(KIT_PLATFORM))
	$(PROJECT_ROOT)/scripts/flow_gates $(QUAD_DIR)/pipe_gates.rpt $(PROJECT_ROOT)/signoff/pending exa_pipe

# constraints and taps of the placed block
quad-pipe-signoff-early:
	signoff run signoff/exa_pipe.toml --early $(QUAD_PIPE_RESULTS)/3_place.def --out $(QUAD_DIR)/signoff_pipe_early

# the block's whole sign-off, where the top's levels check reads it; one whole run at a time
.PHONY: quad-pipe-signoff
quad-pipe-signoff:
	flock $(BUILD)/signoff.lock signoff run signoff/exa_pipe.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/exa_pipe

# views for the top: abstract, layout, timing models at three corners, and the final DEF, netlist
# and parasitics for flat timing
QUAD_VIEWS := $(QUAD_DIR)/views
QUAD_VIEWS_WORK := $(QUAD_VIEWS)/work
QUAD_PIPE_RULES := $(KIT_PLATFORM)/rcx_patterns.rules
quad_pipe_liberty = $(sort $(wildcard $(foreach vt,LVT SLVT,$(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
  $(KIT_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(KIT_PLATFORM)/lib/NLDM/fakeram_256x128.lib
QUAD_PIPE_CORNERS := SS TT FF
QUAD_PIPE_VIEWS := $(addprefix $(QUAD_VIEWS)/exa_pipe,.lef .gds .def .v $(foreach corner,$(QUAD_PIPE_CORNERS),_$(corner).lib _$(corner).spef))

define quad_pipe_session
	mkdir -p $(QUAD_VIEWS_WORK)
	KIT_PLATFORM=$(KIT_PLATFORM) $(1) $(QUAD_PIPE_PNR) $(PROJECT_ROOT)/flow/$(2) > $(QUAD_VIEWS_WORK)/$(3).log 2>&1 || { tail -n 20 $(QUAD_VIEWS_WORK)/$(3).log; exit 1; }
endef

# a preliminary abstract from the floorplan, so that the top can place the block before it is routed
quad-pipe-lef-early: $(QUAD_PIPE_RESULTS)/2_floorplan.odb
	$(call quad_pipe_session,VIEW_DATABASE=$< VIEW_STAGE=floorplan VIEW_LEF=$(QUAD_VIEWS)/exa_pipe.lef,pipe_abstract.tcl,abstract_floorplan)
	head -n 1 $(QUAD_VIEWS)/exa_pipe.lef

quad-pipe-views: $(QUAD_PIPE_VIEWS) quad-pipe-view-checks

# the views follow the routed block by its content, and never start a build of it
QUAD_PIPE_FINAL := $(QUAD_PIPE_RESULTS)/6_final.odb
QUAD_PIPE_VIEW_INPUTS := $(QUAD_VIEWS_WORK)/database.sha256
$(QUAD_PIPE_VIEW_INPUTS): always
	@test -f $(QUAD_PIPE_FINAL) && test -f $(QUAD_PIPE_RESULTS)/6_final.gds || \
	  { echo "the block has no routed database and GDS in $(QUAD_PIPE_RESULTS)"; exit 1; }
	@mkdir -p $(@D); sha256sum $(QUAD_PIPE_FINAL) $(QUAD_PIPE_RESULTS)/6_final.gds $(QUAD_PIPE_RESULTS)/6_final.def > $@.new$$$$; \
	  if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi

$(QUAD_VIEWS)/exa_pipe.lef: $(QUAD_PIPE_VIEW_INPUTS) flow/pipe_abstract.tcl
	$(call quad_pipe_session,VIEW_DATABASE=$(QUAD_PIPE_FINAL) VIEW_STAGE=final VIEW_LEF=$@,pipe_abstract.tcl,abstract)

$(QUAD_VIEWS)/exa_pipe.gds $(QUAD_VIEWS)/exa_pipe.def: $(QUAD_VIEWS)/exa_pipe.%: $(QUAD_PIPE_VIEW_INPUTS)
	cp $(QUAD_PIPE_RESULTS)/6_final.$* $@

$(QUAD_VIEWS)/exa_pipe.v: $(QUAD_PIPE_VIEW_INPUTS) flow/pipe_netlist.tcl
	$(call quad_pipe_session,VIEW_DATABASE=$(QUAD_PIPE_FINAL) VIEW_NETLIST=$@,pipe_netlist.tcl,netlist)

# one extraction serves every corner on this kit; each corner keeps a file of its own name
$(QUAD_VIEWS_WORK)/exa_pipe.spef: $(QUAD_PIPE_VIEW_INPUTS) flow/pipe_parasitics.tcl
	$(call quad_pipe_session,VIEW_DATABASE=$(QUAD_PIPE_FINAL) VIEW_RULES=$(QUAD_PIPE_RULES) VIEW_SPEF=$@,pipe_parasitics.tcl,parasitics)
$(foreach corner,$(QUAD_PIPE_CORNERS),$(QUAD_VIEWS)/exa_pipe_$(corner).spef): $(QUAD_VIEWS_WORK)/exa_pipe.spef
	cp $< $@

# constraints of each mode resolved once, then without the ports' driving cell for the timing models
QUAD_PIPE_MODE_SDC_func := $(QUAD_PIPE_SDC)
QUAD_PIPE_MODE_SDC_shift := $(QUAD_PIPE_SHIFT_SDC)
$(QUAD_VIEWS_WORK)/func_model.sdc $(QUAD_VIEWS_WORK)/shift_model.sdc: $(QUAD_VIEWS_WORK)/%_model.sdc: \
  $(QUAD_PIPE_VIEW_INPUTS) $(QUAD_VIEWS)/exa_pipe_SS.spef $(QUAD_PIPE_SDC_FILES) flow/pipe_model_sdc.tcl
	$(call quad_pipe_session,VIEW_DATABASE=$(QUAD_PIPE_FINAL) VIEW_LIBERTY="$(call quad_pipe_liberty,SS)" VIEW_SPEF=$(QUAD_VIEWS)/exa_pipe_SS.spef \
	  VIEW_SOURCE_SDC=$(QUAD_PIPE_MODE_SDC_$*) VIEW_SDC=$@.written,pipe_model_sdc.tcl,model_sdc_$*)
	grep -v '^set_driving_cell' $@.written > $@
	rm $@.written

# one session a mode and corner, since a session with several corners loaded gives every view the
# slow clock to output; $(1) mode, $(2) corner, $(3) more settings
quad_pipe_view = $(call quad_pipe_session,VIEW_DATABASE=$(QUAD_PIPE_FINAL) VIEW_CORNER=$(2) \
  VIEW_LIBERTY="$(call quad_pipe_liberty,$(2))" VIEW_SPEF=$(QUAD_VIEWS)/exa_pipe_$(2).spef VIEW_SDC=$(QUAD_VIEWS_WORK)/$(1)_model.sdc \
  VIEW_LIB=$(QUAD_VIEWS_WORK)/exa_pipe_$(1)_$(2).lib $(3),pipe_views.tcl,liberty_$(1)_$(2))
$(foreach corner,$(QUAD_PIPE_CORNERS),$(QUAD_VIEWS_WORK)/exa_pipe_func_$(corner).lib): $(QUAD_VIEWS_WORK)/exa_pipe_func_%.lib: \
  $(QUAD_VIEWS)/exa_pipe_%.spef $(QUAD_VIEWS_WORK)/func_model.sdc flow/pipe_views.tcl
	$(call quad_pipe_view,func,$*,VIEW_REPORT=$(QUAD_VIEWS)/exa_pipe_$*_clock.rpt)
$(foreach corner,$(QUAD_PIPE_CORNERS),$(QUAD_VIEWS_WORK)/exa_pipe_shift_$(corner).lib): $(QUAD_VIEWS_WORK)/exa_pipe_shift_%.lib: \
  $(QUAD_VIEWS)/exa_pipe_%.spef $(QUAD_VIEWS_WORK)/shift_model.sdc flow/pipe_views.tcl
	$(call quad_pipe_view,shift,$*)

# the top reads one view a corner, which times both modes: the function view, with the scan pins'
# setup and hold from the shift view, and their clock to output where the function view has none
QUAD_SCAN_PINS := 'scan_en' 'scan_in[*]' 'scan_out[*]'
QUAD_LIBERTY_MERGE = python3 $(PROJECT_ROOT)/scripts/liberty_merge.py
$(foreach corner,$(QUAD_PIPE_CORNERS),$(QUAD_VIEWS)/exa_pipe_$(corner).lib): $(QUAD_VIEWS)/exa_pipe_%.lib: \
  $(QUAD_VIEWS_WORK)/exa_pipe_func_%.lib $(QUAD_VIEWS_WORK)/exa_pipe_shift_%.lib scripts/liberty_merge.py scripts/liberty_arcs.py
	$(QUAD_LIBERTY_MERGE) $(wordlist 1,2,$^) $@ $(QUAD_SCAN_PINS)

# the timing models carry no arc from an input to an output, a setup and a hold arc on every
# synchronous input, and the abstract leaves M6 and M7 open and every pin reachable from M6
QUAD_LIBERTY_ARCS = python3 $(PROJECT_ROOT)/scripts/liberty_arcs.py $(PROJECT_ROOT)/flow/async_inputs.txt
quad-pipe-view-checks: $(QUAD_PIPE_VIEWS)
	for corner in $(QUAD_PIPE_CORNERS); do tclsh $(PROJECT_ROOT)/flow/pipe_liberty_check.tcl $(QUAD_VIEWS)/exa_pipe_$$corner.lib || exit 1; done
	$(QUAD_LIBERTY_ARCS) $(foreach corner,$(QUAD_PIPE_CORNERS),$(QUAD_VIEWS)/exa_pipe_$(corner).lib)
	tclsh $(PROJECT_ROOT)/flow/pipe_lef_check.tcl $(QUAD_VIEWS)/exa_pipe.lef

.PHONY: quad-pipe-liberty-arcs quad-liberty-arcs-bad
quad-pipe-liberty-arcs: $(foreach corner,$(QUAD_PIPE_CORNERS),$(QUAD_VIEWS)/exa_pipe_$(corner).lib)
	$(QUAD_LIBERTY_ARCS) $^

# each check must fail on a view with the fault it looks for
quad-pipe-view-checks-bad:
	mkdir -p $(QUAD_VIEWS_WORK)
	tclsh $(PROJECT_ROOT)/flow/pipe_liberty_check.tcl $(PROJECT_ROOT)/tests/cases/exa_pipe_through_arc.lib \
	  > $(QUAD_VIEWS_WORK)/liberty_bad.log; status=$$?; cat $(QUAD_VIEWS_WORK)/liberty_bad.log; \
	  test $$status -ne 0 && grep -q '^FAIL liberty_arcs: .* such as age_window_start to request_ready' $(QUAD_VIEWS_WORK)/liberty_bad.log
	tclsh $(PROJECT_ROOT)/flow/pipe_lef_check.tcl $(PROJECT_ROOT)/tests/cases/exa_pipe_m6_blocked.lef \
	  > $(QUAD_VIEWS_WORK)/lef_bad.log; status=$$?; grep '^FAIL' $(QUAD_VIEWS_WORK)/lef_bad.log; \
	  test $$status -ne 0 && grep -q '^FAIL open_M6' $(QUAD_VIEWS_WORK)/lef_bad.log && ! grep -q '^FAIL open_M7' $(QUAD_VIEWS_WORK)/lef_bad.log
	tclsh $(PROJECT_ROOT)/flow/pipe_lef_check.tcl $(PROJECT_ROOT)/tests/cases/exa_pipe_short_pins.lef \
	  > $(QUAD_VIEWS_WORK)/lef_short.log; status=$$?; grep '^FAIL' $(QUAD_VIEWS_WORK)/lef_short.log; \
	  test $$status -ne 0 && test "$$(grep '^FAIL' $(QUAD_VIEWS_WORK)/lef_short.log | cut -d: -f1)" = "FAIL pin_access"
	$(MAKE) --no-print-directory quad-liberty-arcs-bad

# a view whose scan_en lost its hold arc fails the arc check, and as a shift view it stops the merge;
# so do a view with an unreadable statement and a missing one
QUAD_ARCS_CASE := $(PROJECT_ROOT)/tests/cases/exa_pipe_scan_en_no_hold.lib
QUAD_ARCS_BAD := $(QUAD_VIEWS_WORK)/arcs_bad
quad-liberty-arcs-bad:
	mkdir -p $(QUAD_ARCS_BAD)
	rm -f $(QUAD_ARCS_BAD)/merged.lib*
	$(QUAD_LIBERTY_ARCS) $(QUAD_ARCS_CASE) > $(QUAD_ARCS_BAD)/no_hold.log; status=$$?; cat $(QUAD_ARCS_BAD)/no_hold.log; \
	  test $$status -ne 0 && grep -q '^  scan_en has no hold arc$$' $(QUAD_ARCS_BAD)/no_hold.log \
	  && test "$$(grep -c '^  ' $(QUAD_ARCS_BAD)/no_hold.log)" = 1
	$(QUAD_LIBERTY_MERGE) $(QUAD_ARCS_CASE) $(QUAD_ARCS_CASE) $(QUAD_ARCS_BAD)/merged.lib $(QUAD_SCAN_PINS) \
	  > $(QUAD_ARCS_BAD)/merge.log 2>&1; status=$$?; cat $(QUAD_ARCS_BAD)/merge.log; \
	  test $$status -ne 0 && grep -q 'scan_en has no hold arc' $(QUAD_ARCS_BAD)/merge.log && test ! -e $(QUAD_ARCS_BAD)/merged.lib
	sed 's/^\( *capacitance : 5.1499\);$$/\1/' $(QUAD_ARCS_CASE) > $(QUAD_ARCS_BAD)/unreadable.lib
	$(QUAD_LIBERTY_ARCS) $(QUAD_ARCS_BAD)/unreadable.lib > $(QUAD_ARCS_BAD)/unreadable.log; status=$$?; \
	  cat $(QUAD_ARCS_BAD)/unreadable.log; test $$status -ne 0 && grep -q '^FAIL input_arcs: .*unreadable.lib:[0-9]*: ' $(QUAD_ARCS_BAD)/unreadable.log
	$(QUAD_LIBERTY_ARCS) $(QUAD_ARCS_BAD)/missing.lib > $(QUAD_ARCS_BAD)/missing.log; status=$$?; \
	  cat $(QUAD_ARCS_BAD)/missing.log; test $$status -ne 0 && grep -q '^FAIL input_arcs: .*missing.lib: No such file' $(QUAD_ARCS_BAD)/missing.log

# picture of the routed block with its global-route usage, since the unit colours of the
# picture script name the top's units
quad-pipe-image:
	$(QUAD_PIPE_ORFS) congestion-map
	cp $(QUAD_PIPE_REPORTS)/congestion_map.png $(QUAD_DIR)/layout_pipe.png

# a trial of a layout idea up to global route, in a flow variant of its own from the same netlist:
# make quad-pipe-trial TRIAL=name [QUAD_TRIAL_ENV="VAR=value ..."]
QUAD_PIPE_TRIAL_VARIANT = quad_$(TRIAL)
QUAD_PIPE_TRIAL_RESULTS = $(FLOW_WORK)/results/asap7/exa_pipe/$(QUAD_PIPE_TRIAL_VARIANT)
QUAD_PIPE_TRIAL_LOGS = $(FLOW_WORK)/logs/asap7/exa_pipe/$(QUAD_PIPE_TRIAL_VARIANT)
quad-pipe-trial: $(QUAD_PIPE_NETLIST) $(KIT_BANNED)
	rm -rf $(QUAD_PIPE_TRIAL_RESULTS) $(QUAD_PIPE_TRIAL_LOGS) $(FLOW_WORK)/reports/asap7/exa_pipe/$(QUAD_PIPE_TRIAL_VARIANT)
	mkdir -p $(QUAD_PIPE_TRIAL_RESULTS)
	cp $(QUAD_PIPE_NETLIST) $(QUAD_PIPE_TRIAL_RESULTS)/1_2_yosys.v
	echo "source $(QUAD_PIPE_FLOW_SDC)" > $(QUAD_PIPE_TRIAL_RESULTS)/1_2_yosys.sdc
	env $(QUAD_TRIAL_ENV) $(QUAD_PIPE_ORFS) FLOW_VARIANT=$(QUAD_PIPE_TRIAL_VARIANT) \
	  -o $(QUAD_PIPE_TRIAL_RESULTS)/1_2_yosys.v -o $(QUAD_PIPE_TRIAL_RESULTS)/1_2_yosys.sdc grt > $(QUAD_DIR)/pipe_trial_$(TRIAL).log 2>&1 \
	  || { tail -n 20 $(QUAD_DIR)/pipe_trial_$(TRIAL).log; exit 1; }
	python3 $(PROJECT_ROOT)/scripts/grt_overflow.py $(QUAD_PIPE_TRIAL_LOGS)/5_1_grt.log | tee $(QUAD_DIR)/pipe_trial_$(TRIAL).overflow
