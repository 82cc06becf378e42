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

# reports of the routed layout, made through the flow's makefile, which reads this file
.PHONY: congestion-map worst-paths

# usage against capacity of every gcell after the flow's global route, and its picture
congestion-map:
	CONGESTION_DATABASE=$(RESULTS_DIR)/5_1_grt.odb CONGESTION_REPORT=$(REPORTS_DIR)/congestion_map.rpt \
	  $(OPENROAD_CMD) $(FLOW_DIR_PROJECT)/congestion.tcl > $(LOG_DIR)/congestion_map.log 2>&1 \
	  || (tail $(LOG_DIR)/congestion_map.log; false)
	tail -n 1 $(LOG_DIR)/congestion_map.log
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(firstword $(wildcard $(RESULTS_DIR)/6_final.def) $(RESULTS_DIR)/3_place.def) \
	  IMAGE_CONGESTION=$(REPORTS_DIR)/congestion_map.csv IMAGE_PNG=$(REPORTS_DIR)/congestion_map.png IMAGE_WIDTH=700 \
	  klayout -zz -r $(PROJECT_ROOT)/scripts/layout_image.py

# ten worst setup paths at the slow corner and ten worst hold paths at the fast corner, function mode,
# one corner a session, as tables for the run records
worst-paths:
	for corner in slow fast; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) PATHS_CORNER=$$corner PATHS_DEF=$(RESULTS_DIR)/6_final.def \
	  PATHS_SPEF=$(RESULTS_DIR)/6_final.spef PATHS_SDC=$(PROJECT_ROOT)/constraints/kasai_exa_func.sdc \
	  PATHS_RST=$(REPORTS_DIR)/worst_paths_$$corner.rst \
	  openroad -exit -no_init -threads 2 $(PROJECT_ROOT)/scripts/worst_paths.tcl > $(LOG_DIR)/worst_paths_$$corner.log 2>&1 \
	  || { tail $(LOG_DIR)/worst_paths_$$corner.log; exit 1; }; \
	  tail -n 1 $(LOG_DIR)/worst_paths_$$corner.log; \
	done
	cat $(REPORTS_DIR)/worst_paths_slow.rst $(REPORTS_DIR)/worst_paths_fast.rst > $(REPORTS_DIR)/worst_paths.rst
