.PHONY: quad-mutant-cases quad-mutant-cases-bad

# directed cases of the derivative's top: IUs on another slot than their command, a command set refilled
# after both of its entries closed, and the refused cycle of each slot against the staggered aging windows
MUTANT_CASES_DIR := $(QUAD_DIR)/mutant_cases
MUTANT_CASES_BENCH := $(PROJECT_ROOT)/quad/tb/exa_mutant_cases_tb.sv
# $(1) source copy with rtl/ and tb/, $(2) log, $(3) case
define run_mutant_case
	mkdir -p $(dir $(2))
	cd $(dir $(2)) && $(SIM_RUN) --top exa_mutant_cases_tb -I$(PROJECT_ROOT)/quad/tb $(addprefix $(1)/rtl/,$(notdir $(QUAD_RTL_FILES))) \
	  $(1)/tb/models/*.sv $(1)/tb/exa_ref_model.sv $(1)/tb/exa_traffic.sv $(MUTANT_CASES_BENCH) +case=$(3) > $(2) 2>&1; \
	  echo $$? > $(2).status; grep -E '^case |BENCH FAIL' $(2) | head -n 4
endef

quad-mutant-cases: quad-source
	$(call run_mutant_case,$(QUAD_SOURCE),$(MUTANT_CASES_DIR)/slot_crossing.log,slot_crossing)
	$(call run_mutant_case,$(QUAD_SOURCE),$(MUTANT_CASES_DIR)/command_refill.log,command_refill)
	$(call run_mutant_case,$(QUAD_SOURCE),$(MUTANT_CASES_DIR)/ready_phase.log,ready_phase)
	$(call cases_passed,$@,$(MUTANT_CASES_DIR)/slot_crossing.log)
	$(call cases_passed,$@,$(MUTANT_CASES_DIR)/command_refill.log)
	$(call cases_passed,$@,$(MUTANT_CASES_DIR)/ready_phase.log)

# each case must fail on a copy with the fault that it is written for: the crossbar of pipeline 0 never
# granting the slot two places after its last grant, way 0 of command set 0xE5 kept by a write that
# does not clear it, and pipeline 0 keeping request_ready high in its forced aging cycle
MUTANT_CASES_BAD := slot_crossing:quad_steer_step command_refill:quad_command_valid_kept ready_phase:quad_ready_forced_aging

quad-mutant-cases-bad: quad-source
	@for pair in $(MUTANT_CASES_BAD); do \
	  case=$${pair%%:*}; patch=$${pair##*:}; source=$(MUTANT_CASES_DIR)/$$patch; \
	  rm -rf $$source && mkdir -p $$source && cp -r $(QUAD_SOURCE)/rtl $(QUAD_SOURCE)/tb $$source/ \
	  && patch -p1 -s --no-backup-if-mismatch -d $$source < tests/cases/$$patch.patch || exit 1; \
	done
	$(call run_mutant_case,$(MUTANT_CASES_DIR)/quad_steer_step,$(MUTANT_CASES_DIR)/quad_steer_step.log,slot_crossing)
	$(call run_mutant_case,$(MUTANT_CASES_DIR)/quad_command_valid_kept,$(MUTANT_CASES_DIR)/quad_command_valid_kept.log,command_refill)
	$(call run_mutant_case,$(MUTANT_CASES_DIR)/quad_ready_forced_aging,$(MUTANT_CASES_DIR)/quad_ready_forced_aging.log,ready_phase)
	@if test "$$(cat $(MUTANT_CASES_DIR)/quad_steer_step.log.status)" != 0 \
	  && grep -q 'IUs on slot [0-9] sent no completion' $(MUTANT_CASES_DIR)/quad_steer_step.log \
	  && test "$$(cat $(MUTANT_CASES_DIR)/quad_command_valid_kept.log.status)" != 0 \
	  && grep -q 'where the model expects' $(MUTANT_CASES_DIR)/quad_command_valid_kept.log \
	  && test "$$(cat $(MUTANT_CASES_DIR)/quad_ready_forced_aging.log.status)" != 0 \
	  && grep -q 'slot 1 is refused 3 cycles after slot 0' $(MUTANT_CASES_DIR)/quad_ready_forced_aging.log; then \
	  echo "$@: PASS, every case failed on its faulty copy"; \
	else echo "$@: FAIL, a case passed a faulty copy"; false; fi
