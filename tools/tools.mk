# synthesis: gatesyn
SYNTH_TOOL := gatesyn
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= high
SYNTH_VT ?= LVT
SYNTH_CMD = $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json $(PROJECT_ROOT)/tools/synth.tcl

# place and route: laypnr, which runs the flow's OpenROAD scripts
PNR_EXE := /usr/local/bin/laypnr
PNR_CMD = $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS)

# simulation: poppy
SIM_TOOL := poppy

# equivalence: eqcheck
EQUIV_TOOL := eqcheck

export SYNTH_THREADS SYNTH_EFFORT SYNTH_VT
