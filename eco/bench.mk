.PHONY: takeover-follow quad-takeover-follow

# directed case of release 1.1: a command on the exchange key of a command that has just taken over
# an entry of its full command set
TAKEOVER_DIR_ECO2 = $(ECO2_DIR)/takeover_follow
TAKEOVER_DIR_QUAD = $(QUAD_DIR)/takeover_follow
TAKEOVER_BENCH := $(PROJECT_ROOT)/eco/tb/exa_takeover_follow_tb.sv
TAKEOVER_PLUSARGS ?=
TAKEOVER_SUMMARY := ^takeover-follow cases

# $(1) target, $(2) RTL files, $(3) source copy that holds the release 1.1 bench, $(4) log
define run_takeover_follow
	mkdir -p $(dir $(4))
	cd $(dir $(4)) && $(SIM_RUN) --top exa_takeover_follow_tb -I$(PROJECT_ROOT)/quad/tb $(2) $(3)/tb/models/*.sv $(3)/tb/exa_ref_model.sv \
	  $(3)/tb/exa_traffic.sv $(TAKEOVER_BENCH) $(TAKEOVER_PLUSARGS) > $(4) 2>&1; \
	  echo $$? > $(4).status; grep -E '^case ' $(4) | head -n 6; \
	  grep -E '^(takeover-follow|command B sent|failed cases)' $(4)
	@summary=$$(grep -m 1 '$(TAKEOVER_SUMMARY)' $(4)); \
	if test "$$(cat $(4).status)" = 0 && grep -qx 'BENCH PASS' $(4); then \
	  echo "$(1): PASS ($$summary)"; \
	else test -n "$$summary" || tail -n 20 $(4); echo "$(1): FAIL ($${summary:-no summary, see $(4)})"; false; fi
endef

takeover-follow: eco2-source
	$(call run_takeover_follow,$@,$(ECO2_RTL_FILES),$(ECO2_SOURCE),$(TAKEOVER_DIR_ECO2)/takeover_follow.log)

quad-takeover-follow: quad-source
	$(call run_takeover_follow,$@,$(QUAD_RTL_FILES),$(QUAD_SOURCE),$(TAKEOVER_DIR_QUAD)/takeover_follow.log)
