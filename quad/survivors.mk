.PHONY: quad-survivor-proofs quad-survivor-proofs-bad

# proofs that survivors of the block's mutant check change no port of the block: each mutation is a patch in
# tests/cases, applied to a copy of the derivative's RTL, and each proof runs to a decided end or fails
SURVIVOR_DIR := $(QUAD_DIR)/survivors
SURVIVOR_CASES := $(PROJECT_ROOT)/tests/cases
SURVIVOR_TIME_S ?= 900
SURVIVOR_BLOCK_FILES = ICGx1_ASAP7_75t_L.sv survivor_fakeram.sv $(notdir $(QUAD_PIPE_RTL_FILES))

# $(1) folder, $(2) patches. Each word register of the context cache loads at clk under its clock gate's
# enable, which is what the gate passes at every edge, so that the proof has a single clock.
define survivor_source
	rm -rf $(1) && mkdir -p $(1)
	cp $(QUAD_SOURCE)/rtl/*.sv $(QUAD_SOURCE)/tb/models/ICGx1_ASAP7_75t_L.sv $(SURVIVOR_CASES)/survivor_fakeram.sv $(1)/
	$(foreach patch,$(2),patch -s -p2 --no-backup-if-mismatch -d $(1) < $(SURVIVOR_CASES)/$(patch).patch &&) true
	test "$$(grep -c 'always_ff @(posedge gated_clk) begin' $(1)/exa_ctx_cache.sv)" = 1
	sed -i 's/always_ff @(posedge gated_clk) begin/always_ff @(posedge clk) if (word_write[k] || scan_en) begin/' $(1)/exa_ctx_cache.sv
endef

# $(1) folder, $(2) top, $(3) files, $(4) define of the queue's room rule
define survivor_sby
	printf '[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n' > $(1)/proof.sby
	printf 'read_slang --top $(2) --single-unit --ignore-timing --timescale 1ns/1ps -D QUEUE_ROOM=$(4) $(3)\n' >> $(1)/proof.sby
	printf 'prep -top $(2)\nsetundef -undriven -anyseq\nsetundef -zero -init\n\n[files]\n' >> $(1)/proof.sby
	for file in $(3); do echo $$file >> $(1)/proof.sby; done
endef

# $(1) folder, $(2) verdict that the proof must end with: PASS for a proof, FAIL for a counterexample
define survivor_run
	cd $(1) && timeout $(SURVIVOR_TIME_S) sby -f proof.sby > proof.log 2>&1; echo $$? > $(1)/proof.status
	@verdict=$$(grep -o 'DONE ([A-Z]*' $(1)/proof.log | tail -n 1 | cut -c7-); \
	if [ "$$verdict" = $(2) ]; then echo "$(notdir $(1)): $(2) as required"; \
	else echo "$(notdir $(1)): FAIL, ended '$${verdict:-without a verdict}' (status $$(cat $(1)/proof.status)), $(2) required"; false; fi
endef

SURVIVOR_CACHE_NETLIST = read_slang --top survivor_cache_ports --single-unit --ignore-timing --timescale 1ns/1ps \
  exa_pkg.sv ICGx1_ASAP7_75t_L.sv exa_clock_gate.sv exa_ctx_cache.sv survivor_cache_ports.sv; \
  hierarchy -top survivor_cache_ports; proc; flatten; opt -fast; memory_map; opt -fast; techmap; opt -fast; dffunmap; \
  setundef -undriven -zero; setundef -init -zero; aigmap; opt_clean; write_aiger -zinit -symbols

# $(1) folder, $(2) mutation, $(3) required verdict: the context cache and its mutated copy at the cache's ports,
# each written as an AIGER netlist from a start of zeros, by sequential equivalence with induction
define survivor_cache
	$(call survivor_source,$(1)/design,)
	$(call survivor_source,$(1)/mutant,$(2))
	for copy in design mutant; do \
	  cp $(SURVIVOR_CASES)/survivor_cache_ports.sv $(1)/$$copy/ && cd $(1)/$$copy \
	  && yosys -q -l netlist.log -p "$(SURVIVOR_CACHE_NETLIST) ../$$copy.aig" || exit 1; \
	done
	cd $(1) && timeout $(SURVIVOR_TIME_S) yosys-abc -c 'dsec -T $(SURVIVOR_TIME_S) design.aig mutant.aig' > proof.log 2>&1; echo $$? > $(1)/proof.status
	@verdict=$$(grep -o 'Networks are [A-Za-z ]*' $(1)/proof.log | tail -n 1); \
	case "$$verdict" in "Networks are equivalent"*) found=PASS;; "Networks are NOT EQUIVALENT"*) found=FAIL;; *) found=;; esac; \
	if [ "$$found" = $(3) ]; then echo "$(notdir $(1)): $(3) as required"; \
	else echo "$(notdir $(1)): FAIL, ended '$${verdict:-without a verdict}' (status $$(cat $(1)/proof.status)), $(3) required"; false; fi
endef

# $(1) folder, $(2) module, $(3) mutation, $(4) miter, $(5) patches of the design's copy, $(6) required verdict:
# the module and its mutated copy side by side at the module's ports
define survivor_miter
	$(call survivor_source,$(1)/design,$(5))
	$(call survivor_source,$(1)/mutant,$(3))
	cp $(1)/design/exa_pkg.sv $(1)/design/$(2).sv $(SURVIVOR_CASES)/$(4).sv $(1)/
	sed 's/^module $(2) /module $(2)_mutant /' $(1)/mutant/$(2).sv > $(1)/$(2)_mutant.sv
	$(call survivor_sby,$(1),$(4),exa_pkg.sv $(2).sv $(2)_mutant.sv $(4).sv,assume)
	$(call survivor_run,$(1),$(6))
endef

# $(1) folder, $(2) patches, $(3) required verdict: the whole block against the queue's room rule, with the read
# data of every memory free in every cycle
define survivor_room
	$(call survivor_source,$(1),survivor_queue_room $(2))
	$(call survivor_sby,$(1),exa_pipe,$(SURVIVOR_BLOCK_FILES),assert)
	$(call survivor_run,$(1),$(3))
endef

quad-survivor-proofs: quad-source
	rm -rf $(SURVIVOR_DIR) && mkdir -p $(SURVIVOR_DIR)

	# block survivor 14: the dirty bit of cache word 1 reset to 1
	$(call survivor_cache,$(SURVIVOR_DIR)/cache_dirty_reset,survivor_cache_dirty_reset,PASS)

	# block survivor 95: entry 3 of the command write queue written at every push, proved for every push that
	# finds room, and the block proved to push only then
	$(call survivor_miter,$(SURVIVOR_DIR)/queue_entry_data,exa_pipe_queue,survivor_queue_entry_data,survivor_queue_miter,survivor_queue_room,PASS)
	$(call survivor_room,$(SURVIVOR_DIR)/queue_room,,PASS)
	@echo "quad-survivor-proofs: PASS, 3 proofs"

# each proof must end with a counterexample on a change that the ports or the room rule show: a cache word valid
# from reset, entry 2 of the queue written at every push, and a queue pushed in every cycle and never drained
quad-survivor-proofs-bad: quad-source
	rm -rf $(SURVIVOR_DIR)/bad && mkdir -p $(SURVIVOR_DIR)/bad
	$(call survivor_cache,$(SURVIVOR_DIR)/bad/cache_valid_reset,survivor_bad_cache_valid_reset,FAIL)
	$(call survivor_miter,$(SURVIVOR_DIR)/bad/queue_entry,exa_pipe_queue,survivor_bad_queue_entry,survivor_queue_miter,survivor_queue_room,FAIL)
	$(call survivor_room,$(SURVIVOR_DIR)/bad/queue_push,survivor_bad_queue_push,FAIL)
	@echo "quad-survivor-proofs-bad: PASS, every proof found its counterexample"
