# clock tree: LVT buffers only, both trees held to 25 ps of skew so that the port registers
# stay within 30 ps of the mean arrival, and small leaf clusters, whose skew the scan paths feel
export PRE_CTS_TCL = $(FLOW_DIR_PROJECT)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR_PROJECT)/cts_post.tcl
export BLOCK_SDC := $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -no_inverters -max_skew 25 \
  -sink_clustering_size 30 -sink_clustering_max_diameter 20

# timing repair after the tree and at global route; the hold margin covers the difference
# between the flow's extraction and sign-off's
export HOLD_SLACK_MARGIN = 3
export SETUP_SLACK_MARGIN = 0

# final report: M8 and M9 carry the mesh but have no resistance in the platform
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR_PROJECT)/final_pre.tcl
