# hand-off views; each corner's Liberty comes from a session of its own, with constraints
# that leave out the driving cell of the ports, which the chip top gives
HANDOFF_DIR := $(BUILD)/handoff
handoff: $(RESULTS)/6_final.def
	mkdir -p $(HANDOFF_DIR)/sdc
	for sdc in $(SDC_FILES); do sed '/^set_driving_cell/d' $$sdc > $(HANDOFF_DIR)/sdc/$$(basename $$sdc); done
	for corner in slow typical fast; do \
	  HANDOFF_CORNER=$$corner HANDOFF_DATABASE=$(RESULTS)/6_final.odb HANDOFF_SPEF=$(RESULTS)/6_final.spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/sdc/kasai_exa_func.sdc HANDOFF_DIR=$(HANDOFF_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_CMD) $(PROJECT_ROOT)/flow/handoff.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 || { tail $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	done
	cp $(RESULTS)/6_final.gds $(HANDOFF_DIR)/kasai_exa.gds
	cp $(RESULTS)/6_final.v $(HANDOFF_DIR)/kasai_exa.v
	cp $(RESULTS)/6_final.spef $(HANDOFF_DIR)/kasai_exa.spef
	cp $(SDC_FILES) $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)
