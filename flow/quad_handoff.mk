.PHONY: quad-handoff quad-handoff-clock quad-handoff-pin-order quad-handoff-pin-order-bad quad-handoff-sdc-check \
  quad-handoff-sdc-check-bad quad-handoff-liberty-check quad-handoff-liberty-check-bad quad-handoff-liberty-arcs

# hand-off views of the four-pipeline derivative: the routed top with the four blocks merged, its
# models at three corners, and the block's own views copied beside them
QUAD_HANDOFF_DIR := $(BUILD)/handoff/quad
QUAD_HANDOFF_WORK := $(QUAD_HANDOFF_DIR)/work
QUAD_HANDOFF_DATABASE := $(QUAD_TOP_RESULTS)/6_final.odb
QUAD_HANDOFF_CORNERS := SS TT FF
QUAD_HANDOFF_THREADS := 2
QUAD_HANDOFF_PNR = $(PNR_EXE) -exit -no_init -threads $(QUAD_HANDOFF_THREADS)
QUAD_HANDOFF_RULES = $(KIT_PLATFORM)/rcx_patterns.rules
QUAD_HANDOFF_RELEASED_LEF ?= $(BUILD)/handoff/eco2/kasai_exa.lef

# cells and SRAMs of the kit's run-time copy, and the block's model, at one corner
quad_handoff_liberty = $(call quad_pipe_liberty,$(1)) $(QUAD_VIEWS)/exa_pipe_$(1).lib

QUAD_HANDOFF_TOP := $(addprefix $(QUAD_HANDOFF_DIR)/kasai_exa,.gds .lef .v _func.sdc _shift.sdc \
  $(foreach corner,$(QUAD_HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
QUAD_HANDOFF_REPORTS := $(foreach corner,$(QUAD_HANDOFF_CORNERS),$(addprefix $(QUAD_HANDOFF_DIR)/kasai_exa_$(corner),_ports.rpt _clock.rpt))
QUAD_HANDOFF_BLOCK_FILES := $(addprefix exa_pipe,.lef .gds .v $(foreach corner,$(QUAD_HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
QUAD_HANDOFF_BLOCK := $(addprefix $(QUAD_HANDOFF_DIR)/,$(QUAD_HANDOFF_BLOCK_FILES))
QUAD_HANDOFF_CHECKS := $(foreach mode,func shift,$(foreach corner,$(QUAD_HANDOFF_CORNERS),$(QUAD_HANDOFF_WORK)/check_$(mode)_$(corner).log))

quad-handoff: $(QUAD_HANDOFF_TOP) $(QUAD_HANDOFF_BLOCK) $(QUAD_HANDOFF_REPORTS) $(QUAD_HANDOFF_CHECKS)
	failed=""; for target in quad-handoff-sdc-check-bad quad-handoff-pin-order quad-handoff-pin-order-bad \
	  quad-handoff-liberty-check quad-handoff-liberty-check-bad quad-handoff-liberty-arcs quad-liberty-arcs-bad; do \
	  echo "=== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; echo "hand-off checks failed:$${failed:- none}"; test -z "$$failed"
	cd $(QUAD_HANDOFF_DIR) && { \
	  echo "# kasai_exa four-pipeline derivative (release 1.4) hand-off views at $$(git -C $(PROJECT_ROOT) rev-parse --short HEAD)"; \
	  echo "# top from $(QUAD_HANDOFF_DATABASE)"; \
	  echo "# block from $(QUAD_VIEWS)"; \
	  sha256sum $(notdir $(QUAD_HANDOFF_TOP) $(QUAD_HANDOFF_BLOCK) $(QUAD_HANDOFF_REPORTS)); } > kasai_exa.manifest
	ls -l $(QUAD_HANDOFF_DIR)

# the views follow the routed top and the block's views by content, and never start a build of either
QUAD_HANDOFF_TOP_INPUTS := $(QUAD_HANDOFF_WORK)/top.sha256
QUAD_HANDOFF_BLOCK_INPUTS := $(QUAD_HANDOFF_WORK)/block.sha256
define quad_handoff_inputs
	@for file in $(1); do test -f $$file || { echo "no $$file: $(2)"; exit 1; }; done
	@mkdir -p $(@D); sha256sum $(1) > $@.new$$$$; if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi
endef
$(QUAD_HANDOFF_TOP_INPUTS): always
	$(call quad_handoff_inputs,$(QUAD_HANDOFF_DATABASE) $(QUAD_TOP_RESULTS)/6_final.gds,the derivative's top is not routed)
$(QUAD_HANDOFF_BLOCK_INPUTS): always
	$(call quad_handoff_inputs,$(addprefix $(QUAD_VIEWS)/,$(QUAD_HANDOFF_BLOCK_FILES)),the block's views are not written)

# one session of the layout tool on the routed top, its log in the work folder
define quad_handoff_session
	@test -f $(KIT_PLATFORM)/setRC.tcl && test -f $(QUAD_HANDOFF_RULES) || \
	  { echo "no run-time copy of the kit in $(KIT_PLATFORM)"; exit 1; }
	mkdir -p $(QUAD_HANDOFF_WORK)
	HANDOFF_DATABASE=$(QUAD_HANDOFF_DATABASE) HANDOFF_DIR=$(QUAD_HANDOFF_DIR) HANDOFF_KIT=$(KIT_PLATFORM) $(1) \
	  $(QUAD_HANDOFF_PNR) $(PROJECT_ROOT)/flow/$(2) > $(QUAD_HANDOFF_WORK)/$(3).log 2>&1 || { tail -n 20 $(QUAD_HANDOFF_WORK)/$(3).log; exit 1; }
endef

$(QUAD_HANDOFF_DIR)/kasai_exa.gds: $(QUAD_HANDOFF_TOP_INPUTS)
	cp $(QUAD_TOP_RESULTS)/6_final.gds $@

$(QUAD_HANDOFF_DIR)/kasai_exa.lef $(QUAD_HANDOFF_DIR)/kasai_exa.v &: $(QUAD_HANDOFF_TOP_INPUTS) flow/handoff_abstract.tcl
	$(call quad_handoff_session,,handoff_abstract.tcl,abstract)

$(QUAD_HANDOFF_BLOCK): $(QUAD_HANDOFF_DIR)/exa_pipe%: $(QUAD_HANDOFF_BLOCK_INPUTS)
	cp $(QUAD_VIEWS)/exa_pipe$* $@

# one extraction serves every corner on this kit; each corner keeps a file of its own name
$(QUAD_HANDOFF_WORK)/kasai_exa.spef: $(QUAD_HANDOFF_TOP_INPUTS) flow/handoff_parasitics.tcl
	$(call quad_handoff_session,HANDOFF_RULES=$(QUAD_HANDOFF_RULES) HANDOFF_SPEF=$@,handoff_parasitics.tcl,parasitics)
$(foreach corner,$(QUAD_HANDOFF_CORNERS),$(QUAD_HANDOFF_DIR)/kasai_exa_$(corner).spef): $(QUAD_HANDOFF_WORK)/kasai_exa.spef
	cp $< $@

# constraints of each mode resolved on the routed top with the slow and fast corners loaded, the
# blocks by their own views; the session reads its parasitics under the corners' released names
$(QUAD_HANDOFF_DIR)/kasai_exa_func.sdc $(QUAD_HANDOFF_DIR)/kasai_exa_shift.sdc: $(QUAD_HANDOFF_DIR)/kasai_exa_%.sdc: \
  $(QUAD_HANDOFF_WORK)/kasai_exa.spef $(QUAD_HANDOFF_BLOCK_INPUTS) $(QUAD_TOP_SDCS) flow/handoff_sdc.tcl
	ln -sf kasai_exa.spef $(QUAD_HANDOFF_WORK)/kasai_exa_slow.spef
	ln -sf kasai_exa.spef $(QUAD_HANDOFF_WORK)/kasai_exa_fast.spef
	$(call quad_handoff_session,HANDOFF_DIR=$(QUAD_HANDOFF_WORK) HANDOFF_MODE=$* \
	  HANDOFF_SOURCE_SDC=$(PROJECT_ROOT)/constraints/kasai_exa_quad_$*.sdc HANDOFF_SDC=$@ \
	  HANDOFF_LIBERTY_slow="$(call quad_handoff_liberty,SS)" HANDOFF_LIBERTY_fast="$(call quad_handoff_liberty,FF)",handoff_sdc.tcl,sdc_$*)

# timing models of each mode, one session a mode and corner, from constraints without the ports'
# driving cell; the function view's session also writes the port report
$(QUAD_HANDOFF_WORK)/func_model.sdc $(QUAD_HANDOFF_WORK)/func_drivers.sdc &: $(QUAD_HANDOFF_DIR)/kasai_exa_func.sdc
	grep -v '^set_driving_cell' $< > $(QUAD_HANDOFF_WORK)/func_model.sdc
	grep '^set_driving_cell' $< > $(QUAD_HANDOFF_WORK)/func_drivers.sdc
$(QUAD_HANDOFF_WORK)/shift_model.sdc: $(QUAD_HANDOFF_DIR)/kasai_exa_shift.sdc
	grep -v '^set_driving_cell' $< > $@

$(foreach corner,$(QUAD_HANDOFF_CORNERS),$(QUAD_HANDOFF_WORK)/func/kasai_exa_$(corner).lib): $(QUAD_HANDOFF_WORK)/func/kasai_exa_%.lib: \
  $(QUAD_HANDOFF_WORK)/kasai_exa.spef $(QUAD_HANDOFF_WORK)/func_model.sdc $(QUAD_HANDOFF_WORK)/func_drivers.sdc $(QUAD_HANDOFF_BLOCK_INPUTS) flow/handoff.tcl
	mkdir -p $(@D)
	$(call quad_handoff_session,HANDOFF_DIR=$(@D) HANDOFF_CORNER=$* HANDOFF_LIBERTY_$*="$(call quad_handoff_liberty,$*)" \
	  HANDOFF_SPEF=$(QUAD_HANDOFF_WORK)/kasai_exa.spef HANDOFF_MODEL_SDC=$(QUAD_HANDOFF_WORK)/func_model.sdc \
	  HANDOFF_DRIVER_SDC=$(QUAD_HANDOFF_WORK)/func_drivers.sdc HANDOFF_REPORT=$(QUAD_HANDOFF_DIR)/kasai_exa_$*_ports.rpt,handoff.tcl,liberty_func_$*)
$(foreach corner,$(QUAD_HANDOFF_CORNERS),$(QUAD_HANDOFF_DIR)/kasai_exa_$(corner)_ports.rpt): $(QUAD_HANDOFF_DIR)/kasai_exa_%_ports.rpt: \
  $(QUAD_HANDOFF_WORK)/func/kasai_exa_%.lib
	test -s $@

$(foreach corner,$(QUAD_HANDOFF_CORNERS),$(QUAD_HANDOFF_WORK)/shift/kasai_exa_$(corner).lib): $(QUAD_HANDOFF_WORK)/shift/kasai_exa_%.lib: \
  $(QUAD_HANDOFF_WORK)/kasai_exa.spef $(QUAD_HANDOFF_WORK)/shift_model.sdc $(QUAD_HANDOFF_BLOCK_INPUTS) flow/handoff_shift.tcl
	mkdir -p $(@D)
	$(call quad_handoff_session,HANDOFF_CORNER=$* HANDOFF_LIBERTY_$*="$(call quad_handoff_liberty,$*)" \
	  HANDOFF_SPEF=$(QUAD_HANDOFF_WORK)/kasai_exa.spef HANDOFF_MODEL_SDC=$(QUAD_HANDOFF_WORK)/shift_model.sdc HANDOFF_LIB=$@,handoff_shift.tcl,liberty_shift_$*)

# each corner's model is the function view with the scan pins' arcs of the shift view, as for the block
$(foreach corner,$(QUAD_HANDOFF_CORNERS),$(QUAD_HANDOFF_DIR)/kasai_exa_$(corner).lib): $(QUAD_HANDOFF_DIR)/kasai_exa_%.lib: \
  $(QUAD_HANDOFF_WORK)/func/kasai_exa_%.lib $(QUAD_HANDOFF_WORK)/shift/kasai_exa_%.lib scripts/liberty_merge.py scripts/liberty_arcs.py
	$(QUAD_LIBERTY_MERGE) $(wordlist 1,2,$^) $@ $(QUAD_SCAN_PINS)

# core_clk insertion at the top's port registers and at the blocks' clock pins, each corner with the
# ports' drivers as the top is signed off
quad-handoff-clock: $(foreach corner,$(QUAD_HANDOFF_CORNERS),$(QUAD_HANDOFF_DIR)/kasai_exa_$(corner)_clock.rpt)
	cat $^
$(foreach corner,$(QUAD_HANDOFF_CORNERS),$(QUAD_HANDOFF_DIR)/kasai_exa_$(corner)_clock.rpt): $(QUAD_HANDOFF_DIR)/kasai_exa_%_clock.rpt: \
  $(QUAD_HANDOFF_WORK)/kasai_exa.spef $(QUAD_HANDOFF_DIR)/kasai_exa_func.sdc $(QUAD_HANDOFF_BLOCK_INPUTS) flow/quad_handoff_clock.tcl
	$(call quad_handoff_session,HANDOFF_CORNER=$* HANDOFF_LIBERTY="$(call quad_handoff_liberty,$*)" \
	  HANDOFF_SPEF=$(QUAD_HANDOFF_WORK)/kasai_exa.spef HANDOFF_SDC=$(QUAD_HANDOFF_DIR)/kasai_exa_func.sdc \
	  HANDOFF_BLOCK_CLOCK=$(QUAD_VIEWS)/exa_pipe_$*_clock.rpt HANDOFF_REPORT=$@,quad_handoff_clock.tcl,clock_$*)

# the south and west pins in release 1.1's order, edge by edge; release 1.1's abstract is written
# from the functional ECO build's routed database where it is missing, as a clean build folder has it
QUAD_PIN_ORDER = python3 $(PROJECT_ROOT)/scripts/pin_order_check.py $(QUAD_HANDOFF_RELEASED_LEF)
.PHONY: quad-handoff-released-lef
quad-handoff-released-lef:
	test -f $(QUAD_HANDOFF_RELEASED_LEF) || $(MAKE) --no-print-directory HANDOFF_VARIANT=eco2 $(BUILD)/handoff/eco2/kasai_exa.lef
quad-handoff-pin-order: $(QUAD_HANDOFF_DIR)/kasai_exa.lef quad-handoff-released-lef
	$(QUAD_PIN_ORDER) $< > $(QUAD_HANDOFF_WORK)/pin_order.log; status=$$?; cat $(QUAD_HANDOFF_WORK)/pin_order.log; test $$status -eq 0

# a copy with two neighbouring south pins swapped must fail, naming both
quad-handoff-pin-order-bad: $(QUAD_HANDOFF_DIR)/kasai_exa.lef quad-handoff-released-lef
	pair=$$(python3 $(PROJECT_ROOT)/tests/cases/lef_swap_pins.py $< $(QUAD_HANDOFF_WORK)/pins_swapped.lef 600) || exit 1; \
	  $(QUAD_PIN_ORDER) $(QUAD_HANDOFF_WORK)/pins_swapped.lef > $(QUAD_HANDOFF_WORK)/pin_order_bad.log; status=$$?; \
	  echo "swapped $$pair"; grep '^FAIL' $(QUAD_HANDOFF_WORK)/pin_order_bad.log; \
	  test $$status -ne 0 && grep -qF "FAIL pin_order/south: $$pair swapped" $(QUAD_HANDOFF_WORK)/pin_order_bad.log

# every hand-off SDC reads alone at each corner against the hand-off netlist, with the block's model
quad-handoff-sdc-check: $(QUAD_HANDOFF_CHECKS)
$(QUAD_HANDOFF_WORK)/check_%.log: $(QUAD_HANDOFF_DIR)/kasai_exa_func.sdc $(QUAD_HANDOFF_DIR)/kasai_exa_shift.sdc $(QUAD_HANDOFF_DIR)/kasai_exa.v \
  $(QUAD_HANDOFF_BLOCK_INPUTS) scripts/check_handoff_sdc.tcl
	CHECK_SDC=$(QUAD_HANDOFF_DIR)/kasai_exa_$(word 1,$(subst _, ,$*)).sdc \
	  CHECK_LIBERTY="$(call quad_handoff_liberty,$(word 2,$(subst _, ,$*)))" CHECK_NETLIST=$(QUAD_HANDOFF_DIR)/kasai_exa.v \
	  $(HANDOFF_CHECK) > $@.run 2>&1; status=$$?; echo "$*:"; grep -E '^(PASS|FAIL|  line)' $@.run; \
	  test $$status -eq 0 && mv $@.run $@

quad-handoff-sdc-check-bad: $(QUAD_HANDOFF_DIR)/kasai_exa.v $(QUAD_HANDOFF_BLOCK_INPUTS)
	CHECK_SDC=$(PROJECT_ROOT)/tests/cases/handoff_unresolved.sdc CHECK_LIBERTY="$(call quad_handoff_liberty,SS)" \
	  CHECK_NETLIST=$< $(HANDOFF_CHECK) > $(QUAD_HANDOFF_WORK)/check_bad.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|  line)' $(QUAD_HANDOFF_WORK)/check_bad.log; \
	  test $$status -ne 0 && grep -q '^FAIL sources' $(QUAD_HANDOFF_WORK)/check_bad.log \
	  && grep -q '^FAIL procedures' $(QUAD_HANDOFF_WORK)/check_bad.log && grep -q '^FAIL values' $(QUAD_HANDOFF_WORK)/check_bad.log \
	  && grep -q 'desc_data\[1024\] matches nothing' $(QUAD_HANDOFF_WORK)/check_bad.log \
	  && grep -q 'port_ready.*matches nothing' $(QUAD_HANDOFF_WORK)/check_bad.log

# each level's models read in the open timer, and the clock to output of every output falls from SS
# to TT to FF, which a view written with a slower corner loaded does not
QUAD_LIBERTY_CHECK = sta -no_splash -no_init -exit $(PROJECT_ROOT)/scripts/check_handoff_liberty.tcl
quad_liberty_views = $(foreach corner,$(QUAD_HANDOFF_CORNERS),$(corner)=$(QUAD_HANDOFF_DIR)/$(1)_$(corner).lib)
define quad_liberty_check
	CHECK_CELL=$(1) CHECK_CLOCK=$(2) CHECK_VIEWS="$(3)" CHECK_WORK=$(QUAD_HANDOFF_WORK) $(QUAD_LIBERTY_CHECK) \
	  > $(QUAD_HANDOFF_WORK)/$(4).log 2>&1; status=$$?; echo "$(4):"; grep -E '^(PASS|FAIL|NOTE|VIEW|  )' $(QUAD_HANDOFF_WORK)/$(4).log
endef

quad-handoff-liberty-check: $(foreach corner,$(QUAD_HANDOFF_CORNERS),$(QUAD_HANDOFF_DIR)/kasai_exa_$(corner).lib $(QUAD_HANDOFF_DIR)/exa_pipe_$(corner).lib)
	$(call quad_liberty_check,kasai_exa,core_clk,$(call quad_liberty_views,kasai_exa),liberty_kasai_exa); test $$status -eq 0
	$(call quad_liberty_check,exa_pipe,clk,$(call quad_liberty_views,exa_pipe),liberty_exa_pipe); test $$status -eq 0

# a setup and a hold arc on every synchronous input of either level, scan pins included
quad-handoff-liberty-arcs: $(foreach corner,$(QUAD_HANDOFF_CORNERS),$(QUAD_HANDOFF_DIR)/kasai_exa_$(corner).lib $(QUAD_HANDOFF_DIR)/exa_pipe_$(corner).lib)
	$(QUAD_LIBERTY_ARCS) $^

# the slow view of the top standing as its fast one must fail
quad-handoff-liberty-check-bad: $(QUAD_HANDOFF_DIR)/kasai_exa_SS.lib $(QUAD_HANDOFF_DIR)/kasai_exa_TT.lib
	python3 $(PROJECT_ROOT)/tests/cases/liberty_renamed.py $< $(QUAD_HANDOFF_WORK)/kasai_exa_FF_slow.lib kasai_exa_FF
	$(call quad_liberty_check,kasai_exa,core_clk,SS=$< TT=$(word 2,$^) FF=$(QUAD_HANDOFF_WORK)/kasai_exa_FF_slow.lib,liberty_bad); \
	  test $$status -ne 0 && grep -q '^FAIL clock_to_output: FF not below TT' $(QUAD_HANDOFF_WORK)/liberty_bad.log
