.PHONY: eco2-source eco2-synth eco2-gates eco2 eco2-banned-check eco2-check-place eco2-vt-mix eco2-clock-tree \
  eco2-netlist-checks eco2-equivalence-bad eco2-signoff-scripts

# functional ECO (release 1.1): the patch applied to a copy of the RTL and bench, the copy's
# synthesis for the proofs, and gates on named registers of the kit-update build's routed database
ECO2_DIR := $(BUILD)/eco2
ECO2_SOURCE := $(ECO2_DIR)/source
ECO2_PATCH := eco/r51.patch
ECO2_DESIGN := eco/design.json
ECO2_RTL_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))'))
ECO2_COPIED := $(ECO2_SOURCE)/copied
ECO2_STAMP := $(ECO2_DIR)/patched.sha256

# the copy's files take the patch's date, so that a copy made again does not look newer than the
# builds that follow it; its content stamp starts those builds
eco2-source: $(ECO2_STAMP)
$(ECO2_DIR)/source.sha256: $(ECO2_PATCH) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) always
	@$(CONTENT_STAMP)
$(ECO2_COPIED): $(ECO2_DIR)/source.sha256
	rm -rf $(ECO2_SOURCE) && mkdir -p $(ECO2_SOURCE)
	cp -r rtl tb $(ECO2_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(ECO2_SOURCE) < $(ECO2_PATCH)
	find $(ECO2_SOURCE) -type f -exec touch -r $(ECO2_PATCH) {} +
	touch $@
$(ECO2_STAMP): $(ECO2_COPIED)
	@cat $(ECO2_RTL_FILES) | sha256sum > $@.new$$$$; if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi

# synthesis of the patched copy: the reference netlist of the sign-off's proofs
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/kasai_exa.v
eco2-synth: $(ECO2_STAMP)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)"
	test -s $(ECO2_SYNTH_NETLIST)

# gate patches: each change as cells of the updated kit, and the registers that its inputs read
ECO2_GATES := $(ECO2_DIR)/gates
ECO2_ELABORATED := $(ECO2_GATES)/exa_pipe.json
ECO2_PATCHES := $(foreach pipe,0 1,$(ECO2_GATES)/own_entry_pipe$(pipe).tcl) $(ECO2_GATES)/version.tcl
ECO2_GATE_LIBS := $(sort $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_SLVT_SS_nldm_*.lib*)))
ECO2_GATE_DONT_USE = $(DONT_USE_CELLS) $$(cat $(KIT_BANNED))
ECO2_PACKAGE = $(filter %/exa_pkg.sv,$(ECO2_RTL_FILES))

eco2-gates: $(ECO2_PATCHES)

$(ECO2_GATES)/own_entry.v: $(ECO2_STAMP) eco/exa_own_entry_eco.sv eco/own_entry_ports.svh eco/own_entry_instance.svh eco/gates.sdc \
  $(KIT_BANNED)
	mkdir -p $(ECO2_GATES)
	$(call synth_gates,exa_own_entry_eco,$(ECO2_PACKAGE) $(ECO2_SOURCE)/rtl/exa_own_entry.sv $(PROJECT_ROOT)/eco/exa_own_entry_eco.sv,$@)
$(ECO2_GATES)/version.v: $(ECO2_STAMP) eco/exa_version_eco.sv eco/gates.sdc $(KIT_BANNED)
	mkdir -p $(ECO2_GATES)
	$(call synth_gates,exa_version_eco,$(ECO2_PACKAGE) $(PROJECT_ROOT)/eco/exa_version_eco.sv,$@)

# registers behind the instance of the own entry logic, from the elaborated pipeline
ECO2_ELABORATE = read_slang $(filter-out %/kasai_exa.sv,$(ECO2_RTL_FILES)) $(addprefix $(PROJECT_ROOT)/tb/models/,ICGx1_ASAP7_75t_L.sv \
  fakeram_256x64.sv fakeram_256x128.sv) --top exa_pipe --keep-hierarchy; hierarchy -top exa_pipe; proc; opt_clean
$(ECO2_ELABORATED): $(ECO2_STAMP)
	mkdir -p $(ECO2_GATES)
	yosys -q -p '$(ECO2_ELABORATE); write_json $@' > $(ECO2_GATES)/elaborate.log 2>&1 || (tail $(ECO2_GATES)/elaborate.log; false)
$(ECO2_GATES)/own_entry_inputs.txt: $(ECO2_ELABORATED) scripts/eco_port_map.py eco/own_entry_inputs.txt
	python3 scripts/eco_port_map.py --json $< --module exa_pipe --instance u_own --output $@.new
	cat $@.new eco/own_entry_inputs.txt > $@ && rm $@.new

$(ECO2_GATES)/own_entry_pipe%.tcl: $(ECO2_GATES)/own_entry.v $(ECO2_GATES)/own_entry_inputs.txt eco/own_entry_outputs.txt scripts/eco_gates.py
	python3 scripts/eco_gates.py --netlist $< --inputs $(ECO2_GATES)/own_entry_inputs.txt --outputs eco/own_entry_outputs.txt \
	  --scope 'g_pipe[$*].u_pipe.' --prefix eco2_own$*_ --output $@
$(ECO2_GATES)/version.tcl: $(ECO2_GATES)/version.v eco/version_inputs.txt eco/version_outputs.txt scripts/eco_gates.py
	python3 scripts/eco_gates.py --netlist $< --inputs eco/version_inputs.txt --outputs eco/version_outputs.txt \
	  --scope 'u_config.' --prefix eco2_version_ --output $@

# the stage on the kit-update build's routed database, in a flow variant of its own
ECO2_VARIANT := eco2
ECO2_RESULTS := $(ECO_WORK)/results/asap7/kasai_exa/$(ECO2_VARIANT)
ECO2_DATABASE := $(ECO_RESULTS)/6_final.odb
ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO2_VARIANT) \
  PLATFORM_DIR=$(KIT_PLATFORM) FLOORPLAN_SIZE_MK=$(FLOORPLAN_SIZE_MK) NUM_CORES=$(ECO_THREADS) OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS="$(DONT_USE_CELLS) $$(cat $(KIT_BANNED))" SYNTH_NETLIST_FILES=$(SYNTH_NETLIST)

$(ECO2_DATABASE):
	$(MAKE) --no-print-directory eco

# sign-off's own extraction of the start layout, which the stage's timing reads so as to agree with it
ECO2_START_SIGNOFF := $(ECO2_DIR)/start_signoff
ECO2_START_PARASITICS := $(ECO2_START_SIGNOFF)/parasitics
$(ECO2_START_PARASITICS)/SS.spef: $(ECO2_DATABASE) signoff/kasai_exa_eco.toml
	mkdir -p $(ECO2_DIR)
	signoff run signoff/kasai_exa_eco.toml --only parasitics --out $(ECO2_START_SIGNOFF) > $(ECO2_DIR)/start_signoff.log 2>&1; \
	  status=$$?; tail -n 2 $(ECO2_DIR)/start_signoff.log; test $$status -le 1
	for corner in SS TT FF; do test -s $(ECO2_START_PARASITICS)/$$corner.spef || exit 1; done

# setup margin of the stage's repair, which times the patch from placement estimates
ECO2_SETUP_MARGIN := 10

eco2: $(ECO2_RESULTS)/6_final.gds

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_DATABASE) $(ECO2_START_PARASITICS)/SS.spef $(ECO2_PATCHES) flow/gate_eco.tcl flow/eco_util.tcl \
  flow/eco_signoff_timing.tcl $(ECO_FASTROUTE) $(SDC_FILES)
	mkdir -p $(ECO2_RESULTS)
	$(ECO_ENV) GATE_ECO_NAME=eco2 GATE_ECO_DATABASE=$(ECO2_DATABASE) GATE_ECO_RESULTS=$(ECO2_RESULTS) GATE_ECO_PLACED_REPAIR=1 GATE_ECO_ROUNDS=2 \
	  GATE_ECO_SDC=$(PROJECT_ROOT)/constraints/kasai_exa_func.sdc GATE_ECO_FASTROUTE=$(ECO_FASTROUTE) \
	  GATE_ECO_PATCHES="$(ECO2_PATCHES)" GATE_ECO_START_PARASITICS=$(ECO2_START_PARASITICS) \
	  GATE_ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) GATE_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS) $(PROJECT_ROOT)/flow/gate_eco.tcl \
	  > $(ECO2_RESULTS)/eco2.log 2>&1 || (tail -n 30 $(ECO2_RESULTS)/eco2.log; rm -f $@; false)
	grep -E '^TIMING' $(ECO2_RESULTS)/eco2_timing.rpt

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb
	$(ECO2_ORFS) do-6_report do-gds
	test -s $(ECO2_RESULTS)/6_final.def && test -s $(ECO2_RESULTS)/6_final.spef && test -s $@

# the project's checks on the functional ECO's layout, and on its gate patches before the stage
ECO2_CHECK_DIR = $(FLOW_WORK)/checks_eco2
eco2-banned-check: $(KIT_BANNED)
	$(PROJECT_ROOT)/scripts/banned_cells $(KIT_BANNED) $(ECO2_RESULTS)/6_final.v
.PHONY: eco2-flow-gates
eco2-flow-gates:
	$(call flow_report,$(ECO2_RESULTS)/6_final.odb,$(PROJECT_ROOT)/constraints/kasai_exa_func.sdc,$(PROJECT_ROOT)/constraints/kasai_exa_shift.sdc,$(ECO2_RESULTS)/eco2_route_drc.rpt,$(ECO2_RESULTS)/gates.rpt,$(KIT_PLATFORM),$(ECO2_START_PARASITICS),$(call gate_eco_changed_spef,$(ECO2_RESULTS),eco2))
	$(PROJECT_ROOT)/scripts/flow_gates $(ECO2_RESULTS)/gates.rpt $(PROJECT_ROOT)/signoff/pending kasai_exa_eco2
.PHONY: eco2-gates-banned-check
eco2-gates-banned-check: $(ECO2_PATCHES)
	for netlist in $(ECO2_GATES)/own_entry.v $(ECO2_GATES)/version.v; do \
	  $(PROJECT_ROOT)/scripts/banned_cells $(KIT_BANNED) $$netlist || exit 1; done
eco2-check-place:
	CHECK_STAGE=place CHECK_DEF=$(ECO2_RESULTS)/6_final.def $(CHECK)
eco2-vt-mix:
	$(PROJECT_ROOT)/scripts/vt_mix $(ECO2_RESULTS)/6_final.def
eco2-clock-tree:
	$(MAKE) --no-print-directory RESULTS=$(ECO2_RESULTS) CLOCK_DIR=$(FLOW_WORK)/clock_eco2 clock-tree
# the ECO netlist against the patched RTL, and its scan chains
eco2-netlist-checks: $(ECO2_STAMP) eco2-synth
	$(MAKE) --no-print-directory LAST_DATABASE=$(ECO2_RESULTS)/6_final.odb CHECK_DIR=$(ECO2_CHECK_DIR) \
	  EQUIV_DESIGN=$(ECO2_DESIGN) EQUIV_HINTS=$(ECO2_SYNTH_DIR)/stages scan-shift equivalence
# the same proof must not pass a copy of the ECO netlist whose version gate is turned from an OR
# into an AND: the proof must run to its end and give a difference (exit 1) or no answer (exit 2).
# It can take the proof's whole budget of 30 minutes, so make signoff leaves it out
ECO2_FLIPPED := $(ECO2_CHECK_DIR)/flipped/6_final.v
eco2-equivalence-bad: eco2-netlist-checks
	mkdir -p $(dir $(ECO2_FLIPPED))
	python3 $(PROJECT_ROOT)/tests/cases/flip_gate.py $(ECO2_CHECK_DIR)/6_final.v $(ECO2_FLIPPED) \
	  eco2_version_version_d_new_1
	$(MAKE) --no-print-directory LAST_DATABASE=$(ECO2_RESULTS)/6_final.odb CHECK_DIR=$(dir $(ECO2_FLIPPED)) \
	  LAST_NETLIST=$(ECO2_FLIPPED) EQUIV_DESIGN=$(ECO2_DESIGN) EQUIV_HINTS=$(ECO2_SYNTH_DIR)/stages equivalence \
	  > $(ECO2_CHECK_DIR)/flipped.log 2>&1; status=$$?; grep -E '^equivalence' $(ECO2_CHECK_DIR)/flipped.log; \
	  test $$status -ne 0 && grep -Eq 'against the RTL of $(ECO2_DESIGN), exit [12] after' $(ECO2_CHECK_DIR)/flipped.log

ECO2_SCRIPTS := eco2-check-place eco2-banned-check eco2-vt-mix eco2-clock-tree eco2-netlist-checks
eco2-signoff-scripts:
	failed=""; for target in $(ECO2_SCRIPTS); do \
	  echo "=== $$target"; $(MAKE) --no-print-directory -j3 $$target || failed="$$failed $$target"; \
	done; echo "functional ECO sign-off scripts failed:$${failed:- none}"; test -z "$$failed"

# picture of the functional ECO's layout, its added cells in black
.PHONY: eco2-image
eco2-image:
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(ECO2_RESULTS)/6_final.def IMAGE_PNG=$(FLOW_WORK)/layout_eco2.png IMAGE_WIDTH=700 \
	  IMAGE_ROUTED=1 IMAGE_HIGHLIGHT=$(ECO2_RESULTS)/eco2_added.txt IMAGE_HIGHLIGHT_NAME=ECO klayout -zz -r $(PROJECT_ROOT)/scripts/layout_image.py
