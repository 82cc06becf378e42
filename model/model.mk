MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300

# variants that must end in a counterexample
# an overflow keeps a paired match only under release 1.0's rule
MODEL_OVERFLOW_MATCH := s/^  OVERFLOW_REMOVES_MATCH: true;/  OVERFLOW_REMOVES_MATCH: false;/;s/^  OWN_ENTRY_FREE: true;/  OWN_ENTRY_FREE: false;/
MODEL_STALE_COMMAND := s/^  REMOVE_REPLACED_COMMAND: true;/  REMOVE_REPLACED_COMMAND: false;/
MODEL_OWN_ENTRY := s/^  OWN_ENTRY_FREE: true;/  OWN_ENTRY_FREE: false;/
MODEL_OWN_AHEAD := s/^  OWN_AHEAD: true;/  OWN_AHEAD: false;/
MODEL_AHEAD_FREE := s/^  AHEAD_FREE: true;/  AHEAD_FREE: false;/

.PHONY: model model-exchange model-pipeline model-counterexamples

model: model-exchange model-pipeline model-counterexamples

$(MODEL_BUILD)/exchange.m: $(MODEL_DIR)/exchange.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/pipeline.m: $(MODEL_DIR)/pipeline.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/exchange_overflow_match.m: $(MODEL_DIR)/exchange.m $(MODEL_DIR)/model.mk
	@mkdir -p $(@D)
	sed '$(MODEL_OVERFLOW_MATCH)' $< > $@
	grep -q 'OVERFLOW_REMOVES_MATCH: false;' $@
	grep -q 'OWN_ENTRY_FREE: false;' $@

$(MODEL_BUILD)/exchange_stale_command.m: $(MODEL_DIR)/exchange.m $(MODEL_DIR)/model.mk
	@mkdir -p $(@D)
	sed '$(MODEL_STALE_COMMAND)' $< > $@
	grep -q 'REMOVE_REPLACED_COMMAND: false;' $@

$(MODEL_BUILD)/pipeline_own_entry.m: $(MODEL_DIR)/pipeline.m $(MODEL_DIR)/model.mk
	@mkdir -p $(@D)
	sed '$(MODEL_OWN_ENTRY)' $< > $@
	grep -q 'OWN_ENTRY_FREE: false;' $@

$(MODEL_BUILD)/pipeline_own_ahead.m: $(MODEL_DIR)/pipeline.m $(MODEL_DIR)/model.mk
	@mkdir -p $(@D)
	sed '$(MODEL_OWN_AHEAD)' $< > $@
	grep -q 'OWN_AHEAD: false;' $@

$(MODEL_BUILD)/pipeline_ahead_free.m: $(MODEL_DIR)/pipeline.m $(MODEL_DIR)/model.mk
	@mkdir -p $(@D)
	sed '$(MODEL_AHEAD_FREE)' $< > $@
	grep -q 'AHEAD_FREE: false;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a clean run must report no error within the time limit
model-exchange model-pipeline: model-%: $(MODEL_BUILD)/%.checker
	@echo "model: $* running"
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(abspath $<) > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E '^\s+[0-9]+ states' $(MODEL_BUILD)/$*.log | tail -1; \
	echo "model: $* took $$((end - start)) s, exit $$status"; \
	if [ $$status -eq 124 ]; then echo "model: $* FAIL (over $(MODEL_TIME_LIMIT) s)"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A2 'error trace for the error' $(MODEL_BUILD)/$*.log; echo "model: $* FAIL"; exit 1; fi; \
	echo "model: $* PASS"

# each known counterexample must still be found, with its own message
model-counterexamples: $(MODEL_BUILD)/exchange_overflow_match.checker $(MODEL_BUILD)/exchange_stale_command.checker \
                       $(MODEL_BUILD)/pipeline_own_entry.checker $(MODEL_BUILD)/pipeline_own_ahead.checker \
                       $(MODEL_BUILD)/pipeline_ahead_free.checker
	@set -e; \
	for run in "exchange_overflow_match:IU of an exchange that is not tracked updated a paired entry" \
	           "exchange_stale_command:invariant \"no stale command entry\" failed" \
	           "pipeline_own_entry:command overflowed on the old command entry of the exchange it replaces" \
	           "pipeline_own_ahead:command overflowed on the old command entry of the exchange it replaces" \
	           "pipeline_ahead_free:command one place behind a takeover in place, on its new exchange key, overflowed"; do \
	  name=$${run%%:*}; message=$${run#*:}; \
	  start=$$(date +%s); status=0; \
	  timeout $(MODEL_TIME_LIMIT) $(abspath $(MODEL_BUILD))/$$name.checker > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  end=$$(date +%s); \
	  grep -E '^\s+[0-9]+ states' $(MODEL_BUILD)/$$name.log | tail -1; \
	  if [ $$status -eq 1 ] && grep -qF "$$message" $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name counterexample found as expected in $$((end - start)) s"; \
	  else \
	    echo "model: $$name FAIL (exit $$status, expected: $$message)"; exit 1; \
	  fi; \
	done
