.PHONY: quad-pipe-bench quad-pipe-bench-bad

# the block's own bench at its ports: every run of the block's design file, on the derivative's copy
PIPE_BENCH_DIR := $(QUAD_DIR)/pipe_bench
PIPE_BENCH_JSON = python3 -c 'import json, sys; print("\n".join(json.load(open("$(QUAD_PIPE_DESIGN)"))["bench"][sys.argv[1]]))'
PIPE_BENCH_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell $(PIPE_BENCH_JSON) files))
PIPE_BENCH_RTL = $(patsubst $(PROJECT_ROOT)/build/quad/source/%,$(QUAD_SOURCE)/%,$(QUAD_PIPE_RTL_FILES))
PIPE_BENCH_PERIOD := 0.909

# $(1) source copy with rtl/ and tb/models/, $(2) run folder, $(3) file of runs, one line of plusargs each
define run_pipe_bench
	mkdir -p $(2)
	cd $(2) && failed=0; number=0; while read -r args; do \
	  number=$$((number + 1)); \
	  $(SIM_RUN) --top exa_pipe_tb $(1)/tb/models/*.sv $(patsubst $(QUAD_SOURCE)/%,$(1)/%,$(PIPE_BENCH_RTL)) \
	    $(PIPE_BENCH_FILES) $$args +period_ns=$(PIPE_BENCH_PERIOD) > run$$number.log 2>&1; status=$$?; \
	  last=$$(tail -n 1 run$$number.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS $$args"; \
	  else echo "FAIL $$args: $$(grep -m 1 'BENCH FAIL' run$$number.log)"; failed=$$((failed + 1)); fi; \
	done < $(3); echo $$failed > failed.count
endef

quad-pipe-bench: quad-source
	mkdir -p $(PIPE_BENCH_DIR)/runs
	$(PIPE_BENCH_JSON) plusargs > $(PIPE_BENCH_DIR)/runs.txt
	$(call run_pipe_bench,$(QUAD_SOURCE),$(PIPE_BENCH_DIR)/runs,$(PIPE_BENCH_DIR)/runs.txt)
	@failed=$$(cat $(PIPE_BENCH_DIR)/runs/failed.count); runs=$$(wc -l < $(PIPE_BENCH_DIR)/runs.txt); \
	if [ "$$failed" = 0 ]; then echo "quad-pipe-bench: PASS, $$runs runs"; \
	else echo "quad-pipe-bench: FAIL, $$failed of $$runs runs"; false; fi

# two patched copies must each fail one case: records that compare one bit of the epoch for the restart bit,
# and a threshold copy cleared by the unregistered reset, which keeps a write in the first cycle after reset
PIPE_BENCH_BAD_DIR := $(PIPE_BENCH_DIR)/bad

# $(1) name, $(2) patch, $(3) plusargs of the run, $(4) line that the failing run must print
define run_pipe_bench_bad
	rm -rf $(PIPE_BENCH_BAD_DIR)/$(1) && mkdir -p $(PIPE_BENCH_BAD_DIR)/$(1)/source/tb
	cp -r $(QUAD_SOURCE)/rtl $(PIPE_BENCH_BAD_DIR)/$(1)/source/
	cp -r $(QUAD_SOURCE)/tb/models $(PIPE_BENCH_BAD_DIR)/$(1)/source/tb/
	patch -p1 -s --no-backup-if-mismatch -d $(PIPE_BENCH_BAD_DIR)/$(1)/source < $(2)
	echo '$(3)' > $(PIPE_BENCH_BAD_DIR)/$(1)/runs.txt
	$(call run_pipe_bench,$(PIPE_BENCH_BAD_DIR)/$(1)/source,$(PIPE_BENCH_BAD_DIR)/$(1)/runs,$(PIPE_BENCH_BAD_DIR)/$(1)/runs.txt)
	@if [ "$$(cat $(PIPE_BENCH_BAD_DIR)/$(1)/runs/failed.count)" = 1 ] && grep -q '$(4)' $(PIPE_BENCH_BAD_DIR)/$(1)/runs/run1.log; then \
	  echo "quad-pipe-bench-bad: $(1) fails as it must"; \
	else echo "quad-pipe-bench-bad: FAIL, the bench passed the $(1) copy"; false; fi
endef

quad-pipe-bench-bad: quad-source
	$(call run_pipe_bench_bad,restart_bit,tests/cases/pipe_bench_restart.patch,+test=time +seed=2,BENCH FAIL: time: cycle .* got record)
	$(call run_pipe_bench_bad,threshold_reset,tests/cases/pipe_bench_threshold_reset.patch,+test=threshold_writes +seed=4,BENCH FAIL: threshold_writes: )
	@echo "quad-pipe-bench-bad: PASS, the model rejects both patched copies"
