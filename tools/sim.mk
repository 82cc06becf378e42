# checks of the RTL and the layout: poppy simulates, eqcheck proves
CHECK_DIR := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT_S ?= 900
SIM_RUN = timeout $(CHECK_TIMEOUT_S) $(SIM_TOOL) sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --seed 1

.PHONY: xcheck xcheck-bad scan-shift scan-shift-bad equivalence checks

checks: xcheck scan-shift equivalence

# the last layout of the flow: the routed database once it exists, else the placed one
LAST_DATABASE ?= $(firstword $(wildcard $(RESULTS)/6_final.odb $(RESULTS)/5_route.odb $(RESULTS)/4_cts.odb) $(RESULTS)/3_place.odb)
LAST_NETLIST := $(CHECK_DIR)/$(basename $(notdir $(LAST_DATABASE))).v

$(LAST_NETLIST): $(LAST_DATABASE) scripts/write_netlist.tcl
	mkdir -p $(CHECK_DIR)
	NETLIST_DATABASE=$< NETLIST_OUTPUT=$@ $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS) \
	  $(PROJECT_ROOT)/scripts/write_netlist.tcl > $(CHECK_DIR)/write_netlist.log 2>&1 \
	  || (tail $(CHECK_DIR)/write_netlist.log; rm -f $@; false)
	test -s $@

# four-state simulation of the RTL from an unknown start
XCHECK_DIR := $(CHECK_DIR)/xcheck
XCHECK_MODELS := $(wildcard $(PROJECT_ROOT)/tb/models/*.sv)
XCHECK_PASS := ^four-state check: .* 0 unknown control outputs, 0 cycles busy in reset

define run_xcheck
	mkdir -p $(dir $(2))
	cd $(dir $(2)) && $(SIM_RUN) --top xcheck_tb $(1) $(XCHECK_MODELS) $(PROJECT_ROOT)/tb/xcheck_tb.sv > $(2) 2>&1; \
	  echo $$? > $(2).status; grep -E '^(four-state|cycle|ERROR)' $(2) | head -n 12
endef

xcheck:
	$(call run_xcheck,$(RTL_FILES),$(XCHECK_DIR)/xcheck.log)
	test "$$(cat $(XCHECK_DIR)/xcheck.log.status)" = 0 && grep -q '$(XCHECK_PASS)' $(XCHECK_DIR)/xcheck.log

# the same run on a copy of the RTL with one reset taken out must fail
UNRESET_DIR := $(XCHECK_DIR)/unreset
xcheck-bad:
	rm -rf $(UNRESET_DIR) && mkdir -p $(UNRESET_DIR)
	cp -r $(PROJECT_ROOT)/rtl $(UNRESET_DIR)/rtl
	patch -p1 -d $(UNRESET_DIR) < $(PROJECT_ROOT)/tests/cases/xcheck_unreset.patch
	$(call run_xcheck,$(patsubst $(PROJECT_ROOT)/%,$(UNRESET_DIR)/%,$(RTL_FILES)),$(UNRESET_DIR)/xcheck.log)
	test "$$(cat $(UNRESET_DIR)/xcheck.log.status)" != 0 && grep -q 'control outputs unknown after reset' $(UNRESET_DIR)/xcheck.log

# shift through every chain of the last netlist, with the kit's cell models
SCAN_DIR := $(CHECK_DIR)/scan_shift
SCAN_MODELS := $(PROJECT_ROOT)/tb/models/fakeram_256x64.sv $(PROJECT_ROOT)/tb/models/fakeram_256x128.sv

define run_scan_shift
	mkdir -p $(SCAN_DIR)
	python3 $(PROJECT_ROOT)/scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --netlist $(1) --output $(SCAN_DIR)/cells.v
	flops=$$(grep -c '^ *SDF' $(1)); \
	cd $(SCAN_DIR) && $(SIM_RUN) -nospecify --top scan_shift_tb cells.v $(SCAN_MODELS) $(1) \
	  $(PROJECT_ROOT)/tb/scan_shift_tb.sv +scan_flops=$$flops > $(2) 2>&1; \
	  echo $$? > $(2).status; grep -E '^(chain|scan shift|ERROR)' $(2) | head -n 40
endef

scan-shift: $(LAST_NETLIST)
	$(call run_scan_shift,$(LAST_NETLIST),$(SCAN_DIR)/shift.log)
	test "$$(cat $(SCAN_DIR)/shift.log.status)" = 0 && grep -q '^scan shift: .* 0 mismatches' $(SCAN_DIR)/shift.log

# two chain links swapped must fail
scan-shift-bad: $(LAST_NETLIST)
	mkdir -p $(SCAN_DIR)
	python3 $(PROJECT_ROOT)/tests/cases/swap_scan_links.py $(LAST_NETLIST) $(SCAN_DIR)/swapped.v
	$(call run_scan_shift,$(SCAN_DIR)/swapped.v,$(SCAN_DIR)/swapped.log)
	test "$$(cat $(SCAN_DIR)/swapped.log.status)" != 0 && grep -q 'scan shift mismatches' $(SCAN_DIR)/swapped.log

# equivalence of the last netlist with the RTL of a design file, guided by the stages of the
# synthesis of that RTL
EQUIV_DESIGN ?= design.json
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_REGISTERS ?= free
EQUIV_REFERENCE ?=
EQUIV_LOCKUP_LATCHES ?=
equivalence: $(LAST_NETLIST)
	EQUIV_DIR=$(CHECK_DIR)/equivalence EQUIV_NETLIST=$(LAST_NETLIST) EQUIV_DATABASE=$(LAST_DATABASE) \
	  EQUIV_STAGES=$(EQUIV_HINTS) EQUIV_SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v \
	  FLOW_SYNTH_DATABASE=$(RESULTS)/1_synth.odb \
	  EQUIV_THREADS=$(CHECK_THREADS) NUM_PIPES=$(NUM_PIPES) EQUIV_DESIGN=$(EQUIV_DESIGN) EQUIV_REGISTERS=$(EQUIV_REGISTERS) EQUIV_REFERENCE=$(EQUIV_REFERENCE) \
	  EQUIV_LOCKUP_LATCHES="$(EQUIV_LOCKUP_LATCHES)" \
	  $(PROJECT_ROOT)/tools/equivalence/run.sh

# the top-level bench in four states: every run of the design description
BENCH4_DIR := $(CHECK_DIR)/bench_four_state
BENCH_FILES := $(PROJECT_ROOT)/tb/exa_ref_model.sv $(PROJECT_ROOT)/tb/exa_traffic.sv $(PROJECT_ROOT)/tb/kasai_exa_tb.sv
.PHONY: bench-four-state
bench-four-state:
	mkdir -p $(BENCH4_DIR)
	cd $(BENCH4_DIR) && python3 -c 'import json; print("\n".join(json.load(open("$(PROJECT_ROOT)/design.json"))["bench"]["plusargs"]))' > runs.txt
	cd $(BENCH4_DIR) && failed=""; while read -r args; do \
	  name=$$(echo "$$args" | tr ' +=' '_..' ); \
	  $(SIM_RUN) --top kasai_exa_tb $(RTL_FILES) $(XCHECK_MODELS) $(BENCH_FILES) $$args +period_ns=0.909 > run$$name.log 2>&1; status=$$?; \
	  last=$$(tail -n 1 run$$name.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS $$args"; else echo "FAIL $$args: $$last"; failed="$$failed $$args"; fi; \
	done < runs.txt; test -z "$$failed"
