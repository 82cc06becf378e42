# hand-off views of the newest build whose routed database exists: the functional ECO (release 1.1),
# else the kit-update ECO, else the original build; HANDOFF_VARIANT=base, eco, eco2, fast, eco3 or fast_eco chooses one
HANDOFF_VARIANT ?= $(firstword $(foreach variant,eco2 eco,$(if $(wildcard $(FLOW_WORK)/results/asap7/kasai_exa/$(variant)/6_final.odb),$(variant))) base)
HANDOFF_RESULTS := $(FLOW_WORK)/results/asap7/kasai_exa/$(HANDOFF_VARIANT)
HANDOFF_DATABASE := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_DIR := $(BUILD)/handoff/$(HANDOFF_VARIANT)
HANDOFF_WORK := $(HANDOFF_DIR)/work

# layer RC and extraction rules of the build: the run-time copy of the kit for the builds on the
# updated kit, or the installed platform
HANDOFF_KIT ?= $(if $(filter eco eco2 eco3 fast fast_eco,$(HANDOFF_VARIANT)),$(KIT_PLATFORM),$(PLATFORM_DIR))
HANDOFF_RULES = $(HANDOFF_KIT)/rcx_patterns.rules

# source constraints of each mode; the fast builds have a function mode of their own, and the
# release 1.5 builds a shift mode that times scan_en, whose views carry the scan pins' arcs
HANDOFF_SCAN_ARCS := $(filter eco3 fast_eco,$(HANDOFF_VARIANT))
HANDOFF_SOURCE_SDC_func = $(PROJECT_ROOT)/constraints/$(if $(filter fast fast_eco,$(HANDOFF_VARIANT)),kasai_exa_fast_func.sdc,kasai_exa_func.sdc)
HANDOFF_SOURCE_SDC_shift = $(PROJECT_ROOT)/constraints/$(if $(HANDOFF_SCAN_ARCS),kasai_exa_takeover_shift.sdc,kasai_exa_shift.sdc)

# cell and memory timing, unchanged by the kit update
handoff_liberty = $(sort $(wildcard $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
HANDOFF_LIBERTY_slow := $(call handoff_liberty,SS)
HANDOFF_LIBERTY_fast := $(call handoff_liberty,FF)
export HANDOFF_LIBERTY_slow HANDOFF_LIBERTY_fast

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/kasai_exa,.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)
HANDOFF_CHECKS := $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF_WORK)/check_$(mode)_$(corner).log))

.PHONY: handoff handoff-sdc-check handoff-sdc-check-bad

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) handoff-sdc-check-bad $(if $(HANDOFF_SCAN_ARCS),handoff-liberty-arcs handoff-liberty-arcs-bad)
	cd $(HANDOFF_DIR) && { \
	  echo "# kasai_exa hand-off views of the $(HANDOFF_VARIANT) build at $$(git -C $(PROJECT_ROOT) rev-parse --short HEAD)"; \
	  echo "# from $(HANDOFF_DATABASE)"; \
	  sha256sum $(notdir $(HANDOFF_VIEWS)); } > kasai_exa.manifest
	ls -l $(HANDOFF_DIR)
	$(if $(filter fast fast_eco eco3,$(HANDOFF_VARIANT)),$(MAKE) --no-print-directory FAST_HANDOFF_LEF=$(HANDOFF_DIR)/kasai_exa.lef \
	  fast-lef-compare fast-lef-compare-bad)

# the views follow the routed database by its content, and never start a build of it
HANDOFF_INPUTS := $(HANDOFF_WORK)/database.sha256
$(HANDOFF_INPUTS): always
	@test -f $(HANDOFF_DATABASE) && test -f $(HANDOFF_RESULTS)/6_final.gds || \
	  { echo "the $(HANDOFF_VARIANT) build has no routed database and GDS in $(HANDOFF_RESULTS)"; exit 1; }
	@mkdir -p $(@D); sha256sum $(HANDOFF_DATABASE) $(HANDOFF_RESULTS)/6_final.gds > $@.new$$$$; \
	  if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi

# one session of the layout tool, its log in the work folder
define handoff_session
	@test -f $(HANDOFF_KIT)/setRC.tcl && test -f $(HANDOFF_RULES) || \
	  { echo "no kit for the $(HANDOFF_VARIANT) build in '$(HANDOFF_KIT)': give HANDOFF_KIT"; exit 1; }
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_KIT=$(HANDOFF_KIT) $(1) \
	  $(PNR_CMD) $(PROJECT_ROOT)/flow/$(2) > $(HANDOFF_WORK)/$(3).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(3).log; exit 1; }
endef

# parasitics: one set of rules serves both corners on this kit
$(HANDOFF_DIR)/kasai_exa_%.spef: $(HANDOFF_INPUTS) flow/handoff_parasitics.tcl
	$(call handoff_session,HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_SPEF=$@,handoff_parasitics.tcl,parasitics_$*)

# constraints of each mode, resolved on the routed database with both corners loaded
$(HANDOFF_DIR)/kasai_exa_%.sdc: $(HANDOFF_DIR)/kasai_exa_slow.spef $(HANDOFF_DIR)/kasai_exa_fast.spef $(SDC_FILES) $(HANDOFF_SOURCE_SDC_func) $(HANDOFF_SOURCE_SDC_shift) \
  flow/handoff_sdc.tcl
	$(call handoff_session,HANDOFF_MODE=$* HANDOFF_SOURCE_SDC=$(HANDOFF_SOURCE_SDC_$*) HANDOFF_SDC=$@,handoff_sdc.tcl,sdc_$*)

# timing views in function mode, one session for each corner, since a session with several
# corners loaded gives the fast view the slow clock to output
$(HANDOFF_WORK)/func_model.sdc $(HANDOFF_WORK)/func_drivers.sdc &: $(HANDOFF_DIR)/kasai_exa_func.sdc
	grep -v '^set_driving_cell' $< > $(HANDOFF_WORK)/func_model.sdc
	grep '^set_driving_cell' $< > $(HANDOFF_WORK)/func_drivers.sdc

ifeq ($(HANDOFF_SCAN_ARCS),)
$(HANDOFF_DIR)/kasai_exa_%.lib: $(HANDOFF_DIR)/kasai_exa_%.spef $(HANDOFF_WORK)/func_model.sdc $(HANDOFF_WORK)/func_drivers.sdc flow/handoff.tcl
	$(call handoff_session,HANDOFF_CORNER=$* HANDOFF_SPEF=$< \
	  HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/func_model.sdc HANDOFF_DRIVER_SDC=$(HANDOFF_WORK)/func_drivers.sdc \
	  HANDOFF_REPORT=$(HANDOFF_DIR)/kasai_exa_$*_ports.rpt,handoff.tcl,liberty_$*)
else
# each corner's model is the function view with the scan pins' arcs of the shift view, each view
# written in a session of its own, as for the derivative
$(HANDOFF_WORK)/func/kasai_exa_%.lib: $(HANDOFF_DIR)/kasai_exa_%.spef $(HANDOFF_WORK)/func_model.sdc $(HANDOFF_WORK)/func_drivers.sdc flow/handoff.tcl
	mkdir -p $(@D)
	$(call handoff_session,HANDOFF_DIR=$(@D) HANDOFF_CORNER=$* HANDOFF_SPEF=$< \
	  HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/func_model.sdc HANDOFF_DRIVER_SDC=$(HANDOFF_WORK)/func_drivers.sdc \
	  HANDOFF_REPORT=$(HANDOFF_DIR)/kasai_exa_$*_ports.rpt,handoff.tcl,liberty_$*)
$(HANDOFF_WORK)/shift_model.sdc: $(HANDOFF_DIR)/kasai_exa_shift.sdc
	grep -v '^set_driving_cell' $< > $@
$(HANDOFF_WORK)/shift/kasai_exa_%.lib: $(HANDOFF_DIR)/kasai_exa_%.spef $(HANDOFF_WORK)/shift_model.sdc flow/handoff_shift.tcl
	mkdir -p $(@D)
	$(call handoff_session,HANDOFF_CORNER=$* HANDOFF_SPEF=$< HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/shift_model.sdc HANDOFF_LIB=$@,handoff_shift.tcl,liberty_shift_$*)
$(HANDOFF_DIR)/kasai_exa_%.lib: $(HANDOFF_WORK)/func/kasai_exa_%.lib $(HANDOFF_WORK)/shift/kasai_exa_%.lib scripts/liberty_merge.py scripts/liberty_arcs.py
	$(QUAD_LIBERTY_MERGE) $(wordlist 1,2,$^) $@ $(QUAD_SCAN_PINS)
.SECONDARY: $(foreach corner,slow fast,$(HANDOFF_WORK)/func/kasai_exa_$(corner).lib $(HANDOFF_WORK)/shift/kasai_exa_$(corner).lib)
endif

# a setup and a hold arc on every synchronous input, the scan pins included; the function view alone
# must fail on scan_en
.PHONY: handoff-liberty-arcs handoff-liberty-arcs-bad
handoff-liberty-arcs: $(HANDOFF_DIR)/kasai_exa_slow.lib $(HANDOFF_DIR)/kasai_exa_fast.lib
	$(QUAD_LIBERTY_ARCS) $^
handoff-liberty-arcs-bad: $(HANDOFF_WORK)/func/kasai_exa_slow.lib
	$(QUAD_LIBERTY_ARCS) $< > $(HANDOFF_WORK)/arcs_bad.log; status=$$?; grep -E '^(FAIL|  scan_en)' $(HANDOFF_WORK)/arcs_bad.log; \
	  test $$status -ne 0 && grep -q '^  scan_en has no setup and no hold arc$$' $(HANDOFF_WORK)/arcs_bad.log

$(HANDOFF_DIR)/kasai_exa.lef $(HANDOFF_DIR)/kasai_exa.v &: $(HANDOFF_INPUTS) flow/handoff_abstract.tcl
	$(call handoff_session,,handoff_abstract.tcl,abstract)

$(HANDOFF_DIR)/kasai_exa.gds: $(HANDOFF_INPUTS)
	cp $(HANDOFF_RESULTS)/6_final.gds $@

# every hand-off SDC must read alone at each corner, against the hand-off netlist, in the
# open timer rather than the tool that wrote it
HANDOFF_CHECK = CHECK_DESIGN=kasai_exa sta -no_splash -no_init -exit $(PROJECT_ROOT)/scripts/check_handoff_sdc.tcl
handoff-sdc-check: $(HANDOFF_CHECKS)
$(HANDOFF_WORK)/check_%.log: $(HANDOFF_DIR)/kasai_exa_func.sdc $(HANDOFF_DIR)/kasai_exa_shift.sdc $(HANDOFF_DIR)/kasai_exa.v scripts/check_handoff_sdc.tcl
	CHECK_SDC=$(HANDOFF_DIR)/kasai_exa_$(word 1,$(subst _, ,$*)).sdc CHECK_LIBERTY="$$HANDOFF_LIBERTY_$(word 2,$(subst _, ,$*))" \
	  CHECK_NETLIST=$(HANDOFF_DIR)/kasai_exa.v $(HANDOFF_CHECK) > $@.run 2>&1; status=$$?; echo "$*:"; grep -E '^(PASS|FAIL|  line)' $@.run; \
	  test $$status -eq 0 && mv $@.run $@

# the check must reject an SDC with a fault of each kind, and name each of them; any netlist
# of the block serves, so HANDOFF_CHECK_NETLIST can name the synthesized one where no routed
# database exists
HANDOFF_CHECK_NETLIST ?= $(HANDOFF_DIR)/kasai_exa.v
handoff-sdc-check-bad: $(HANDOFF_CHECK_NETLIST)
	mkdir -p $(HANDOFF_WORK)
	CHECK_SDC=$(PROJECT_ROOT)/tests/cases/handoff_unresolved.sdc CHECK_LIBERTY="$$HANDOFF_LIBERTY_slow" \
	  CHECK_NETLIST=$(HANDOFF_CHECK_NETLIST) $(HANDOFF_CHECK) > $(HANDOFF_WORK)/check_bad.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|  line)' $(HANDOFF_WORK)/check_bad.log; \
	  test $$status -ne 0 && grep -q '^FAIL sources' $(HANDOFF_WORK)/check_bad.log \
	  && grep -q '^FAIL procedures' $(HANDOFF_WORK)/check_bad.log && grep -q '^FAIL values' $(HANDOFF_WORK)/check_bad.log \
	  && grep -q 'desc_data\[1024\] matches nothing' $(HANDOFF_WORK)/check_bad.log \
	  && grep -q 'port_ready.*matches nothing' $(HANDOFF_WORK)/check_bad.log
