.PHONY: quad-outline quad-block-lef-bad quad-top-floorplan quad-top-place quad-top-place-timing quad-top-congestion quad-top-congestion-image quad-top-cts \
  quad-top-route quad-top-finish quad-top-signoff-early quad-top-signoff

# outline of the derivative from the netlists of both levels, written to flow/quad_outline.mk;
# until the block's LEF is written, its planned size places the row
QUAD_OUTLINE_MK := $(PROJECT_ROOT)/flow/quad_outline.mk
QUAD_PIPE_NETLIST ?= $(QUAD_PIPE_SYNTH_DIR)/exa_pipe.v
QUAD_TOP_NETLIST ?= $(QUAD_TOP_SYNTH_DIR)/kasai_exa.v
QUAD_VIEWS ?= $(QUAD_DIR)/views
QUAD_BLOCK_PLAN_UM := 95.04 160.38
QUAD_TOP_THREADS := 4
QUAD_PNR_CMD = $(PNR_EXE) -exit -no_init -threads $(QUAD_TOP_THREADS)
QUAD_SIZE_ENV = PLATFORM_DIR=$(KIT_PLATFORM) TAP_CELL_NAME=TAPCELL_ASAP7_75t_L CORE_UTILIZATION_TARGET=0.62 \
  CORE_MARGIN_UM=$(CORE_MARGIN_UM) BUMP_PITCH_UM=32.4 MACRO_ROWS_HALO_Y=2 \
  QUAD_BLOCK_PLAN_UM="$(QUAD_BLOCK_PLAN_UM)" QUAD_BLOCK_LEF=$(QUAD_VIEWS)/exa_pipe.lef \
  SIZE_LEFS="$(foreach lef,asap7sc7p5t_28_L_1x_220121a fakeram_256x64 fakeram_256x128,$(KIT_PLATFORM)/lef/$(lef).lef)"

quad-outline: $(KIT_BANNED)
	$(QUAD_SIZE_ENV) SIZE_NETLISTS="$(QUAD_PIPE_NETLIST) $(QUAD_TOP_NETLIST)" SIZE_OUTPUT=$(QUAD_OUTLINE_MK) \
	  $(QUAD_PNR_CMD) $(PROJECT_ROOT)/flow/quad_size.tcl > $(QUAD_DIR)/size.log 2>&1 || (tail $(QUAD_DIR)/size.log; false)
	cat $(QUAD_OUTLINE_MK)

# the top's layout in the flow variant quad, on the kit's run-time copy, with the blocks as macros
QUAD_TOP_VARIANT := quad
QUAD_TOP_RESULTS := $(FLOW_WORK)/results/asap7/kasai_exa/$(QUAD_TOP_VARIANT)
QUAD_TOP_REPORTS := $(FLOW_WORK)/reports/asap7/kasai_exa/$(QUAD_TOP_VARIANT)
QUAD_TOP_DIR := $(QUAD_DIR)/top
QUAD_TOP_SHIFT_SDC := $(PROJECT_ROOT)/constraints/kasai_exa_quad_shift.sdc
# the layout reads the function constraints with scan_en timed, so that its hold repair covers shift too
QUAD_TOP_FLOW_SDC := $(PROJECT_ROOT)/constraints/kasai_exa_quad_flow.sdc
QUAD_TOP_SDCS := $(QUAD_TOP_SDC) $(QUAD_TOP_SHIFT_SDC) $(PROJECT_ROOT)/constraints/kasai_exa_quad_common.sdc $(QUAD_TOP_FLOW_SDC)
QUAD_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/quad_top_config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(QUAD_TOP_VARIANT) \
  PLATFORM_DIR=$(KIT_PLATFORM) NUM_CORES=$(QUAD_TOP_THREADS) OPENROAD_EXE=$(PNR_EXE) QUAD_VIEWS=$(QUAD_VIEWS) \
  QUAD_BLOCK_LEF=$(QUAD_BLOCK_LEF) \
  DONT_USE_CELLS="$(QUAD_DONT_USE)" SYNTH_NETLIST_FILES=$(QUAD_TOP_NETLIST) \
  -o $(QUAD_TOP_RESULTS)/1_2_yosys.v -o $(QUAD_TOP_RESULTS)/1_2_yosys.sdc
QUAD_TOP_DEF = DEF_DATABASE=$(QUAD_TOP_RESULTS)/$(1).odb DEF_OUTPUT=$(QUAD_TOP_RESULTS)/$(1).def \
  $(QUAD_PNR_CMD) $(PROJECT_ROOT)/flow/write_def.tcl

# run-time copy of the block's abstract, without the M5 obstruction between its pins
QUAD_BLOCK_LEF := $(QUAD_TOP_DIR)/exa_pipe.lef
QUAD_BLOCK_LEF_RUN = tclsh $(PROJECT_ROOT)/flow/quad_block_lef.tcl
$(QUAD_BLOCK_LEF): $(QUAD_VIEWS)/exa_pipe.lef $(QUAD_VIEWS)/exa_pipe.def flow/quad_block_lef.tcl
	mkdir -p $(QUAD_TOP_DIR)
	QUAD_BLOCK_LEF_IN=$(QUAD_VIEWS)/exa_pipe.lef QUAD_BLOCK_DEF=$(QUAD_VIEWS)/exa_pipe.def QUAD_BLOCK_LEF_OUT=$@ $(QUAD_BLOCK_LEF_RUN)

# the copy must obstruct a wire that the block's DEF has between its pins
quad-block-lef-bad:
	mkdir -p $(QUAD_TOP_DIR)
	QUAD_BLOCK_LEF_IN=tests/cases/quad_pin_row.lef QUAD_BLOCK_DEF=tests/cases/quad_pin_row_wire.def \
	  QUAD_BLOCK_LEF_OUT=$(QUAD_TOP_DIR)/pin_row_bad.lef $(QUAD_BLOCK_LEF_RUN)
	grep -q "RECT 2.000 0.108 2.024 0.500" $(QUAD_TOP_DIR)/pin_row_bad.lef

$(QUAD_TOP_RESULTS)/1_2_yosys.v: $(QUAD_TOP_NETLIST)
	mkdir -p $(QUAD_TOP_RESULTS)
	cp $< $@

# a stage whose hooks, settings or block views changed is run again, with every stage after it
QUAD_TOP_FLOORPLAN_INPUTS := flow/quad_top_config.mk $(QUAD_OUTLINE_MK) flow/quad_dont_use.tcl flow/quad_pins.tcl flow/pin_order.tcl \
  flow/scan_swap.tcl flow/quad_blocks.tcl flow/tapcell.tcl flow/quad_clock_row.tcl flow/quad_pdn.tcl flow/quad_pdn_post.tcl flow/quad_bumps.tcl doc/interface.rst \
  $(QUAD_TOP_SDCS) $(KIT_BANNED)
QUAD_TOP_PLACE_INPUTS := flow/quad_top_config.mk flow/quad_scan_stitch.tcl flow/scan_util.tcl flow/fastroute.tcl
QUAD_TOP_CTS_INPUTS := flow/quad_top_config.mk flow/quad_cts_pre.tcl flow/quad_cts_post.tcl
QUAD_TOP_ROUTE_INPUTS := flow/quad_top_config.mk flow/fastroute.tcl flow/quad_route_post.tcl
QUAD_TOP_FINISH_INPUTS := flow/quad_top_config.mk flow/final_pre.tcl
QUAD_BLOCK_VIEWS = $(QUAD_BLOCK_LEF) $(wildcard $(QUAD_VIEWS)/exa_pipe_*.lib)

quad-top-floorplan: $(QUAD_TOP_NETLIST) $(KIT_BANNED) $(QUAD_BLOCK_LEF)
	$(MAKE) --no-print-directory $(QUAD_TOP_RESULTS)/1_2_yosys.v
	echo "source $(QUAD_TOP_FLOW_SDC)" > $(QUAD_TOP_RESULTS)/1_2_yosys.sdc
	$(call restart,$(QUAD_TOP_FLOORPLAN_INPUTS) $(QUAD_BLOCK_VIEWS) $(QUAD_TOP_RESULTS)/1_2_yosys.v,$(QUAD_TOP_RESULTS)/2_1_floorplan.odb,quad top floorplan,$(QUAD_TOP_RESULTS)/1_synth.* $(QUAD_TOP_RESULTS)/2_* $(QUAD_TOP_RESULTS)/3_*)
	$(QUAD_TOP_ORFS) floorplan
	$(call QUAD_TOP_DEF,2_floorplan)

quad-top-place: quad-top-floorplan
	$(call restart,$(QUAD_TOP_PLACE_INPUTS),$(QUAD_TOP_RESULTS)/3_3_place_gp.odb,quad top placement,$(QUAD_TOP_RESULTS)/3_*)
	$(QUAD_TOP_ORFS) place
	$(call QUAD_TOP_DEF,3_place)

# placed timing at the slow corner by path group, and a trial global route with its overflow by layer
quad-top-place-timing:
	mkdir -p $(QUAD_TOP_DIR)
	PLATFORM_DIR=$(KIT_PLATFORM) TIMING_DATABASE=$(QUAD_TOP_RESULTS)/3_place.odb TIMING_SDC=$(QUAD_TOP_SDC) \
	  TIMING_LIBS=$(QUAD_VIEWS)/exa_pipe_SS.lib TIMING_REPORT=$(QUAD_TOP_DIR)/place_timing.rpt \
	  $(QUAD_PNR_CMD) $(PROJECT_ROOT)/flow/quad_place_timing.tcl > $(QUAD_TOP_DIR)/place_timing.log 2>&1 \
	  || (tail $(QUAD_TOP_DIR)/place_timing.log; false)
	cat $(QUAD_TOP_DIR)/place_timing.rpt.groups
quad-top-congestion:
	mkdir -p $(QUAD_TOP_DIR)
	CONGESTION_DATABASE=$(firstword $(wildcard $(QUAD_TOP_RESULTS)/5_1_grt.odb) $(QUAD_TOP_RESULTS)/3_place.odb) \
	  CONGESTION_REPORT=$(QUAD_TOP_DIR)/congestion.rpt MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(QUAD_PNR_CMD) $(PROJECT_ROOT)/flow/congestion.tcl > $(QUAD_TOP_DIR)/congestion.log 2>&1 \
	  || (tail $(QUAD_TOP_DIR)/congestion.log; false)
	tail -n 1 $(QUAD_TOP_DIR)/congestion.log

# picture of that map, each gcell by the fullest of its layers
quad-top-congestion-image: quad-top-congestion
	BLOCK_LEF=$(QUAD_BLOCK_LEF) IMAGE_DEF=$(firstword $(wildcard $(QUAD_TOP_RESULTS)/6_final.def) $(QUAD_TOP_RESULTS)/3_place.def) \
	  CONGESTION_MAP=$(QUAD_TOP_DIR)/congestion.csv IMAGE_PNG=$(QUAD_TOP_DIR)/congestion.png IMAGE_WIDTH=1400 \
	  klayout -zz -r $(PROJECT_ROOT)/scripts/quad_congestion_image.py

quad-top-cts: quad-top-place
	$(call restart,$(QUAD_TOP_CTS_INPUTS),$(QUAD_TOP_RESULTS)/4_1_cts.odb,quad top clock tree,$(QUAD_TOP_RESULTS)/4_* $(QUAD_TOP_RESULTS)/5_* $(QUAD_TOP_RESULTS)/6_*)
	$(QUAD_TOP_ORFS) cts
	$(call QUAD_TOP_DEF,4_cts)

quad-top-route: quad-top-cts
	$(call restart,$(QUAD_TOP_ROUTE_INPUTS),$(QUAD_TOP_RESULTS)/5_1_grt.odb,quad top routing,$(QUAD_TOP_RESULTS)/5_* $(QUAD_TOP_RESULTS)/6_*)
	$(QUAD_TOP_ORFS) route

# the block's GDS is merged into the top's
quad-top-finish: quad-top-route
	test -s $(QUAD_VIEWS)/exa_pipe.gds
	$(call restart,$(QUAD_TOP_FINISH_INPUTS) $(QUAD_VIEWS)/exa_pipe.gds,$(QUAD_TOP_RESULTS)/6_final.odb,quad top finish,$(QUAD_TOP_RESULTS)/6_*)
	$(QUAD_TOP_ORFS) finish
	test -s $(QUAD_TOP_RESULTS)/6_final.def && test -s $(QUAD_TOP_RESULTS)/6_final.gds

# constraints and taps of the placed top
quad-top-signoff-early:
	signoff run signoff/kasai_exa_quad.toml --early $(QUAD_TOP_RESULTS)/3_place.def --out $(QUAD_TOP_DIR)/signoff_early

# the whole sign-off of the top, one such run on the machine at a time; the block's own run must
# have passed first for the levels check
quad-top-signoff:
	flock /var/cache/kasai_exa/signoff.lock signoff run signoff/kasai_exa_quad.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/kasai_exa_quad

# a trial of a layout idea up to global route, in a flow variant of its own from the same netlist
# and block views: make quad-top-trial TRIAL=name [QUAD_TRIAL_ENV="VAR=value ..."]; the first route
# and the stage's end are summed from its log
TRIAL ?= trial
QUAD_TRIAL_VARIANT = quad_$(TRIAL)
QUAD_TRIAL_RESULTS = $(FLOW_WORK)/results/asap7/kasai_exa/$(QUAD_TRIAL_VARIANT)
QUAD_TRIAL_LOGS = $(FLOW_WORK)/logs/asap7/kasai_exa/$(QUAD_TRIAL_VARIANT)
QUAD_TRIAL_ENV ?=
quad-top-trial: $(QUAD_TOP_NETLIST) $(KIT_BANNED) $(QUAD_BLOCK_LEF)
	rm -rf $(QUAD_TRIAL_RESULTS) $(QUAD_TRIAL_LOGS) $(FLOW_WORK)/reports/asap7/kasai_exa/$(QUAD_TRIAL_VARIANT)
	mkdir -p $(QUAD_TRIAL_RESULTS)
	cp $(QUAD_TOP_NETLIST) $(QUAD_TRIAL_RESULTS)/1_2_yosys.v
	echo "source $(QUAD_TOP_FLOW_SDC)" > $(QUAD_TRIAL_RESULTS)/1_2_yosys.sdc
	env $(QUAD_TRIAL_ENV) $(QUAD_TOP_ORFS) FLOW_VARIANT=$(QUAD_TRIAL_VARIANT) \
	  -o $(QUAD_TRIAL_RESULTS)/1_2_yosys.v -o $(QUAD_TRIAL_RESULTS)/1_2_yosys.sdc grt > $(QUAD_DIR)/trial_$(TRIAL).log 2>&1 \
	  || { tail -n 20 $(QUAD_DIR)/trial_$(TRIAL).log; exit 1; }
	python3 $(PROJECT_ROOT)/scripts/grt_overflow.py $(QUAD_TRIAL_LOGS)/5_1_grt.log | tee $(QUAD_DIR)/trial_$(TRIAL).overflow

# the nets through the overflowing gcells of the top's global route, traced to their sources and sinks
quad-top-congestion-nets:
	CONGESTION_DATABASE=$(QUAD_TOP_RESULTS)/5_1_grt.odb CONGESTION_NETS=$(QUAD_TOP_DIR)/congestion_nets.tsv \
	  $(QUAD_PNR_CMD) $(PROJECT_ROOT)/flow/congestion_nets.tcl > $(QUAD_TOP_DIR)/congestion_nets.log 2>&1 \
	  || (tail $(QUAD_TOP_DIR)/congestion_nets.log; false)
	wc -l < $(QUAD_TOP_DIR)/congestion_nets.tsv

# the overflow summary must refuse a log without a first route's report or a stage's end
quad-grt-overflow-bad:
	! python3 $(PROJECT_ROOT)/scripts/grt_overflow.py $(PROJECT_ROOT)/tests/cases/grt_no_end.log
	! python3 $(PROJECT_ROOT)/scripts/grt_overflow.py $(PROJECT_ROOT)/tests/cases/grt_no_report.log
	! python3 $(PROJECT_ROOT)/scripts/grt_overflow.py $(PROJECT_ROOT)/tests/cases/missing.log

# nets across vertical lines through the band, by cause
QUAD_CUT_X ?= 120 200 280
quad-top-congestion-cut:
	CONGESTION_DATABASE=$(QUAD_TOP_RESULTS)/5_1_grt.odb CUT_OUT=$(QUAD_TOP_DIR)/congestion_cut.tsv CUT_X="$(QUAD_CUT_X)" \
	  CUT_BAND_TOP_UM=36 $(QUAD_PNR_CMD) $(PROJECT_ROOT)/flow/congestion_cut.tcl > $(QUAD_TOP_DIR)/congestion_cut.log 2>&1 \
	  || (tail $(QUAD_TOP_DIR)/congestion_cut.log; false)
	python3 $(PROJECT_ROOT)/scripts/congestion_cut.py $(QUAD_TOP_DIR)/congestion_cut.tsv | tee $(QUAD_TOP_DIR)/congestion_cut.txt
quad-top-congestion-cut-bad:
	! python3 $(PROJECT_ROOT)/scripts/congestion_cut.py $(PROJECT_ROOT)/tests/cases/congestion_cut_short.tsv
	! python3 $(PROJECT_ROOT)/scripts/congestion_cut.py /dev/null
