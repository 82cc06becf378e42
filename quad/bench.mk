.PHONY: quad-last-way quad-last-way-bad

# directed case of the derivative: a command takes the last free way of its set with all four slots busy
LAST_WAY_DIR := $(QUAD_DIR)/last_way
LAST_WAY_BENCH := $(PROJECT_ROOT)/quad/tb/exa_last_way_tb.sv
LAST_WAY_PLUSARGS ?=
LAST_WAY_SUMMARY := ^last-way cases

# $(1) RTL files, $(2) source copy that holds the release 1.1 bench, $(3) log, $(4) plusargs
define run_last_way
	mkdir -p $(dir $(3))
	cd $(dir $(3)) && $(SIM_RUN) --top exa_last_way_tb -I$(PROJECT_ROOT)/quad/tb $(1) $(2)/tb/models/*.sv $(2)/tb/exa_ref_model.sv \
	  $(2)/tb/exa_traffic.sv $(LAST_WAY_BENCH) $(4) > $(3) 2>&1; \
	  echo $$? > $(3).status; grep '^case' $(3) | head -n 6; grep -E '^(last-way|pipeline|windows short)' $(3)
	@grep -q '$(LAST_WAY_SUMMARY)' $(3) || tail -n 20 $(3)
endef

quad-last-way: quad-source
	$(call run_last_way,$(QUAD_RTL_FILES),$(QUAD_SOURCE),$(LAST_WAY_DIR)/last_way.log,$(LAST_WAY_PLUSARGS))
	@summary=$$(grep -m 1 '$(LAST_WAY_SUMMARY)' $(LAST_WAY_DIR)/last_way.log); \
	if test "$$(cat $(LAST_WAY_DIR)/last_way.log.status)" = 0 && grep -qx 'BENCH PASS' $(LAST_WAY_DIR)/last_way.log; then \
	  echo "quad-last-way: PASS ($$summary)"; else echo "quad-last-way: FAIL ($$summary)"; false; fi

# the release 1.1 copy with NUM_PIPES set to 4 and nothing else must fail the case
LAST_WAY_BAD_SOURCE := $(LAST_WAY_DIR)/pipes_only
LAST_WAY_BAD_RTL_FILES = $(patsubst $(ECO2_SOURCE)/%,$(LAST_WAY_BAD_SOURCE)/%,$(ECO2_RTL_FILES))

quad-last-way-bad:
	rm -rf $(LAST_WAY_BAD_SOURCE) && mkdir -p $(LAST_WAY_BAD_SOURCE)
	cp -r rtl tb $(LAST_WAY_BAD_SOURCE)/
	patch -p1 -s --no-backup-if-mismatch -d $(LAST_WAY_BAD_SOURCE) < $(ECO2_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(LAST_WAY_BAD_SOURCE) < tests/cases/quad_pipes_only.patch
	$(call run_last_way,$(LAST_WAY_BAD_RTL_FILES),$(LAST_WAY_BAD_SOURCE),$(LAST_WAY_DIR)/pipes_only.log,)
	@summary=$$(grep -m 1 '$(LAST_WAY_SUMMARY)' $(LAST_WAY_DIR)/pipes_only.log); \
	if test "$$(cat $(LAST_WAY_DIR)/pipes_only.log.status)" != 0 \
	  && grep -q 'without a listed stall [1-9]' $(LAST_WAY_DIR)/pipes_only.log; then \
	  echo "quad-last-way-bad: PASS, the case fails on NUM_PIPES 4 alone ($$summary)"; \
	else echo "quad-last-way-bad: FAIL, the case did not fail on NUM_PIPES 4 alone ($$summary)"; false; fi

.PHONY: quad-queue-latency quad-queue-latency-bad

# latency cases of the directed bench: records behind takeovers back to back (2, 3 and 4), and commands
# held behind an older command of their full exchange set; queue_latency runs on the release 1.1 copy too
QUEUE_LATENCY_DIR := $(QUAD_DIR)/queue_latency
CASES_BENCH := $(PROJECT_ROOT)/quad/tb/exa_pipe_cases_tb.sv
QUEUE_LATENCY_SUMMARY := ^case .*largest latency

# $(1) RTL files, $(2) source copy that holds the release 1.1 bench, $(3) log, $(4) plusargs
define run_cases
	mkdir -p $(dir $(3))
	cd $(dir $(3)) && $(SIM_RUN) --top exa_pipe_cases_tb -I$(PROJECT_ROOT)/quad/tb $(1) $(2)/tb/models/*.sv $(2)/tb/exa_ref_model.sv \
	  $(2)/tb/exa_traffic.sv $(CASES_BENCH) $(4) > $(3) 2>&1; \
	  echo $$? > $(3).status; grep -E '$(QUEUE_LATENCY_SUMMARY)|BENCH FAIL' $(3) | head -n 20
endef

# $(1) target, $(2) log
define cases_passed
	@if test "$$(cat $(2).status)" = 0 && grep -qx 'BENCH PASS' $(2); then echo "$(1): PASS ($(notdir $(2)))"; \
	else tail -n 20 $(2); echo "$(1): FAIL ($(notdir $(2)))"; false; fi
endef

QUAD_CASES_RTL = $(addprefix $(QUAD_SOURCE)/rtl/,$(notdir $(QUAD_RTL_FILES)))
ECO2_CASES_RTL = $(addprefix $(ECO2_SOURCE)/rtl/,$(notdir $(ECO2_RTL_FILES)))

quad-queue-latency: quad-source eco2-source
	$(call run_cases,$(QUAD_CASES_RTL),$(QUAD_SOURCE),$(QUEUE_LATENCY_DIR)/queue_latency.log,+case=queue_latency)
	$(call cases_passed,$@,$(QUEUE_LATENCY_DIR)/queue_latency.log)
	$(call run_cases,$(QUAD_CASES_RTL),$(QUAD_SOURCE),$(QUEUE_LATENCY_DIR)/held_latency.log,+case=held_latency)
	$(call cases_passed,$@,$(QUEUE_LATENCY_DIR)/held_latency.log)
	$(call run_cases,$(QUAD_CASES_RTL),$(QUAD_SOURCE),$(QUEUE_LATENCY_DIR)/held_run.log,+case=held_latency +behind=8 +held_bound=21)
	$(call cases_passed,$@,$(QUEUE_LATENCY_DIR)/held_run.log)
	$(call run_cases,$(ECO2_CASES_RTL),$(ECO2_SOURCE),$(QUEUE_LATENCY_DIR)/queue_latency_release11.log,+case=queue_latency +pipes=2)
	$(call cases_passed,$@,$(QUEUE_LATENCY_DIR)/queue_latency_release11.log)

# the derivative with every command at E6 counted by the command write queue rule must fail queue_latency,
# and the held case must fail with its bound one cycle under the largest latency that it measures
QUEUE_LATENCY_BAD_SOURCE := $(QUEUE_LATENCY_DIR)/rule_e6
QUEUE_LATENCY_BAD_RTL = $(addprefix $(QUEUE_LATENCY_BAD_SOURCE)/rtl/,$(notdir $(QUAD_RTL_FILES)))

quad-queue-latency-bad: quad-source
	rm -rf $(QUEUE_LATENCY_BAD_SOURCE) && mkdir -p $(QUEUE_LATENCY_BAD_SOURCE)
	cp -r $(QUAD_SOURCE)/rtl $(QUAD_SOURCE)/tb $(QUEUE_LATENCY_BAD_SOURCE)/
	patch -p1 -s --no-backup-if-mismatch -d $(QUEUE_LATENCY_BAD_SOURCE) < tests/cases/quad_queue_rule_e6.patch
	$(call run_cases,$(QUEUE_LATENCY_BAD_RTL),$(QUEUE_LATENCY_BAD_SOURCE),$(QUEUE_LATENCY_DIR)/rule_e6.log,+case=queue_latency)
	$(call run_cases,$(QUAD_CASES_RTL),$(QUAD_SOURCE),$(QUEUE_LATENCY_DIR)/held_tight.log,+case=held_latency +held_bound=17)
	@if test "$$(cat $(QUEUE_LATENCY_DIR)/rule_e6.log.status)" != 0 \
	  && grep -q 'recorded after [0-9]* cycles, bound' $(QUEUE_LATENCY_DIR)/rule_e6.log \
	  && test "$$(cat $(QUEUE_LATENCY_DIR)/held_tight.log.status)" != 0 \
	  && grep -q 'recorded after 18 cycles, bound 17' $(QUEUE_LATENCY_DIR)/held_tight.log; then \
	  echo "$@: PASS, both latency checks failed on their bad inputs"; \
	else echo "$@: FAIL, a latency check passed a bad input"; false; fi

.PHONY: quad-interleaved-ways

# the frame-interleaved case with the context ways grouped, on the derivative's top
quad-interleaved-ways: quad-source
	$(call run_interleaved_ways,$@,$(QUAD_RTL_FILES),$(QUAD_SOURCE),$(WAYS_DIR)/quad/run.log,)
