.PHONY: quad-flat-timing quad-flat-timing-bad quad-vt-mix quad-vt-mix-bad quad-banned-check quad-banned-check-bad \
  quad-check-floorplan quad-check-place quad-check-floorplan-bad quad-scan-shift quad-scan-shift-bad \
  quad-equivalence-pipe quad-equivalence-top quad-equivalence-pipe-bad quad-equivalence-top-bad quad-xcheck quad-xcheck-bad \
  quad-signoff-scripts

# both levels of the four-pipeline derivative, the top and four copies of the lookup pipeline
QUAD_CHECK_DIR := $(FLOW_WORK)/checks_quad
QUAD_PIPE_RESULTS ?= $(FLOW_WORK)/results/asap7/exa_pipe/quad
QUAD_TOP_RESULTS ?= $(FLOW_WORK)/results/asap7/kasai_exa/quad
QUAD_VIEWS ?= $(QUAD_DIR)/views
QUAD_COPIES := 4
QUAD_CHECK_THREADS := 4

# gate netlists of the last layout of each level: the newest stage database, since a stage run
# again leaves the later stages' files of the run before
quad_last_database = $(firstword $(shell ls -t $(wildcard $(addprefix $(1)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)) \
  /dev/null 2>/dev/null | grep -v '^/dev/null$$') $(1)/3_place.odb)
QUAD_PIPE_DATABASE ?= $(call quad_last_database,$(QUAD_PIPE_RESULTS))
QUAD_TOP_DATABASE ?= $(call quad_last_database,$(QUAD_TOP_RESULTS))
QUAD_PIPE_GATES ?= $(QUAD_CHECK_DIR)/pipe/$(basename $(notdir $(QUAD_PIPE_DATABASE))).v
QUAD_TOP_GATES ?= $(QUAD_CHECK_DIR)/top/$(basename $(notdir $(QUAD_TOP_DATABASE))).v
quad_write_netlist = mkdir -p $(dir $(2)); NETLIST_DATABASE=$(1) NETLIST_OUTPUT=$(2) \
  $(PNR_EXE) -exit -no_init -threads $(QUAD_CHECK_THREADS) $(PROJECT_ROOT)/scripts/write_netlist.tcl \
  > $(2).log 2>&1 || (tail $(2).log; rm -f $(2); false)

# a netlist given on the command line is read as it is
ifeq ($(dir $(QUAD_PIPE_GATES)),$(QUAD_CHECK_DIR)/pipe/)
$(QUAD_PIPE_GATES): $(QUAD_PIPE_DATABASE) scripts/write_netlist.tcl
	$(call quad_write_netlist,$<,$@)
endif
ifeq ($(dir $(QUAD_TOP_GATES)),$(QUAD_CHECK_DIR)/top/)
$(QUAD_TOP_GATES): $(QUAD_TOP_DATABASE) scripts/write_netlist.tcl
	$(call quad_write_netlist,$<,$@)
endif

# flat timing: both levels linked, one mode and corner a session; the routed levels with their own
# parasitics once both exist, else an estimate from the last netlists. The top's netlist and
# parasitics are its sign-off run's where it has one, else its flow's, whose one extraction serves
# every corner on this kit, as the block's views do
QUAD_FLAT_DIR := $(QUAD_CHECK_DIR)/flat
QUAD_FLAT_RUNS := func_SS func_TT func_FF shift_SS shift_TT shift_FF
QUAD_TOP_SIGNOFF ?= $(BUILD)/signoff/kasai_exa_quad
ifneq ($(wildcard $(QUAD_TOP_SIGNOFF)/layout/final.v),)
QUAD_FLAT_TOP_NETLIST ?= $(QUAD_TOP_SIGNOFF)/layout/final.v
QUAD_FLAT_TOP_SPEF ?= $(QUAD_TOP_SIGNOFF)/parasitics/$$corner.spef
else
QUAD_FLAT_TOP_NETLIST ?= $(QUAD_TOP_RESULTS)/6_final.v
QUAD_FLAT_TOP_SPEF ?= $(QUAD_TOP_RESULTS)/6_final.spef
endif
QUAD_FLAT_PIPE_NETLIST ?= $(QUAD_VIEWS)/exa_pipe.v
QUAD_FLAT_PIPE_SPEF ?= $(QUAD_VIEWS)/exa_pipe_$$corner.spef
QUAD_FLAT_ROUTED ?= $(if $(and $(wildcard $(QUAD_FLAT_TOP_NETLIST)),$(wildcard $(QUAD_FLAT_PIPE_NETLIST))),1,0)
ifeq ($(QUAD_FLAT_ROUTED),1)
QUAD_FLAT_INPUTS = FLAT_TOP_NETLIST=$(QUAD_FLAT_TOP_NETLIST) FLAT_BLOCK_NETLIST=$(QUAD_FLAT_PIPE_NETLIST) \
  FLAT_TOP_SPEF=$(QUAD_FLAT_TOP_SPEF) FLAT_BLOCK_SPEF=$(QUAD_FLAT_PIPE_SPEF)
QUAD_FLAT_NETLISTS :=
else
# clocks run through the trees where both levels have them, else they are ideal
QUAD_FLAT_TREES = $(if $(filter 3_place,$(basename $(notdir $(QUAD_TOP_DATABASE) $(QUAD_PIPE_DATABASE)))),0,1)
QUAD_FLAT_INPUTS = FLAT_ESTIMATE=1 FLAT_TREES=$(QUAD_FLAT_TREES) FLAT_TOP_NETLIST=$(QUAD_TOP_GATES) FLAT_BLOCK_NETLIST=$(QUAD_PIPE_GATES)
QUAD_FLAT_NETLISTS := $(QUAD_TOP_GATES) $(QUAD_PIPE_GATES)
endif

# the top's constraints leave the SRAM derates to the block's view, so the block's common part adds
# them; its other lines repeat the top's
QUAD_FLAT_BLOCK_SDC := $(PROJECT_ROOT)/constraints/exa_pipe_common.sdc
QUAD_FLAT = PLATFORM_DIR=$(KIT_PLATFORM) FLAT_TOP=kasai_exa FLAT_BLOCK=exa_pipe FLAT_COPIES=$(QUAD_COPIES) $(QUAD_FLAT_INPUTS) \
  $(PNR_EXE) -exit -no_init -threads $(QUAD_CHECK_THREADS) $(PROJECT_ROOT)/scripts/flat_timing.tcl

quad-flat-timing: $(QUAD_FLAT_NETLISTS)
	mkdir -p $(QUAD_FLAT_DIR)
	failed=""; for run in $(QUAD_FLAT_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC="$(PROJECT_ROOT)/constraints/kasai_exa_quad_$$mode.sdc $(QUAD_FLAT_BLOCK_SDC)" \
	    FLAT_REPORT=$(QUAD_FLAT_DIR)/$$run.rpt $(QUAD_FLAT) > $(QUAD_FLAT_DIR)/$$run.log 2>&1 || failed="$$failed $$run"; \
	  grep -E '^(FLAT|NOTE|PASS|FAIL) ' $(QUAD_FLAT_DIR)/$$run.log || tail -n 5 $(QUAD_FLAT_DIR)/$$run.log; \
	  grep '^PATH' $(QUAD_FLAT_DIR)/$$run.log | awk '!seen[$$4 $$5]++'; \
	done; echo "flat timing failed:$${failed:- none}"; test -z "$$failed"

# a clock a third faster than its period must fail setup
quad-flat-timing-bad: $(QUAD_FLAT_NETLISTS)
	mkdir -p $(QUAD_FLAT_DIR)
	corner=SS; FLAT_MODE=func FLAT_CORNER=$$corner FLAT_REPORT=$(QUAD_FLAT_DIR)/bad.rpt \
	  FLAT_SDC="$(PROJECT_ROOT)/constraints/kasai_exa_quad_func.sdc $(QUAD_FLAT_BLOCK_SDC) $(PROJECT_ROOT)/tests/cases/quad_clock_tight.sdc" \
	  $(QUAD_FLAT) > $(QUAD_FLAT_DIR)/bad.log 2>&1; status=$$?; grep -E '^(FLAT|PASS|FAIL) ' $(QUAD_FLAT_DIR)/bad.log; \
	  test $$status -ne 0 && grep -q '^FLAT func SS setup wns=-' $(QUAD_FLAT_DIR)/bad.log

# Vt mix over all levels: the block once for every copy, and the top
quad-vt-mix: $(QUAD_PIPE_GATES) $(QUAD_TOP_GATES)
	$(PROJECT_ROOT)/scripts/vt_mix --copies $(QUAD_COPIES) $(QUAD_PIPE_GATES) $(QUAD_TOP_GATES)

# three SLVT cells in four as the block, beside a top of twelve LVT cells: one copy passes, and
# four copies must fail
quad-vt-mix-bad:
	$(PROJECT_ROOT)/scripts/vt_mix $(PROJECT_ROOT)/tests/cases/vt_mix_slvt_heavy.v $(PROJECT_ROOT)/tests/cases/quad_vt_mix_top.v
	! $(PROJECT_ROOT)/scripts/vt_mix --copies $(QUAD_COPIES) $(PROJECT_ROOT)/tests/cases/vt_mix_slvt_heavy.v \
	  $(PROJECT_ROOT)/tests/cases/quad_vt_mix_top.v

# banned cells at both levels
quad-banned-check: $(KIT_BANNED) $(QUAD_PIPE_GATES) $(QUAD_TOP_GATES)
	failed=""; for netlist in $(QUAD_PIPE_GATES) $(QUAD_TOP_GATES); do \
	  $(PROJECT_ROOT)/scripts/banned_cells $(KIT_BANNED) $$netlist || failed="$$failed $$netlist"; \
	done; test -z "$$failed"

# a block with one banned cell must fail
quad-banned-check-bad: $(KIT_BANNED) $(QUAD_TOP_GATES)
	! $(MAKE) --no-print-directory quad-banned-check QUAD_PIPE_GATES=$(PROJECT_ROOT)/tests/cases/banned_one.v \
	  QUAD_TOP_GATES=$(QUAD_TOP_GATES)

# outline and utilization over all levels: the top's DEF, with every copy of the block counted
# with its own cells, taps and macros from the block's DEF
QUAD_CORE_MARGIN_UM ?= 1.08
QUAD_PIPE_CORE_MARGIN_UM ?= 1.08
QUAD_FLOORPLAN = $(PROJECT_ROOT)/scripts/quad_floorplan --block exa_pipe --copies $(QUAD_COPIES) \
  $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a fakeram_256x64 fakeram_256x128,--lef $(KIT_PLATFORM)/lef/$(lef).lef) \
  --core-margin-um $(QUAD_CORE_MARGIN_UM) --block-core-margin-um $(QUAD_PIPE_CORE_MARGIN_UM)
QUAD_LAST_DEF = $(firstword $(wildcard $(1)/6_final.def) $(1)/3_place.def)

quad-check-floorplan:
	$(QUAD_FLOORPLAN) --stage floorplan --top-def $(QUAD_TOP_RESULTS)/2_floorplan.def --block-def $(QUAD_PIPE_RESULTS)/2_floorplan.def
quad-check-place:
	$(QUAD_FLOORPLAN) --stage place --top-def $(call QUAD_LAST_DEF,$(QUAD_TOP_RESULTS)) \
	  --block-def $(call QUAD_LAST_DEF,$(QUAD_PIPE_RESULTS))

# a top whose die is 8% larger each way must fail utilization
quad-check-floorplan-bad:
	mkdir -p $(QUAD_CHECK_DIR)
	python3 $(PROJECT_ROOT)/tests/cases/quad_die_grown.py $(QUAD_TOP_RESULTS)/2_floorplan.def $(QUAD_CHECK_DIR)/die_grown.def 1.08
	$(QUAD_FLOORPLAN) --stage floorplan --top-def $(QUAD_CHECK_DIR)/die_grown.def \
	  --block-def $(QUAD_PIPE_RESULTS)/2_floorplan.def > $(QUAD_CHECK_DIR)/floorplan_bad.log; \
	  status=$$?; cat $(QUAD_CHECK_DIR)/floorplan_bad.log; \
	  test $$status -ne 0 && grep -q '^FAIL utilization: ' $(QUAD_CHECK_DIR)/floorplan_bad.log

# scan shift through the 16 chains of the top, each through a chain of one block copy, with the
# block's netlist linked into the top's
QUAD_SCAN_DIR := $(QUAD_CHECK_DIR)/scan_shift
QUAD_SCAN_TB := $(PROJECT_ROOT)/scripts/quad_scan_shift_tb.sv

define quad_scan_shift
	mkdir -p $(QUAD_SCAN_DIR)
	cat $(1) $(QUAD_PIPE_GATES) > $(QUAD_SCAN_DIR)/both.v
	python3 $(PROJECT_ROOT)/scripts/cell_models.py --models $(KIT_PLATFORM)/verilog/stdcell --netlist $(QUAD_SCAN_DIR)/both.v \
	  --output $(QUAD_SCAN_DIR)/cells.v
	rm $(QUAD_SCAN_DIR)/both.v
	top=$$(grep -c '^ *SDF' $(1)); block=$$(grep -c '^ *SDF' $(QUAD_PIPE_GATES)); \
	cd $(QUAD_SCAN_DIR) && $(SIM_RUN) -nospecify --top quad_scan_shift_tb cells.v $(SCAN_MODELS) $(1) $(QUAD_PIPE_GATES) \
	  $(QUAD_SCAN_TB) +scan_flops=$$((top + $(QUAD_COPIES) * block)) +block_flops=$$block > $(2) 2>&1; \
	  echo $$? > $(2).status; grep -E '^(chain|block|scan shift|ERROR)' $(2) | head -n 40
endef

quad-scan-shift: $(QUAD_TOP_GATES) $(QUAD_PIPE_GATES)
	$(call quad_scan_shift,$(QUAD_TOP_GATES),$(QUAD_SCAN_DIR)/shift.log)
	test "$$(cat $(QUAD_SCAN_DIR)/shift.log.status)" = 0 && grep -q '^scan shift: .* 0 faults' $(QUAD_SCAN_DIR)/shift.log

# two links of the top's chains swapped must fail
quad-scan-shift-bad: $(QUAD_TOP_GATES) $(QUAD_PIPE_GATES)
	mkdir -p $(QUAD_SCAN_DIR)
	python3 $(PROJECT_ROOT)/tests/cases/swap_scan_links.py $(QUAD_TOP_GATES) $(QUAD_SCAN_DIR)/swapped.v
	$(call quad_scan_shift,$(QUAD_SCAN_DIR)/swapped.v,$(QUAD_SCAN_DIR)/swapped.log)
	test "$$(cat $(QUAD_SCAN_DIR)/swapped.log.status)" != 0 && grep -q 'scan shift faults' $(QUAD_SCAN_DIR)/swapped.log

# equivalence of each level with the patched RTL, guided by that level's synthesis: the block
# alone, and the top with the block as a box compared at its pins
quad_equivalence = EQUIV_DIR=$(QUAD_CHECK_DIR)/equivalence_$(1) EQUIV_NETLIST=$(2) EQUIV_DATABASE=$(3) \
  EQUIV_STAGES=$(4)/stages EQUIV_SYNTH_NETLIST=$(4)/$(5).v FLOW_SYNTH_NETLIST=$(6)/1_2_yosys.v \
  FLOW_SYNTH_DATABASE=$(6)/1_synth.odb EQUIV_THREADS=$(QUAD_CHECK_THREADS) NUM_PIPES=4 PLATFORM_DIR=$(KIT_PLATFORM) \
  EQUIV_DESIGN=$(7) EQUIV_TOP=$(5) $(PROJECT_ROOT)/tools/equivalence/run.sh

QUAD_EQUIV_PIPE = EQUIV_CLOCKS=clk $(call quad_equivalence,$(1),$(2),$(QUAD_PIPE_DATABASE),$(QUAD_PIPE_SYNTH_DIR),exa_pipe,$(QUAD_PIPE_RESULTS),$(QUAD_PIPE_DESIGN))
QUAD_EQUIV_TOP = EQUIV_BLACKBOX=exa_pipe $(call quad_equivalence,$(1),$(2),$(QUAD_TOP_DATABASE),$(QUAD_TOP_SYNTH_DIR),kasai_exa,$(QUAD_TOP_RESULTS),$(QUAD_DESIGN))

quad-equivalence-pipe: $(QUAD_STAMP) $(QUAD_PIPE_GATES)
	$(call QUAD_EQUIV_PIPE,pipe,$(QUAD_PIPE_GATES))
quad-equivalence-top: $(QUAD_STAMP) $(QUAD_TOP_GATES)
	$(call QUAD_EQUIV_TOP,top,$(QUAD_TOP_GATES))

# a copy of each level's netlist with one AND gate made an OR must not be proved; a difference
# (exit 1) or no answer within the budget (exit 2) passes, a refused input does not
QUAD_FLIPPED_DIR := $(QUAD_CHECK_DIR)/flipped
define quad_equivalence_bad
	mkdir -p $(QUAD_FLIPPED_DIR)
	python3 $(PROJECT_ROOT)/tests/cases/quad_flip_gate.py $(2) $(QUAD_FLIPPED_DIR)/$(1).v
	$(call $(3),$(1)_flipped,$(QUAD_FLIPPED_DIR)/$(1).v) > $(QUAD_FLIPPED_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -E 'Verdict|^equivalence' $(QUAD_FLIPPED_DIR)/$(1).log; \
	  test $$status -ne 0 && grep -Eq ', exit [12] after' $(QUAD_FLIPPED_DIR)/$(1).log
endef

quad-equivalence-pipe-bad: $(QUAD_STAMP) $(QUAD_PIPE_GATES)
	$(call quad_equivalence_bad,pipe,$(QUAD_PIPE_GATES),QUAD_EQUIV_PIPE)
quad-equivalence-top-bad: $(QUAD_STAMP) $(QUAD_TOP_GATES)
	$(call quad_equivalence_bad,top,$(QUAD_TOP_GATES),QUAD_EQUIV_TOP)

# four states from reset on the derivative's RTL, and a copy without one reset that must fail
quad-xcheck: $(QUAD_STAMP)
	$(MAKE) --no-print-directory CHECK_DIR=$(QUAD_CHECK_DIR) RTL_FILES="$(QUAD_RTL_FILES)" xcheck

QUAD_UNRESET_DIR := $(QUAD_CHECK_DIR)/xcheck/unreset
quad-xcheck-bad: $(QUAD_STAMP)
	rm -rf $(QUAD_UNRESET_DIR) && mkdir -p $(QUAD_UNRESET_DIR)
	cp -r $(QUAD_SOURCE)/rtl $(QUAD_UNRESET_DIR)/rtl
	patch -p1 -d $(QUAD_UNRESET_DIR) < $(PROJECT_ROOT)/tests/cases/xcheck_unreset.patch
	$(call run_xcheck,$(patsubst $(QUAD_SOURCE)/%,$(QUAD_UNRESET_DIR)/%,$(QUAD_RTL_FILES)),$(QUAD_UNRESET_DIR)/xcheck.log)
	test "$$(cat $(QUAD_UNRESET_DIR)/xcheck.log.status)" != 0 && grep -q 'control outputs unknown after reset' $(QUAD_UNRESET_DIR)/xcheck.log

# the block's own checks, once its views stand: the views' arcs and the proof of its netlist
QUAD_PIPE_SCRIPTS := quad-pipe-view-checks quad-pipe-view-checks-bad quad-equivalence-pipe quad-equivalence-pipe-bad
.PHONY: quad-pipe-signoff-scripts
quad-pipe-signoff-scripts:
	failed=""; for target in $(QUAD_PIPE_SCRIPTS); do \
	  echo "=== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; echo "lookup pipeline block sign-off scripts failed:$${failed:- none}"; test -z "$$failed"

# every check of the derivative and its failing case, each run even where another failed
QUAD_SCRIPTS := quad-check-floorplan quad-check-place quad-check-floorplan-bad quad-banned-check quad-banned-check-bad quad-vt-mix quad-vt-mix-bad \
  quad-flat-timing quad-flat-timing-bad quad-scan-shift quad-scan-shift-bad quad-equivalence-pipe quad-equivalence-pipe-bad \
  quad-equivalence-top quad-equivalence-top-bad quad-xcheck quad-xcheck-bad
quad-signoff-scripts:
	failed=""; for target in $(QUAD_SCRIPTS); do \
	  echo "=== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; echo "four-pipeline derivative sign-off scripts failed:$${failed:- none}"; test -z "$$failed"
