export DESIGN_NAME = kasai_exa
export DESIGN_NICKNAME = kasai_exa
export PLATFORM = asap7

export FLOW_DIR_PROJECT := $(PROJECT_ROOT)/flow
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/kasai_exa_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/kasai_exa_shift.sdc
export INTERFACE_DOC = $(PROJECT_ROOT)/doc/interface.rst

# libraries: LVT first, so that taps, ties and fill are LVT; SLVT for repair only
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_NAMES = fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
include $(FLOORPLAN_SIZE_MK)
export FOOTPRINT_TCL = $(FLOW_DIR_PROJECT)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR_PROJECT)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR_PROJECT)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR_PROJECT)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR_PROJECT)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR_PROJECT)/bumps.tcl
export MACRO_CHANNEL_UM = 7.0
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROW_UM = 14
export BUMP_PITCH_UM = 35
export BUMP_PAD_UM = 16

# placement
# denser than the outline's 62%, since the macro band leaves 45% of the rows free and
# logic spread over all of them missed the clock by up to 130 ps at placement
export PLACE_DENSITY = 0.75
export BUFFER_PORTS_ARGS = -buffer_cell BUFx3_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR_PROJECT)/scan_stitch.tcl
export SCAN_CHAINS = 16

# routing layers: signals and clocks up to M7, M8 and M9 for power
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR_PROJECT)/fastroute.tcl

# clock tree, routing and finish
include $(FLOW_DIR_PROJECT)/layout.mk
