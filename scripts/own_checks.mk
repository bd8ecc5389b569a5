# OWN SIGN-OFF CHECKS
# The checks that the sign-off command does not make. They read the stage OWN_STAGE of BUILD_DIR.
OWN_STAGE   ?= final
OWN_DIR     ?= build/own/$(OWN_STAGE)
OWN_NETLIST ?= $(BUILD_DIR)/$(OWN_STAGE).v
OWN_CHAINS  ?= $(BUILD_DIR)/scan_chains.txt
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
NETLIST_SIM := scripts/own_checks/netlist_sim
LAYOUT_FIGURES := scripts/own_checks/layout_figures.tcl

# A layout run passes its PASS, FAIL and note lines on, and fails if it stopped before its closing count.
# $(call layout_verdicts,LOG)
layout_verdicts = grep -E '^(PASS|FAIL|note)' $(1); \
	grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(1) || { echo "FAIL own_layout: $(1) ends before its verdicts"; false; }

.PHONY: own-checks own-scan-shift own-reset-xcheck own-layout own-bad-inputs

own-checks:
	@status=0; \
	for check in own-scan-shift own-reset-xcheck own-layout; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# SCAN SHIFT
own-scan-shift:
	@$(NETLIST_SIM) --bench scan_shift --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) --work $(OWN_DIR)/scan_shift \
		--label $(OWN_STAGE) -- $(call netlist_sim_command,scan_shift_tb,$(CELL_MODELS))

# FOUR-STATE RESET
own-reset-xcheck:
	@status=0; \
	$(NETLIST_SIM) --bench reset_xcheck --netlist $(BUILD_DIR)/synth.v --work $(OWN_DIR)/reset_synth --label synth \
		-- $(call netlist_sim_command,reset_xcheck_tb,$(CELL_MODELS)) || status=1; \
	$(NETLIST_SIM) --bench reset_xcheck --netlist $(OWN_NETLIST) --work $(OWN_DIR)/reset_xcheck --label $(OWN_STAGE) \
		-- $(call netlist_sim_command,reset_xcheck_tb,$(CELL_MODELS)) || status=1; \
	exit $$status

# LAYOUT FIGURES
# Utilization is judged at the first placement, the rest on OWN_STAGE.
own-layout:
	@mkdir -p $(OWN_DIR)
	@status=0; \
	STAGE=place ITEMS=utilization $(call run_viewer,$(LAYOUT_FIGURES),$(OWN_DIR)/layout_place.log) || status=1; \
	$(call layout_verdicts,$(OWN_DIR)/layout_place.log) || status=1; \
	STAGE=$(OWN_STAGE) ITEMS='slvt clock_skew pick_loop' \
		$(call run_viewer,$(LAYOUT_FIGURES),$(OWN_DIR)/layout_$(OWN_STAGE).log) || status=1; \
	$(call layout_verdicts,$(OWN_DIR)/layout_$(OWN_STAGE).log) || status=1; \
	exit $$status

# BAD INPUTS
# Each check is run on an input with a planted fault and must fail with its own FAIL line.
# $(call expect_failure,CHECK NAME,COMMAND)
expect_failure = output=$$($(2)); status=$$?; echo "$$output" | grep -E '^(PASS|FAIL)'; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q '^FAIL $(1)'; then \
		echo "caught as it should be: $(1)"; \
	else \
		echo "FAIL own-bad-inputs: $(1) did not fail on its bad input"; exit 1; \
	fi

BAD_DIR := $(OWN_DIR)/bad

own-bad-inputs:
	@mkdir -p $(BAD_DIR)
	@scripts/own_checks/bad_input cross-scan $(OWN_NETLIST) $(BAD_DIR)/crossed.v --chains $(OWN_CHAINS)
	@$(call expect_failure,own_scan_shift,$(NETLIST_SIM) --bench scan_shift --netlist $(BAD_DIR)/crossed.v \
		--chains $(OWN_CHAINS) --work $(BAD_DIR)/scan_crossed --label crossed \
		-- $(call netlist_sim_command,scan_shift_tb,$(CELL_MODELS)))
	@scripts/own_checks/bad_input short-chain $(OWN_CHAINS) $(BAD_DIR)/short_chains.txt
	@$(call expect_failure,own_scan_shift,$(NETLIST_SIM) --bench scan_shift --netlist $(OWN_NETLIST) \
		--chains $(BAD_DIR)/short_chains.txt --work $(BAD_DIR)/scan_short --label short \
		-- $(call netlist_sim_command,scan_shift_tb,$(CELL_MODELS)))
	@scripts/own_checks/bad_input float-enable $(BUILD_DIR)/synth.v $(BAD_DIR)/open_enable.v
	@$(call expect_failure,own_reset_xcheck,$(NETLIST_SIM) --bench reset_xcheck --netlist $(BAD_DIR)/open_enable.v \
		--work $(BAD_DIR)/reset_open_enable --label open_enable \
		-- $(call netlist_sim_command,reset_xcheck_tb,$(CELL_MODELS)))
	@scripts/own_checks/bad_input slvt $(BUILD_DIR)/place.def $(BAD_DIR)/slvt.def
	@$(call expect_failure,own_slvt,CHECK_DEF=$(BAD_DIR)/slvt.def STAGE=place ITEMS=slvt \
		$(call run_viewer,$(LAYOUT_FIGURES),$(BAD_DIR)/layout_slvt.log); code=$$?; cat $(BAD_DIR)/layout_slvt.log; exit $$code)
