.PHONY: fast-eco-synth

# release 1.5 at 1.2 GHz: the takeover correction by ECO on the fast build's routed database
FAST_ECO_DIR := $(BUILD)/fast_eco

# the corrected copy synthesized as the fast build was: the reference netlist of the stage's proofs
FAST_ECO_SYNTH_DIR := $(FAST_ECO_DIR)/synth
FAST_ECO_SYNTH_NETLIST := $(FAST_ECO_SYNTH_DIR)/kasai_exa.v
fast-eco-synth: $(ECO3_STAMP) $(KIT_BANNED)
	mkdir -p $(FAST_ECO_DIR)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(FAST_ECO_SYNTH_DIR) RTL_FILES="$(ECO3_RTL_FILES)" SYNTH_SDC=$(FAST_SDC) \
	  SYNTH_SETTINGS=$(FAST_SYNTH_SETTINGS) SYNTH_VT="$(FAST_SYNTH_VT)" PLATFORM_DIR=$(KIT_PLATFORM) \
	  DONT_USE_CELLS="$(FAST_DONT_USE)"
	test -s $(FAST_ECO_SYNTH_NETLIST)

# sign-off's own extraction of the fast layout, which the stage's timing reads so as to agree with it
FAST_ECO_START_SIGNOFF := $(FAST_ECO_DIR)/start_signoff
FAST_ECO_START_PARASITICS := $(FAST_ECO_START_SIGNOFF)/parasitics
$(FAST_ECO_START_PARASITICS)/SS.spef: $(FAST_RESULTS)/6_final.gds signoff/kasai_exa_fast.toml
	mkdir -p $(FAST_ECO_DIR)
	signoff run signoff/kasai_exa_fast.toml --only parasitics --out $(FAST_ECO_START_SIGNOFF) > $(FAST_ECO_DIR)/start_signoff.log 2>&1; \
	  status=$$?; tail -n 2 $(FAST_ECO_DIR)/start_signoff.log; test $$status -le 1
	for corner in SS TT FF; do test -s $(FAST_ECO_START_PARASITICS)/$$corner.spef || exit 1; done

# gate patch: the stage-ahead flag rebuilt from the registers behind the own entry logic as a cone
# synthesized alone, and the mask on the command valid registers' loads
FAST_ECO_GATES := $(FAST_ECO_DIR)/gates
FAST_ECO_PATCHES := $(foreach pipe,0 1,$(FAST_ECO_GATES)/takeover_pipe$(pipe).tcl) $(FAST_ECO_GATES)/version.tcl
FAST_ECO_ELABORATED := $(FAST_ECO_GATES)/exa_pipe.json
FAST_ECO_PACKAGE = $(filter %/exa_pkg.sv,$(ECO3_RTL_FILES))
FAST_ECO_ELABORATE = read_slang $(filter-out %/kasai_exa.sv,$(ECO3_RTL_FILES)) $(addprefix $(PROJECT_ROOT)/tb/models/,ICGx1_ASAP7_75t_L.sv \
  fakeram_256x64.sv fakeram_256x128.sv) --top exa_pipe --keep-hierarchy; hierarchy -top exa_pipe; proc; opt_clean
.PHONY: fast-eco-gates fast-eco fast-eco-gates-banned-check
fast-eco-gates: $(FAST_ECO_PATCHES)

$(FAST_ECO_GATES)/takeover.v: $(ECO3_STAMP) eco/exa_takeover_fast_eco.sv eco/own_entry_ports.svh eco/own_entry_instance.svh \
  eco/gates_fast.sdc $(KIT_BANNED)
	mkdir -p $(FAST_ECO_GATES)
	$(call synth_gates,exa_takeover_fast_eco,$(FAST_ECO_PACKAGE) $(ECO3_SOURCE)/rtl/exa_own_entry.sv \
	  $(PROJECT_ROOT)/eco/exa_takeover_fast_eco.sv,$@,$(PROJECT_ROOT)/eco/gates_fast.sdc)
$(FAST_ECO_ELABORATED): $(ECO3_STAMP)
	mkdir -p $(FAST_ECO_GATES)
	yosys -q -p '$(FAST_ECO_ELABORATE); write_json $@' > $(FAST_ECO_GATES)/elaborate.log 2>&1 || (tail $(FAST_ECO_GATES)/elaborate.log; false)
$(FAST_ECO_GATES)/takeover_inputs.txt: $(FAST_ECO_ELABORATED) scripts/eco_port_map.py eco/takeover_fast_inputs.txt
	python3 scripts/eco_port_map.py --json $< --module exa_pipe --instance u_own --output $@.new
	cat $@.new eco/takeover_fast_inputs.txt > $@ && rm $@.new
$(FAST_ECO_GATES)/takeover_pipe%.tcl: $(FAST_ECO_GATES)/takeover.v $(FAST_ECO_GATES)/takeover_inputs.txt eco/takeover_outputs.txt scripts/eco_gates.py
	python3 scripts/eco_gates.py --netlist $< --inputs $(FAST_ECO_GATES)/takeover_inputs.txt --outputs eco/takeover_outputs.txt \
	  --scope 'g_pipe[$*].u_pipe.' --prefix fast_eco_takeover$*_ --tap-cell BUFx2_ASAP7_75t_SL --output $@

$(FAST_ECO_GATES)/version.tcl: $(ECO3_GATES)/version.v eco/version3_inputs.txt eco/version3_outputs.txt scripts/eco_gates.py
	mkdir -p $(FAST_ECO_GATES)
	python3 scripts/eco_gates.py --netlist $< --inputs eco/version3_inputs.txt --outputs eco/version3_outputs.txt \
	  --scope 'u_config.' --prefix fast_eco_version_ --output $@

fast-eco-gates-banned-check: $(FAST_ECO_PATCHES)
	for netlist in $(FAST_ECO_GATES)/takeover.v $(ECO3_GATES)/version.v; do \
	  $(PROJECT_ROOT)/scripts/banned_cells $(KIT_BANNED) $$netlist || exit 1; done

# the stage on the fast build's routed database, in a flow variant of its own; the grid is the fast
# build's, so its supply points are too
FAST_ECO_VARIANT := fast_eco
FAST_ECO_RESULTS := $(ECO_WORK)/results/asap7/kasai_exa/$(FAST_ECO_VARIANT)
FAST_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/fast_config.mk WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(FAST_ECO_VARIANT) \
  PLATFORM_DIR=$(KIT_PLATFORM) FLOORPLAN_SIZE_MK=$(FLOORPLAN_SIZE_MK) NUM_CORES=$(ECO_THREADS) OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS="$(FAST_DONT_USE)" SYNTH_NETLIST_FILES=$(FAST_SYNTH_NETLIST)
FAST_ECO_SETUP_MARGIN := 10

# the fast function mode with scan_en's hold, as in the takeover stage at 1.1 GHz
FAST_ECO_SDC := $(PROJECT_ROOT)/constraints/kasai_exa_takeover_fast_flow.sdc
FAST_ECO_PLACED_REPAIR ?= 0

fast-eco: $(FAST_ECO_RESULTS)/6_final.gds

$(FAST_ECO_RESULTS)/6_1_fill.odb: $(FAST_RESULTS)/6_final.gds $(FAST_ECO_START_PARASITICS)/SS.spef $(FAST_ECO_PATCHES) flow/gate_eco.tcl \
  flow/eco_util.tcl flow/eco_signoff_timing.tcl $(ECO_FASTROUTE) $(FAST_SDC) $(FAST_ECO_SDC)
	mkdir -p $(FAST_ECO_RESULTS)
	$(ECO_ENV) GATE_ECO_NAME=fast_eco GATE_ECO_DATABASE=$(FAST_RESULTS)/6_final.odb GATE_ECO_RESULTS=$(FAST_ECO_RESULTS) GATE_ECO_PLACED_REPAIR=$(FAST_ECO_PLACED_REPAIR) GATE_ECO_ROUNDS=4 \
	  GATE_ECO_SDC=$(FAST_ECO_SDC) GATE_ECO_FASTROUTE=$(ECO_FASTROUTE) \
	  GATE_ECO_PATCHES="$(FAST_ECO_PATCHES)" GATE_ECO_START_PARASITICS=$(FAST_ECO_START_PARASITICS) \
	  GATE_ECO_SETUP_MARGIN=$(FAST_ECO_SETUP_MARGIN) GATE_ECO_HOLD_MARGIN=$(ECO3_HOLD_MARGIN) GATE_ECO_HOLD_ARGS="$(PNR_HOLD_MISSED_ONLY)" \
	  $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS) $(PROJECT_ROOT)/flow/gate_eco.tcl \
	  > $(FAST_ECO_RESULTS)/fast_eco.log 2>&1 || (tail -n 30 $(FAST_ECO_RESULTS)/fast_eco.log; rm -f $@; false)
	grep -E '^TIMING' $(FAST_ECO_RESULTS)/fast_eco_timing.rpt

$(FAST_ECO_RESULTS)/6_final.gds: $(FAST_ECO_RESULTS)/6_1_fill.odb
	$(FAST_ECO_ORFS) do-6_report do-gds
	cp $(FAST_RESULTS)/power_sources.toml $(FAST_ECO_RESULTS)/power_sources.toml
	test -s $(FAST_ECO_RESULTS)/6_final.def && test -s $(FAST_ECO_RESULTS)/6_final.spef && test -s $@

# the project's checks on the layout, as for the functional ECO's takeover build, with the clock tree
# held to the functional ECO build's insertion as the fast build's is
FAST_ECO_CHECK_DIR = $(FLOW_WORK)/checks_fast_eco
.PHONY: fast-eco-check-place fast-eco-banned-check fast-eco-vt-mix fast-eco-clock-tree fast-eco-netlist-checks \
  fast-eco-equivalence-bad fast-eco-signoff-scripts fast-eco-image
fast-eco-check-place:
	CHECK_STAGE=place CHECK_DEF=$(FAST_ECO_RESULTS)/6_final.def $(CHECK)
fast-eco-banned-check: $(KIT_BANNED)
	$(PROJECT_ROOT)/scripts/banned_cells $(KIT_BANNED) $(FAST_ECO_RESULTS)/6_final.v
.PHONY: fast-eco-flow-gates
fast-eco-flow-gates:
	$(call flow_report,$(FAST_ECO_RESULTS)/6_final.odb,$(FAST_SDC),$(PROJECT_ROOT)/constraints/kasai_exa_takeover_shift.sdc,$(FAST_ECO_RESULTS)/fast_eco_route_drc.rpt,$(FAST_ECO_RESULTS)/gates.rpt,$(KIT_PLATFORM),$(FAST_ECO_START_PARASITICS),$(call gate_eco_changed_spef,$(FAST_ECO_RESULTS),fast_eco))
	$(PROJECT_ROOT)/scripts/flow_gates $(FAST_ECO_RESULTS)/gates.rpt $(PROJECT_ROOT)/signoff/pending kasai_exa_fast_eco
fast-eco-vt-mix:
	$(PROJECT_ROOT)/scripts/vt_mix $(FAST_ECO_RESULTS)/6_final.def
fast-eco-clock-tree:
	$(MAKE) --no-print-directory FAST_RESULTS=$(FAST_ECO_RESULTS) FAST_CLOCK_DIR=$(FLOW_WORK)/clock_fast_eco fast-clock-tree
fast-eco-netlist-checks: $(ECO3_STAMP) fast-eco-synth
	$(MAKE) --no-print-directory RESULTS=$(FAST_RESULTS) SYNTH_DIR=$(FAST_SYNTH_DIR) SYNTH_NETLIST=$(FAST_SYNTH_NETLIST) \
	  LAST_DATABASE=$(FAST_ECO_RESULTS)/6_final.odb CHECK_DIR=$(FAST_ECO_CHECK_DIR) EQUIV_DESIGN=$(ECO3_DESIGN) \
	  EQUIV_HINTS=$(FAST_ECO_SYNTH_DIR)/stages EQUIV_REGISTERS=paired EQUIV_REFERENCE=$(FAST_ECO_SYNTH_NETLIST) EQUIV_LOCKUP_LATCHES=scan_lockup scan-shift equivalence

FAST_ECO_FLIPPED := $(FAST_ECO_CHECK_DIR)/flipped/6_final.v
fast-eco-equivalence-bad: fast-eco-netlist-checks
	mkdir -p $(dir $(FAST_ECO_FLIPPED))
	python3 $(PROJECT_ROOT)/tests/cases/flip_gate.py $(FAST_ECO_CHECK_DIR)/6_final.v $(FAST_ECO_FLIPPED) \
	  fast_eco_takeover0_command_valid_masked_n_1
	$(MAKE) --no-print-directory RESULTS=$(FAST_RESULTS) SYNTH_DIR=$(FAST_SYNTH_DIR) SYNTH_NETLIST=$(FAST_SYNTH_NETLIST) \
	  LAST_DATABASE=$(FAST_ECO_RESULTS)/6_final.odb CHECK_DIR=$(dir $(FAST_ECO_FLIPPED)) LAST_NETLIST=$(FAST_ECO_FLIPPED) \
	  EQUIV_DESIGN=$(ECO3_DESIGN) EQUIV_HINTS=$(FAST_ECO_SYNTH_DIR)/stages EQUIV_REGISTERS=paired EQUIV_REFERENCE=$(FAST_ECO_SYNTH_NETLIST) EQUIV_LOCKUP_LATCHES=scan_lockup equivalence \
	  > $(FAST_ECO_CHECK_DIR)/flipped.log 2>&1; status=$$?; grep -E '^equivalence' $(FAST_ECO_CHECK_DIR)/flipped.log; \
	  test $$status -ne 0 && grep -Eq 'against the RTL of $(ECO3_DESIGN) through its synthesis, register by register, exit 1 after' $(FAST_ECO_CHECK_DIR)/flipped.log

FAST_ECO_SCRIPTS := fast-eco-check-place fast-eco-banned-check fast-eco-vt-mix fast-eco-clock-tree eco3-xcheck fast-eco-netlist-checks \
  fast-eco-equivalence-bad
fast-eco-signoff-scripts:
	failed=""; for target in $(FAST_ECO_SCRIPTS); do \
	  echo "=== $$target"; $(MAKE) --no-print-directory -j3 $$target || failed="$$failed $$target"; \
	done; echo "fast takeover ECO sign-off scripts failed:$${failed:- none}"; test -z "$$failed"

fast-eco-image:
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(FAST_ECO_RESULTS)/6_final.def IMAGE_PNG=$(FAST_ECO_DIR)/layout_fast_eco.png IMAGE_WIDTH=700 \
	  IMAGE_ROUTED=1 IMAGE_HIGHLIGHT=$(FAST_ECO_RESULTS)/fast_eco_added.txt IMAGE_HIGHLIGHT_NAME=ECO klayout -zz -r $(PROJECT_ROOT)/scripts/layout_image.py
