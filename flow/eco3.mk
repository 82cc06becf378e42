.PHONY: eco3-source eco3-synth

# release 1.5: the takeover correction applied to a copy after the release 1.1 patch; the copy is
# the RTL and bench of both builds that take it by ECO
ECO3_DIR := $(BUILD)/eco3
ECO3_SOURCE := $(ECO3_DIR)/source
ECO3_PATCH := eco/takeover.patch
ECO3_DESIGN := eco/design3.json
ECO3_RTL_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO3_DESIGN)"))["files"]))'))
ECO3_COPIED := $(ECO3_SOURCE)/copied
ECO3_STAMP := $(ECO3_DIR)/patched.sha256

eco3-source: $(ECO3_STAMP)
$(ECO3_DIR)/source.sha256: $(ECO2_PATCH) $(ECO3_PATCH) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) always
	@$(CONTENT_STAMP)
$(ECO3_COPIED): $(ECO3_DIR)/source.sha256
	rm -rf $(ECO3_SOURCE) && mkdir -p $(ECO3_SOURCE)
	cp -r rtl tb $(ECO3_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(ECO3_SOURCE) < $(ECO2_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(ECO3_SOURCE) < $(ECO3_PATCH)
	find $(ECO3_SOURCE) -type f -exec touch -r $(ECO3_PATCH) {} +
	touch $@
$(ECO3_STAMP): $(ECO3_COPIED)
	@cat $(ECO3_RTL_FILES) | sha256sum > $@.new$$$$; if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi

# synthesis of the corrected copy at 909 ps: the reference netlist of the functional ECO's proofs
ECO3_SYNTH_DIR := $(ECO3_DIR)/synth
ECO3_SYNTH_NETLIST := $(ECO3_SYNTH_DIR)/kasai_exa.v
eco3-synth: $(ECO3_STAMP)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO3_SYNTH_DIR) RTL_FILES="$(ECO3_RTL_FILES)"
	test -s $(ECO3_SYNTH_NETLIST)

# sign-off's own extraction of the functional ECO layout, which the stage's timing reads so as to agree with it
ECO3_START_SIGNOFF := $(ECO3_DIR)/start_signoff
ECO3_START_PARASITICS := $(ECO3_START_SIGNOFF)/parasitics
$(ECO3_START_PARASITICS)/SS.spef: $(ECO2_RESULTS)/6_final.gds signoff/kasai_exa_eco2.toml
	mkdir -p $(ECO3_DIR)
	signoff run signoff/kasai_exa_eco2.toml --only parasitics --out $(ECO3_START_SIGNOFF) > $(ECO3_DIR)/start_signoff.log 2>&1; \
	  status=$$?; tail -n 2 $(ECO3_DIR)/start_signoff.log; test $$status -le 1
	for corner in SS TT FF; do test -s $(ECO3_START_PARASITICS)/$$corner.spef || exit 1; done

# gate patch: the mask as cells of the updated kit, joined in each pipeline to the flag that the
# release 1.1 patch puts on the command address, the way register of the stage ahead, and the pins
# that the release 1.1 masks drive
ECO3_GATES := $(ECO3_DIR)/gates
ECO3_PATCHES := $(foreach pipe,0 1,$(ECO3_GATES)/takeover_pipe$(pipe).tcl) $(ECO3_GATES)/version.tcl
.PHONY: eco3-gates eco3 eco3-gates-banned-check
eco3-gates: $(ECO3_PATCHES)

$(ECO3_GATES)/takeover.v: eco/exa_takeover_eco.sv eco/gates.sdc $(KIT_BANNED)
	mkdir -p $(ECO3_GATES)
	$(call synth_gates,exa_takeover_eco,$(PROJECT_ROOT)/eco/exa_takeover_eco.sv,$@)
# version 3: the BLOCK_INFO answer's bit 8 on the D pin of its answer register; both release 1.5
# builds take the same patch
$(ECO3_GATES)/version.v: $(ECO3_STAMP) eco/exa_version3_eco.sv eco/gates.sdc $(KIT_BANNED)
	mkdir -p $(ECO3_GATES)
	$(call synth_gates,exa_version3_eco,$(filter %/exa_pkg.sv,$(ECO3_RTL_FILES)) $(PROJECT_ROOT)/eco/exa_version3_eco.sv,$@)
$(ECO3_GATES)/version.tcl: $(ECO3_GATES)/version.v eco/version3_inputs.txt eco/version3_outputs.txt scripts/eco_gates.py
	python3 scripts/eco_gates.py --netlist $< --inputs eco/version3_inputs.txt --outputs eco/version3_outputs.txt \
	  --scope 'u_config.' --prefix eco3_version_ --output $@

$(ECO3_GATES)/takeover_pipe%.tcl: $(ECO3_GATES)/takeover.v eco/takeover_inputs.txt eco/takeover_eco3_outputs.txt scripts/eco_gates.py
	python3 scripts/eco_gates.py --netlist $< --inputs eco/takeover_inputs.txt --outputs eco/takeover_eco3_outputs.txt \
	  --scope 'g_pipe[$*].u_pipe.' --net-scope eco2_own$*_ --prefix eco3_takeover$*_ --output $@

# the pins that the command valid registers reached in the kit-update layout, which the release 1.1
# patch's masks drive now
ECO3_LOADS := $(ECO3_GATES)/valid_loads.txt
$(ECO3_LOADS): $(ECO_RESULTS)/6_final.gds scripts/register_loads.py
	mkdir -p $(ECO3_GATES)
	python3 scripts/register_loads.py --netlist $(ECO_RESULTS)/6_final.v \
	  $(foreach pipe,0 1,$(foreach way,0 1,--register 'g_pipe[$(pipe)].u_pipe.s6_command_valid[$(way)]')) --output $@

eco3-gates-banned-check: $(ECO3_PATCHES)
	for netlist in $(ECO3_GATES)/takeover.v $(ECO3_GATES)/version.v; do \
	  $(PROJECT_ROOT)/scripts/banned_cells $(KIT_BANNED) $$netlist || exit 1; done

# the stage on the functional ECO build's routed database, in a flow variant of its own
ECO3_VARIANT := eco3
ECO3_RESULTS := $(ECO_WORK)/results/asap7/kasai_exa/$(ECO3_VARIANT)
ECO3_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO3_VARIANT) \
  PLATFORM_DIR=$(KIT_PLATFORM) FLOORPLAN_SIZE_MK=$(FLOORPLAN_SIZE_MK) NUM_CORES=$(ECO_THREADS) OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS="$(DONT_USE_CELLS) $$(cat $(KIT_BANNED))" SYNTH_NETLIST_FILES=$(SYNTH_NETLIST)
ECO3_SETUP_MARGIN := 10

# function mode with scan_en's hold, so that the stage's hold repair also covers the scan enables.
# The hold margin is in scan_en's input delay there, and the repair mends missed ends only: a stage
# margin of 3 ps took the scan chains' links, which no earlier stage timed, to it with 2,272 hold
# buffers
ECO3_SDC := $(PROJECT_ROOT)/constraints/kasai_exa_takeover_flow.sdc
ECO3_HOLD_MARGIN := 0
ECO3_PLACED_REPAIR ?= 0

eco3: $(ECO3_RESULTS)/6_final.gds

$(ECO3_RESULTS)/6_1_fill.odb: $(ECO2_RESULTS)/6_final.gds $(ECO3_START_PARASITICS)/SS.spef $(ECO3_PATCHES) $(ECO3_LOADS) flow/gate_eco.tcl \
  flow/eco_util.tcl flow/eco_signoff_timing.tcl $(ECO_FASTROUTE) $(SDC_FILES) $(ECO3_SDC)
	mkdir -p $(ECO3_RESULTS)
	$(ECO_ENV) GATE_ECO_NAME=eco3 GATE_ECO_DATABASE=$(ECO2_RESULTS)/6_final.odb GATE_ECO_RESULTS=$(ECO3_RESULTS) GATE_ECO_PLACED_REPAIR=$(ECO3_PLACED_REPAIR) GATE_ECO_ROUNDS=4 \
	  GATE_ECO_SDC=$(ECO3_SDC) GATE_ECO_FASTROUTE=$(ECO_FASTROUTE) \
	  GATE_ECO_PATCHES="$(ECO3_PATCHES)" GATE_ECO_LOADS=$(ECO3_LOADS) GATE_ECO_START_PARASITICS=$(ECO3_START_PARASITICS) \
	  GATE_ECO_SETUP_MARGIN=$(ECO3_SETUP_MARGIN) GATE_ECO_HOLD_MARGIN=$(ECO3_HOLD_MARGIN) GATE_ECO_HOLD_ARGS="$(PNR_HOLD_MISSED_ONLY)" \
	  $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS) $(PROJECT_ROOT)/flow/gate_eco.tcl \
	  > $(ECO3_RESULTS)/eco3.log 2>&1 || (tail -n 30 $(ECO3_RESULTS)/eco3.log; rm -f $@; false)
	grep -E '^TIMING' $(ECO3_RESULTS)/eco3_timing.rpt

$(ECO3_RESULTS)/6_final.gds: $(ECO3_RESULTS)/6_1_fill.odb
	$(ECO3_ORFS) do-6_report do-gds
	test -s $(ECO3_RESULTS)/6_final.def && test -s $(ECO3_RESULTS)/6_final.spef && test -s $@

# the project's checks on the layout: floorplan, banned cells, Vt mix, the clock tree, the
# four-state run of the corrected RTL, the scan shift, and the proof of the netlist against the
# corrected RTL, register by register since the stage adds none
ECO3_CHECK_DIR = $(FLOW_WORK)/checks_eco3
.PHONY: eco3-check-place eco3-banned-check eco3-vt-mix eco3-clock-tree eco3-xcheck eco3-netlist-checks eco3-equivalence-bad \
  eco3-signoff-scripts eco3-image
eco3-check-place:
	CHECK_STAGE=place CHECK_DEF=$(ECO3_RESULTS)/6_final.def $(CHECK)
eco3-banned-check: $(KIT_BANNED)
	$(PROJECT_ROOT)/scripts/banned_cells $(KIT_BANNED) $(ECO3_RESULTS)/6_final.v
.PHONY: eco3-flow-gates
eco3-flow-gates:
	$(call flow_report,$(ECO3_RESULTS)/6_final.odb,$(PROJECT_ROOT)/constraints/kasai_exa_func.sdc,$(PROJECT_ROOT)/constraints/kasai_exa_takeover_shift.sdc,$(ECO3_RESULTS)/eco3_route_drc.rpt,$(ECO3_RESULTS)/gates.rpt,$(KIT_PLATFORM),$(ECO3_START_PARASITICS),$(call gate_eco_changed_spef,$(ECO3_RESULTS),eco3))
	$(PROJECT_ROOT)/scripts/flow_gates $(ECO3_RESULTS)/gates.rpt $(PROJECT_ROOT)/signoff/pending kasai_exa_eco3
eco3-vt-mix:
	$(PROJECT_ROOT)/scripts/vt_mix $(ECO3_RESULTS)/6_final.def
eco3-clock-tree:
	$(MAKE) --no-print-directory RESULTS=$(ECO3_RESULTS) CLOCK_DIR=$(FLOW_WORK)/clock_eco3 clock-tree
eco3-xcheck: $(ECO3_STAMP)
	$(MAKE) --no-print-directory CHECK_DIR=$(ECO3_CHECK_DIR) RTL_FILES="$(ECO3_RTL_FILES)" xcheck
eco3-netlist-checks: $(ECO3_STAMP) eco3-synth
	$(MAKE) --no-print-directory LAST_DATABASE=$(ECO3_RESULTS)/6_final.odb CHECK_DIR=$(ECO3_CHECK_DIR) \
	  EQUIV_DESIGN=$(ECO3_DESIGN) EQUIV_HINTS=$(ECO3_SYNTH_DIR)/stages EQUIV_REGISTERS=paired EQUIV_REFERENCE=$(ECO3_SYNTH_NETLIST) EQUIV_LOCKUP_LATCHES=scan_lockup scan-shift equivalence

# the same proof on a copy whose mask gate in pipeline 0 has the dual function must end with a
# difference: no answer fails it, as it fails the proof
ECO3_FLIPPED := $(ECO3_CHECK_DIR)/flipped/6_final.v
eco3-equivalence-bad: eco3-netlist-checks
	mkdir -p $(dir $(ECO3_FLIPPED))
	python3 $(PROJECT_ROOT)/tests/cases/flip_gate.py $(ECO3_CHECK_DIR)/6_final.v $(ECO3_FLIPPED) \
	  eco3_takeover0_command_valid_masked_n_1
	$(MAKE) --no-print-directory LAST_DATABASE=$(ECO3_RESULTS)/6_final.odb CHECK_DIR=$(dir $(ECO3_FLIPPED)) \
	  LAST_NETLIST=$(ECO3_FLIPPED) EQUIV_DESIGN=$(ECO3_DESIGN) EQUIV_HINTS=$(ECO3_SYNTH_DIR)/stages EQUIV_REGISTERS=paired EQUIV_REFERENCE=$(ECO3_SYNTH_NETLIST) EQUIV_LOCKUP_LATCHES=scan_lockup equivalence \
	  > $(ECO3_CHECK_DIR)/flipped.log 2>&1; status=$$?; grep -E '^equivalence' $(ECO3_CHECK_DIR)/flipped.log; \
	  test $$status -ne 0 && grep -Eq 'against the RTL of $(ECO3_DESIGN) through its synthesis, register by register, exit 1 after' $(ECO3_CHECK_DIR)/flipped.log

ECO3_SCRIPTS := eco3-check-place eco3-banned-check eco3-vt-mix eco3-clock-tree eco3-xcheck eco3-netlist-checks eco3-equivalence-bad
eco3-signoff-scripts:
	failed=""; for target in $(ECO3_SCRIPTS); do \
	  echo "=== $$target"; $(MAKE) --no-print-directory -j3 $$target || failed="$$failed $$target"; \
	done; echo "takeover ECO sign-off scripts failed:$${failed:- none}"; test -z "$$failed"

# picture of the layout, the stage's added cells in black
eco3-image:
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(ECO3_RESULTS)/6_final.def IMAGE_PNG=$(FLOW_WORK)/layout_eco3.png IMAGE_WIDTH=700 \
	  IMAGE_ROUTED=1 IMAGE_HIGHLIGHT=$(ECO3_RESULTS)/eco3_added.txt IMAGE_HIGHLIGHT_NAME=ECO klayout -zz -r $(PROJECT_ROOT)/scripts/layout_image.py
