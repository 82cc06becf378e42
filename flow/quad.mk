.PHONY: quad-source quad-synth quad-synth-pipe quad-synth-top

# four-pipeline derivative: the release 1.1 copy with a second patch, in a build folder of its own
QUAD_DIR := $(BUILD)/quad
QUAD_SOURCE := $(QUAD_DIR)/source
QUAD_PATCH := quad/pipes.patch
QUAD_DESIGN := quad/design.json
QUAD_PIPE_DESIGN := quad/exa_pipe.json
QUAD_RTL_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(QUAD_DESIGN)"))["files"]))'))
QUAD_PIPE_RTL_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(QUAD_PIPE_DESIGN)"))["files"]))'))
QUAD_COPIED := $(QUAD_SOURCE)/copied
QUAD_STAMP := $(QUAD_DIR)/patched.sha256

quad-source: $(QUAD_STAMP)
$(QUAD_DIR)/source.sha256: $(ECO2_PATCH) $(QUAD_PATCH) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) always
	@$(CONTENT_STAMP)
$(QUAD_COPIED): $(QUAD_DIR)/source.sha256
	rm -rf $(QUAD_SOURCE) && mkdir -p $(QUAD_SOURCE)
	cp -r rtl tb $(QUAD_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(QUAD_SOURCE) < $(ECO2_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(QUAD_SOURCE) < $(QUAD_PATCH)
	find $(QUAD_SOURCE) -type f -exec touch -r $(QUAD_PATCH) {} +
	touch $@
$(QUAD_STAMP): $(QUAD_COPIED)
	@cat $(QUAD_RTL_FILES) | sha256sum > $@.new$$$$; if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi

# synthesis of each level on the updated kit: the lookup pipeline alone, and the top with the
# pipeline as a black box
QUAD_DONT_USE = $(DONT_USE_CELLS) $(shell cat $(KIT_BANNED))
QUAD_PIPE_SYNTH_DIR := $(QUAD_DIR)/synth_pipe
QUAD_TOP_SYNTH_DIR := $(QUAD_DIR)/synth_top
QUAD_PIPE_SDC := $(PROJECT_ROOT)/constraints/exa_pipe_func.sdc
QUAD_TOP_SDC := $(PROJECT_ROOT)/constraints/kasai_exa_quad_func.sdc

quad-synth: quad-synth-pipe quad-synth-top
quad-synth-pipe: $(QUAD_STAMP) $(KIT_BANNED)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(QUAD_PIPE_SYNTH_DIR) SYNTH_NETLIST=$(QUAD_PIPE_SYNTH_DIR)/exa_pipe.v \
	  SYNTH_TOP=exa_pipe RTL_FILES="$(QUAD_PIPE_RTL_FILES)" SYNTH_SDC=$(QUAD_PIPE_SDC) NUM_PIPES=4 \
	  PLATFORM_DIR=$(KIT_PLATFORM) DONT_USE_CELLS="$(QUAD_DONT_USE)"
quad-synth-top: $(QUAD_STAMP) $(KIT_BANNED)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(QUAD_TOP_SYNTH_DIR) SYNTH_BLACKBOX=exa_pipe \
	  RTL_FILES="$(QUAD_RTL_FILES)" SYNTH_SDC=$(QUAD_TOP_SDC) NUM_PIPES=4 \
	  PLATFORM_DIR=$(KIT_PLATFORM) DONT_USE_CELLS="$(QUAD_DONT_USE)"

# the two levels of the layout, and the directed bench case
-include flow/quad_pipe.mk
-include flow/quad_top.mk
-include quad/bench.mk
-include quad/pipe_bench.mk
-include quad/mutant_cases.mk
-include quad/survivors.mk
-include quad/threshold_bus.mk
-include flow/quad_checks.mk
-include flow/quad_handoff.mk

# picture of the routed top: its cells coloured by unit and the four blocks by outline
.PHONY: quad-top-image
quad-top-image:
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEF=$(QUAD_VIEWS)/exa_pipe.lef IMAGE_DEF=$(QUAD_TOP_RESULTS)/6_final.def \
	  IMAGE_PNG=$(QUAD_DIR)/layout_quad_top.png IMAGE_WIDTH=1000 klayout -zz -r $(PROJECT_ROOT)/scripts/quad_layout_image.py
