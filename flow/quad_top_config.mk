export DESIGN_NAME = kasai_exa
export DESIGN_NICKNAME = kasai_exa
export PLATFORM = asap7

export FLOW_DIR_PROJECT := $(PROJECT_ROOT)/flow
export SDC_FILE = $(PROJECT_ROOT)/constraints/kasai_exa_quad_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/kasai_exa_quad_shift.sdc
export INTERFACE_DOC = $(PROJECT_ROOT)/doc/interface.rst

# libraries: LVT first, SLVT for repair; the four lookup pipelines are one hardened block,
# timed by its own view at each corner
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export QUAD_VIEWS ?= $(PROJECT_ROOT)/build/quad/views
export QUAD_BLOCK_LEF ?= $(PROJECT_ROOT)/build/quad/top/exa_pipe.lef
export ADDITIONAL_LEFS = $(QUAD_BLOCK_LEF)
export ADDITIONAL_LIBS = $(QUAD_VIEWS)/exa_pipe_SS.lib
export ADDITIONAL_GDS = $(QUAD_VIEWS)/exa_pipe.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(QUAD_VIEWS)/exa_pipe_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(QUAD_VIEWS)/exa_pipe_FF.lib

# floorplan
include $(FLOW_DIR_PROJECT)/quad_outline.mk
export PRE_FLOORPLAN_TCL = $(FLOW_DIR_PROJECT)/quad_dont_use.tcl
export FOOTPRINT_TCL = $(FLOW_DIR_PROJECT)/quad_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR_PROJECT)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR_PROJECT)/quad_blocks.tcl
export TAPCELL_TCL = $(FLOW_DIR_PROJECT)/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR_PROJECT)/quad_clock_row.tcl
export PDN_TCL = $(FLOW_DIR_PROJECT)/quad_pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR_PROJECT)/quad_pdn_post.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROW_UM = 14
export BUMP_PITCH_UM = 32.4
export BUMP_PAD_UM = 16
export QUAD_M6_STRAP_PITCH ?= 4.32
export SCAN_CHAINS = 16

# placement: the band's cells fill 53% of its rows. A target of 0.65 left the first global route
# 4,662 tracks over its adjusted capacity (6,310 with the placer's second seed), 0.58 left 3,378 (3,646).
export PLACE_DENSITY = 0.58
export BUFFER_PORTS_ARGS = -buffer_cell BUFx3_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR_PROJECT)/quad_scan_stitch.tcl

# routing layers: the block ends at M5 and leaves M6 and M7 to the top, M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR_PROJECT)/fastroute.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR_PROJECT)/quad_route_post.tcl

# clock tree: LVT buffers held to 25 ps of skew over the top's registers; the blocks' clock pins
# are fed after the tree, early by their own insertion
export PRE_CTS_TCL = $(FLOW_DIR_PROJECT)/quad_cts_pre.tcl
# delay cells (BUFx4) ahead of the registers' tree and of the blocks': two and one put the routed
# blocks' registers about 8 ps after the top's mean, which the requests into the blocks need, since
# they share no clock path with the top's registers
export QUAD_REGISTER_DELAY_CELLS = 2
export QUAD_BLOCK_DELAY_CELLS = 1
export POST_CTS_TCL = $(FLOW_DIR_PROJECT)/quad_cts_post.tcl
export BLOCK_SDC := $(PROJECT_ROOT)/constraints/kasai_exa_quad_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -no_inverters -max_skew 25 \
  -sink_clustering_size 30 -sink_clustering_max_diameter 20

# timing repair after the tree and at global route; the routed top read setup 11 ps and hold 12 ps
# worse than the flow's estimate on the band's long wires and on scan hops between branches
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 25

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR_PROJECT)/final_pre.tcl
