.PHONY: takeover-follow quad-takeover-follow

# directed case of release 1.1: a command on the exchange key of a command that has just taken over
# an entry of its full command set
TAKEOVER_DIR_ECO2 = $(ECO2_DIR)/takeover_follow
TAKEOVER_DIR_QUAD = $(QUAD_DIR)/takeover_follow
TAKEOVER_BENCH := $(PROJECT_ROOT)/eco/tb/exa_takeover_follow_tb.sv
TAKEOVER_PLUSARGS ?=
TAKEOVER_SUMMARY := ^takeover-follow cases

# $(1) target, $(2) RTL files, $(3) source copy that holds the release 1.1 bench, $(4) log
define run_takeover_follow
	mkdir -p $(dir $(4))
	cd $(dir $(4)) && $(SIM_RUN) --top exa_takeover_follow_tb -I$(PROJECT_ROOT)/quad/tb $(2) $(3)/tb/models/*.sv $(3)/tb/exa_ref_model.sv \
	  $(3)/tb/exa_traffic.sv $(TAKEOVER_BENCH) $(TAKEOVER_PLUSARGS) > $(4) 2>&1; \
	  echo $$? > $(4).status; grep -E '^case ' $(4) | head -n 6; \
	  grep -E '^(takeover-follow|command B sent|failed cases)' $(4)
	@summary=$$(grep -m 1 '$(TAKEOVER_SUMMARY)' $(4)); \
	if test "$$(cat $(4).status)" = 0 && grep -qx 'BENCH PASS' $(4); then \
	  echo "$(1): PASS ($$summary)"; \
	else test -n "$$summary" || tail -n 20 $(4); echo "$(1): FAIL ($${summary:-no summary, see $(4)})"; false; fi
endef

takeover-follow: eco2-source
	$(call run_takeover_follow,$@,$(ECO2_RTL_FILES),$(ECO2_SOURCE),$(TAKEOVER_DIR_ECO2)/takeover_follow.log)

quad-takeover-follow: quad-source
	$(call run_takeover_follow,$@,$(QUAD_RTL_FILES),$(QUAD_SOURCE),$(TAKEOVER_DIR_QUAD)/takeover_follow.log)

# release 1.5: the case on the corrected copy, and the new builds' sign-off runs on the simulator
.PHONY: eco3-takeover-follow eco3-bench eco3-takeover-bench-bad
ECO3_BENCH_DIR := $(ECO3_DIR)/bench

# copy under test, by default the patched one
ECO3_BENCH_SOURCE ?= $(ECO3_SOURCE)
ECO3_BENCH_RTL = $(patsubst $(ECO3_SOURCE)/%,$(ECO3_BENCH_SOURCE)/%,$(ECO3_RTL_FILES))
ECO3_BENCH_TB = $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO3_DESIGN)"))["bench"]["files"]))'))

eco3-takeover-follow: eco3-source
	$(call run_takeover_follow,$@,$(ECO3_BENCH_RTL),$(ECO3_BENCH_SOURCE),$(ECO3_BENCH_DIR)/takeover_follow/takeover_follow.log)

# every run of the design file, each judged by its exit status and its last line
ECO3_BENCH_RUNS := $(ECO3_BENCH_DIR)/runs
eco3-bench: eco3-source
	mkdir -p $(ECO3_BENCH_RUNS)
	python3 -c 'import json; print("\n".join(json.load(open("$(ECO3_DESIGN)"))["bench"]["plusargs"]))' > $(ECO3_BENCH_RUNS)/runs.txt
	@cd $(ECO3_BENCH_RUNS) && runs=$$(grep -c . runs.txt); passed=0; failed=0; while read -r args; do \
	  log=run_$$(echo "$$args" | tr -d '+' | tr ' =' '_.').log; \
	  $(SIM_RUN) --top kasai_exa_tb $(ECO3_BENCH_RTL) $(ECO3_BENCH_SOURCE)/tb/models/*.sv \
	    $(addprefix $(ECO3_BENCH_SOURCE)/tb/,$(ECO3_BENCH_TB)) $$args +period_ns=0.909 > $$log 2>&1; status=$$?; \
	  last=$$(tail -n 1 $$log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS $$args"; passed=$$((passed + 1)); \
	  else reason=$$(grep '^BENCH FAIL' $$log | tail -n 1); echo "FAIL $$args: $${reason:-$$last}"; failed=$$((failed + 1)); fi; \
	  grep -E '^(FIGURE|takeover-follow cases)' $$log; \
	done < runs.txt; echo "$@: $$passed passed, $$failed failed"; test $$runs -gt 0 && test $$passed -eq $$runs

# failing case: the takeover run on the release 1.1 RTL, with the model's BLOCK_INFO answer put back
# to that copy's version 2. It must fail on its takeover count (the 138 cases that takeover-follow
# fails there), not at the first register read.
TAKEOVER_BAD_DIR := $(ECO3_BENCH_DIR)/takeover_bad
TAKEOVER_BAD_RTL ?= $(ECO2_RTL_FILES)
TAKEOVER_BAD_VERSION ?= 02
TAKEOVER_BAD_FAILED := 138
TAKEOVER_BAD_LOG := $(TAKEOVER_BAD_DIR)/run.log
eco3-takeover-bench-bad: eco2-source eco3-source
	rm -rf $(TAKEOVER_BAD_DIR) && mkdir -p $(TAKEOVER_BAD_DIR)
	cp -r $(ECO3_SOURCE)/tb $(TAKEOVER_BAD_DIR)/tb
	sed -i "s/8'h03, 4'h0, 4'(num_pipes)/8'h$(TAKEOVER_BAD_VERSION), 4'h0, 4'(num_pipes)/" $(TAKEOVER_BAD_DIR)/tb/exa_ref_model.sv
	grep -q "8'h$(TAKEOVER_BAD_VERSION), 4'h0, 4'(num_pipes)" $(TAKEOVER_BAD_DIR)/tb/exa_ref_model.sv
	cd $(TAKEOVER_BAD_DIR) && \
	  args=$$(python3 -c 'import json; print(next(a for a in json.load(open("$(PROJECT_ROOT)/$(ECO3_DESIGN)"))["bench"]["plusargs"] if "takeover" in a))') && \
	  $(SIM_RUN) --top kasai_exa_tb $(TAKEOVER_BAD_RTL) tb/models/*.sv $(addprefix tb/,$(ECO3_BENCH_TB)) $$args +period_ns=0.909 \
	  > $(TAKEOVER_BAD_LOG) 2>&1; echo $$? > $(TAKEOVER_BAD_LOG).status; \
	  grep -E '^(BENCH FAIL|takeover case)' $(TAKEOVER_BAD_LOG) | head -n 6; \
	  grep -E '^(takeover-follow|command B sent|failed cases, B accepted)' $(TAKEOVER_BAD_LOG); tail -n 1 $(TAKEOVER_BAD_LOG)
	@summary=$$(grep -m 1 '$(TAKEOVER_SUMMARY)' $(TAKEOVER_BAD_LOG)); \
	first_read=$$(grep -E -m 1 '^BENCH FAIL: .*(BLOCK_INFO|address 00 tag)' $(TAKEOVER_BAD_LOG)); \
	if test "$$(cat $(TAKEOVER_BAD_LOG).status)" != 0 && test -z "$$first_read" \
	  && echo "$$summary" | grep -q ', failed $(TAKEOVER_BAD_FAILED),'; then \
	  echo "$@: PASS (the run fails on its takeover count: $$summary)"; \
	else echo "$@: FAIL (exit status $$(cat $(TAKEOVER_BAD_LOG).status), $${summary:-no takeover count}$${first_read:+, BLOCK_INFO read failed: $$first_read})"; false; fi

# the sustained workload on seeds 1 to 12 of the corrected copy, each at two pipelines' 1.875
ECO3_SEEDS_DIR := $(ECO3_BENCH_DIR)/seeds
ECO3_WORKLOAD := 1.875000
.PHONY: eco3-workload-seeds
eco3-workload-seeds: eco3-source
	mkdir -p $(ECO3_SEEDS_DIR)
	@cd $(ECO3_SEEDS_DIR) && short=""; for seed in 1 2 3 4 5 6 7 8 9 10 11 12; do \
	  $(SIM_RUN) --top kasai_exa_tb $(ECO3_BENCH_RTL) $(ECO3_BENCH_SOURCE)/tb/models/*.sv \
	    $(addprefix $(ECO3_BENCH_SOURCE)/tb/,$(ECO3_BENCH_TB)) +test=workload +seed=$$seed +period_ns=0.909 > seed$$seed.log 2>&1; \
	  status=$$?; figure=$$(grep -m 1 '^FIGURE desc_per_cycle ' seed$$seed.log | cut -d' ' -f3); \
	  echo "seed $$seed: $${figure:-no figure}, exit $$status, $$(tail -n 1 seed$$seed.log)"; \
	  if [ $$status -ne 0 ] || [ "$$figure" != "$(ECO3_WORKLOAD)" ] || [ "$$(tail -n 1 seed$$seed.log)" != "BENCH PASS" ]; then \
	    short="$$short $$seed"; fi; \
	done; echo "$@: seeds short of $(ECO3_WORKLOAD) or failing:$${short:- none}"; test -z "$$short"

# directed case of frame-interleaved throughput: turn orders that group the exchanges of one context way
# (input A, input B on three key seeds, runs of 1 to 128 exchanges of one way) and the latency of responses
# among the data, against 15/16 a pipeline and 13 cycles
.PHONY: interleaved-ways eco2-interleaved-ways eco3-interleaved-ways eco3-interleaved-ways-control eco3-interleaved-ways-attempt \
  eco3-interleaved-ways-miss
WAYS_BENCH := $(PROJECT_ROOT)/eco/tb/exa_interleaved_ways_tb.sv
WAYS_PLUSARGS ?=
WAYS_SUMMARY := ^interleaved-ways cases
WAYS_DIR := $(BUILD)/interleaved_ways

# $(1) target, $(2) RTL files, $(3) source copy that holds the bench's model and memories, $(4) log, $(5) plusargs
define run_interleaved_ways
	mkdir -p $(dir $(4))
	cd $(dir $(4)) && $(SIM_RUN) --top exa_interleaved_ways_tb -I$(PROJECT_ROOT)/quad/tb $(2) $(3)/tb/models/*.sv \
	  $(3)/tb/exa_ref_model.sv $(3)/tb/exa_traffic.sv $(WAYS_BENCH) $(5) $(WAYS_PLUSARGS) > $(4) 2>&1; \
	  echo $$? > $(4).status; grep -E '^(case |grouped runs|FIGURE)' $(4) | cut -c 1-240
	@summary=$$(grep -m 1 '$(WAYS_SUMMARY)' $(4)); \
	if test "$$(cat $(4).status)" = 0 && grep -qx 'BENCH PASS' $(4); then \
	  echo "$(1): PASS ($$summary)"; \
	else test -n "$$summary" || tail -n 20 $(4); echo "$(1): FAIL ($${summary:-no summary, see $(4)})"; false; fi
endef

interleaved-ways:
	$(call run_interleaved_ways,$@,$(RTL_FILES),$(PROJECT_ROOT),$(WAYS_DIR)/release10/run.log,)

eco2-interleaved-ways: eco2-source
	$(call run_interleaved_ways,$@,$(ECO2_RTL_FILES),$(ECO2_SOURCE),$(WAYS_DIR)/release11/run.log,)

eco3-interleaved-ways: eco3-source
	$(call run_interleaved_ways,$@,$(ECO3_BENCH_RTL),$(ECO3_BENCH_SOURCE),$(WAYS_DIR)/release15/run.log,)

# the same bench where the turn order alternates the ways: input A served in opening order must pass at
# 15/16 with its responses within 13 cycles
WAYS_CONTROL_LOG := $(WAYS_DIR)/release15_control/run.log
eco3-interleaved-ways-control: eco3-source
	$(call run_interleaved_ways,$@,$(ECO3_BENCH_RTL),$(ECO3_BENCH_SOURCE),$(WAYS_CONTROL_LOG),+cases=opening)
	grep -q '^FIGURE interleaved_ways_opening_order 0.937500$$' $(WAYS_CONTROL_LOG)

# a change to the release 1.5 copy, as a patch: the bench, every run of the design file and the workload on
# seeds 1 to 12, on a copy of its own; only the last two judge the target, since the bench may still fail
WAYS_ATTEMPT ?= runs/interleaved_ways/attempt1.patch
WAYS_ATTEMPT_DIR = $(WAYS_DIR)/$(basename $(notdir $(WAYS_ATTEMPT)))
eco3-interleaved-ways-attempt: eco3-source
	test -f $(WAYS_ATTEMPT)
	rm -rf $(WAYS_ATTEMPT_DIR) && mkdir -p $(WAYS_ATTEMPT_DIR)
	cp -r $(ECO3_SOURCE)/rtl $(ECO3_SOURCE)/tb $(WAYS_ATTEMPT_DIR)/
	patch -p1 -s --no-backup-if-mismatch -d $(WAYS_ATTEMPT_DIR) < $(WAYS_ATTEMPT)
	@$(MAKE) --no-print-directory eco3-interleaved-ways ECO3_BENCH_SOURCE=$(WAYS_ATTEMPT_DIR) WAYS_DIR=$(WAYS_ATTEMPT_DIR); \
	$(MAKE) --no-print-directory eco3-bench ECO3_BENCH_SOURCE=$(WAYS_ATTEMPT_DIR) ECO3_BENCH_DIR=$(WAYS_ATTEMPT_DIR)/bench; \
	bench=$$?; \
	$(MAKE) --no-print-directory eco3-workload-seeds ECO3_BENCH_SOURCE=$(WAYS_ATTEMPT_DIR) ECO3_BENCH_DIR=$(WAYS_ATTEMPT_DIR)/bench; \
	seeds=$$?; \
	echo "$@: $(WAYS_ATTEMPT), design file runs exit $$bench, workload seeds exit $$seeds"; test $$bench = 0 && test $$seeds = 0

# the listed miss: input A on the release 1.5 copy must still fail with the figures that the README
# gives, so that a change to them is seen
WAYS_MISS_LOG := $(WAYS_DIR)/release15_miss/run.log
eco3-interleaved-ways-miss: eco3-source
	-$(call run_interleaved_ways,$@,$(ECO3_BENCH_RTL),$(ECO3_BENCH_SOURCE),$(WAYS_MISS_LOG),+cases=input_a)
	test "$$(cat $(WAYS_MISS_LOG).status)" != 0
	grep -q '^FIGURE interleaved_ways_input_a 0.647750$$' $(WAYS_MISS_LOG)
	grep -q '^FIGURE interleaved_ways_input_a_latency_cycles 16$$' $(WAYS_MISS_LOG)
	@echo "$@: PASS, input A fails as listed (0.647750 descriptors a cycle, latency 16 cycles)"
