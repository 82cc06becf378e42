# the 1.2 GHz speed grade: the original build's floorplan, grid and hooks with the fast constraints
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/kasai_exa_fast_func.sdc
export BLOCK_SDC := $(SDC_FILE)

# clock tree: the stock tree of the original build's hooks, then a fixed delay at its root to
# bring the mean insertion back to release 1.1's (plan, clock tree of the fast build)
export POST_CTS_TCL = $(FLOW_DIR_PROJECT)/fast_cts_post.tcl
export CLOCK_ROOT_DELAY_CELLS = BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
