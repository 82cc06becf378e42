.PHONY: quad-release13-source quad-threshold-bus quad-threshold-bus-bad

# release 1.3 of the derivative, from its own patch, with every module and package prefixed so that
# it compiles beside the current copy
RELEASE13_DIR := $(QUAD_DIR)/release13
RELEASE13_SOURCE := $(RELEASE13_DIR)/source
RELEASE13_PATCH := quad/release13/pipes.patch
RELEASE13_PREFIX := r13_
RELEASE13_COPIED := $(RELEASE13_SOURCE)/copied
RELEASE13_RTL = $(addprefix $(RELEASE13_SOURCE)/rtl/,$(notdir $(QUAD_RTL_FILES)))

quad-release13-source: $(RELEASE13_COPIED)
$(RELEASE13_DIR)/source.sha256: $(ECO2_PATCH) $(RELEASE13_PATCH) quad/release13/prefix_names.py \
  $(wildcard rtl/*.sv tb/*.sv) always
	@$(CONTENT_STAMP)
$(RELEASE13_COPIED): $(RELEASE13_DIR)/source.sha256
	rm -rf $(RELEASE13_SOURCE) && mkdir -p $(RELEASE13_SOURCE)
	cp -r rtl tb $(RELEASE13_SOURCE)/
	patch -p1 -s --no-backup-if-mismatch -d $(RELEASE13_SOURCE) < $(ECO2_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(RELEASE13_SOURCE) < $(RELEASE13_PATCH)
	python3 quad/release13/prefix_names.py --prefix $(RELEASE13_PREFIX) $(RELEASE13_SOURCE)/rtl/*.sv
	touch $@

# both tops on one stimulus, outputs and every block's thresholds compared in every cycle
THRESHOLD_BUS_DIR := $(QUAD_DIR)/threshold_bus
THRESHOLD_BUS_BENCH := $(PROJECT_ROOT)/quad/tb/exa_threshold_bus_tb.sv
THRESHOLD_BUS_SUMMARY := ^threshold bus: [0-9]* cases
THRESHOLD_BUS_TIMEOUT_S := 600

# $(1) copy of the current release with rtl/ and tb/, $(2) log
define run_threshold_bus
	mkdir -p $(dir $(2))
	cd $(dir $(2)) && $(SIM_RUN) --top exa_threshold_bus_tb -I$(PROJECT_ROOT)/quad/tb \
	  $(addprefix $(1)/rtl/,$(notdir $(QUAD_RTL_FILES))) $(RELEASE13_RTL) $(1)/tb/models/*.sv \
	  $(1)/tb/exa_ref_model.sv $(1)/tb/exa_traffic.sv $(THRESHOLD_BUS_BENCH) > $(2) 2>&1; \
	  echo $$? > $(2).status; grep -E '^(case|threshold bus)|BENCH FAIL' $(2) | head -n 24
endef

quad-threshold-bus quad-threshold-bus-bad: CHECK_TIMEOUT_S = $(THRESHOLD_BUS_TIMEOUT_S)

quad-threshold-bus: quad-source quad-release13-source
	$(call run_threshold_bus,$(QUAD_SOURCE),$(THRESHOLD_BUS_DIR)/threshold_bus.log)
	@summary=$$(grep -m 1 '$(THRESHOLD_BUS_SUMMARY)' $(THRESHOLD_BUS_DIR)/threshold_bus.log); \
	if test "$$(cat $(THRESHOLD_BUS_DIR)/threshold_bus.log.status)" = 0 \
	  && test "$$(tail -n 1 $(THRESHOLD_BUS_DIR)/threshold_bus.log)" = "BENCH PASS" && test -n "$$summary"; then \
	  echo "$@: PASS ($$summary)"; \
	else tail -n 20 $(THRESHOLD_BUS_DIR)/threshold_bus.log; echo "$@: FAIL ($${summary:-no summary})"; false; fi

# a copy whose blocks load the bus one edge late must fail the equality check
THRESHOLD_BUS_LATE := $(THRESHOLD_BUS_DIR)/late

quad-threshold-bus-bad: quad-source quad-release13-source
	rm -rf $(THRESHOLD_BUS_LATE) && mkdir -p $(THRESHOLD_BUS_LATE)
	cp -r $(QUAD_SOURCE)/rtl $(QUAD_SOURCE)/tb $(THRESHOLD_BUS_LATE)/
	patch -p1 -s --no-backup-if-mismatch -d $(THRESHOLD_BUS_LATE) < tests/cases/threshold_bus_late.patch
	$(call run_threshold_bus,$(THRESHOLD_BUS_LATE),$(THRESHOLD_BUS_DIR)/late.log)
	@if test "$$(cat $(THRESHOLD_BUS_DIR)/late.log.status)" != 0 \
	  && grep -q 'age_threshold_q of pipeline [0-3] differs' $(THRESHOLD_BUS_DIR)/late.log; then \
	  echo "$@: PASS, the bench failed on the late copy"; \
	else echo "$@: FAIL, the bench did not fail on the late copy with the equality check"; false; fi
