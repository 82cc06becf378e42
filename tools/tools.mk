# synthesis: gatesyn
SYNTH_TOOL := gatesyn
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= high
SYNTH_VT ?= LVT
SYNTH_CMD = $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json $(PROJECT_ROOT)/tools/synth.tcl

# place and route: laypnr, which runs the flow's OpenROAD scripts
PNR_EXE := /usr/local/bin/laypnr
PNR_CMD = $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS)
# timer settings of the layout tool's own that ECO timing needs to agree with sign-off
PNR_TIMING_TCL := $(PROJECT_ROOT)/tools/pnr_timing.tcl
# hold repair of an ECO stage that mends missed ends only: the layout tool otherwise pads every end
# that meets hold narrowly, which took 1,213 hold buffers for 17 missed ends in the release 1.5
# stage at 1.1 GHz, most on scan chain links
PNR_HOLD_MISSED_ONLY := -hold_missed_only

# simulation: poppy
SIM_TOOL := poppy

# equivalence: eqcheck
EQUIV_TOOL := eqcheck

export SYNTH_THREADS SYNTH_EFFORT SYNTH_VT PNR_TIMING_TCL

# gate patch of an ECO: one small module mapped to the updated kit's cells, slow corner, SLVT;
# $(1) top, $(2) sources, $(3) netlist, $(4) constraints if not eco/gates.sdc
synth_gates = set -f; $(SYNTH_TOOL) --top $(1) $(foreach lib,$(ECO2_GATE_LIBS),--lib $(lib)) --threads 4 \
  $$(for cell in $(ECO2_GATE_DONT_USE); do printf -- '--dont-use %s ' "$$cell"; done) --same-polarity \
  --sdc $(or $(4),$(PROJECT_ROOT)/eco/gates.sdc) -o $(3) $(2) > $(3).log 2>&1 || (tail $(3).log; false)

# per-net routing layers for a hook of the flow
PNR_NET_LAYERS_TCL := $(PROJECT_ROOT)/tools/net_layers.tcl
export PNR_NET_LAYERS_TCL
