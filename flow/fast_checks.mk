.PHONY: fast-clock-tree fast-clock-tree-bad fast-lef-compare fast-lef-compare-bad

# clock tree figures of the fast layout, each mode at each corner, with the mean core_clk insertion
# held to the functional ECO build's at the same mode and corner, from that build's own logs
FAST_CLOCK_DIR = $(FLOW_WORK)/clock_fast
FAST_CLOCK_REFERENCE = $(FLOW_WORK)/clock_eco2
FAST_CLOCK_LOGS = $(addprefix $(FAST_CLOCK_DIR)/,$(addsuffix .log,$(CLOCK_RUNS)))
FAST_CLOCK_REFERENCES = $(addprefix $(FAST_CLOCK_REFERENCE)/,$(addsuffix .log,$(CLOCK_RUNS)))
FAST_CLOCK_SDC_func = $(FAST_SDC)
FAST_CLOCK_SDC_shift = $(PROJECT_ROOT)/constraints/kasai_exa_shift.sdc
FAST_CLOCK = PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_DEF=$(FAST_RESULTS)/6_final.def CLOCK_SPEF=$(FAST_RESULTS)/6_final.spef \
  openroad -exit -no_init -threads 2 $(PROJECT_ROOT)/scripts/clock_tree.tcl
# the mean core_clk insertion of a clock tree log, plus $(2) ps
clock_mean = awk '/^CLOCK .* core_clk: / { sub(/.* mean /, ""); print $$1 + $(2) }' $(1)

fast-clock-tree:
	ls $(FAST_CLOCK_REFERENCES) > /dev/null 2>&1 || $(MAKE) --no-print-directory eco2-clock-tree
	$(MAKE) --no-print-directory $(FAST_CLOCK_LOGS)

$(FAST_CLOCK_DIR)/%.log: $(FAST_RESULTS)/6_final.def $(SDC_FILES) $(FAST_SDC) scripts/clock_tree.tcl $(FAST_CLOCK_REFERENCE)/%.log
	mkdir -p $(FAST_CLOCK_DIR)
	target=$$($(call clock_mean,$(FAST_CLOCK_REFERENCE)/$*.log,0)); test -n "$$target" || { echo "no core_clk mean in $(FAST_CLOCK_REFERENCE)/$*.log"; exit 1; }; \
	  CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) CLOCK_SDC=$(FAST_CLOCK_SDC_$(word 1,$(subst _, ,$*))) \
	  CLOCK_TARGET_MEAN_PS=$$target $(FAST_CLOCK) > $@.run 2>&1; status=$$?; grep -E '^(CLOCK|MACRO|PASS|FAIL|NOTE)' $@.run; \
	  test $$status -eq 0 && mv $@.run $@

# the insertion target must fail 20 ps away from the functional ECO build's mean
fast-clock-tree-bad: $(FAST_RESULTS)/6_final.def
	ls $(FAST_CLOCK_REFERENCE)/func_slow.log > /dev/null 2>&1 || $(MAKE) --no-print-directory eco2-clock-tree
	mkdir -p $(FAST_CLOCK_DIR)
	target=$$($(call clock_mean,$(FAST_CLOCK_REFERENCE)/func_slow.log,20)); test -n "$$target" || exit 1; \
	  CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_SDC=$(FAST_SDC) CLOCK_TARGET_MEAN_PS=$$target \
	  $(FAST_CLOCK) > $(FAST_CLOCK_DIR)/bad.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(FAST_CLOCK_DIR)/bad.log; \
	  test $$status -ne 0 && grep -q '^FAIL insertion/func/slow/core_clk: ' $(FAST_CLOCK_DIR)/bad.log

# the fast build's hand-off abstract must be release 1.1's as integration sees it
FAST_HANDOFF_LEF = $(BUILD)/handoff/fast/kasai_exa.lef
ECO2_HANDOFF_LEF = $(BUILD)/handoff/eco2/kasai_exa.lef

fast-lef-compare:
	test -s $(ECO2_HANDOFF_LEF) || $(MAKE) --no-print-directory HANDOFF_VARIANT=eco2 $(ECO2_HANDOFF_LEF)
	$(PROJECT_ROOT)/scripts/lef_compare $(FAST_HANDOFF_LEF) $(ECO2_HANDOFF_LEF)

# the comparison must fail on a copy with one signal pin moved by a track, and name the pin
fast-lef-compare-bad:
	mkdir -p $(FAST_CHECK_DIR)
	python3 $(PROJECT_ROOT)/tests/cases/lef_pin_moved.py $(FAST_HANDOFF_LEF) $(FAST_CHECK_DIR)/pin_moved.lef core_rst_n
	$(PROJECT_ROOT)/scripts/lef_compare $(FAST_HANDOFF_LEF) $(FAST_CHECK_DIR)/pin_moved.lef > $(FAST_CHECK_DIR)/lef_bad.log; \
	  status=$$?; cat $(FAST_CHECK_DIR)/lef_bad.log; \
	  test $$status -ne 0 && grep -q '^FAIL pin core_rst_n: ' $(FAST_CHECK_DIR)/lef_bad.log
