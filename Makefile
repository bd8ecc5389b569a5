include tools/tools.mk

DESIGN     := hemstitch_rrs
BUILD_DIR  ?= build/$(DESIGN)
THREADS    ?= 8
N_ENGINES  ?= 8
PACKAGES   := rtl/rrs_pkg.sv $(filter-out rtl/rrs_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_FILES  ?= $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
export BUILD_DIR THREADS

SETUP      := flow/$(DESIGN)/setup.tcl flow/constraints/scan_chains.tcl
SDC        := flow/constraints/func.sdc flow/constraints/shift.sdc
FLOW_LIB   := flow/lib/stage.tcl flow/lib/scan.tcl
LOGS       := $(BUILD_DIR)/logs

.PHONY: all synth floorplan place cts route finish picture check early lint model clean FORCE
all: place picture check

# SYNTHESIS
synth: $(BUILD_DIR)/synth.v
$(BUILD_DIR)/synth.inputs: FORCE
	@scripts/inputs_hash $@ $(RTL_FILES) $(SYNTH_SCRIPT) $(SETUP) flow/constraints/func.sdc \
		-- N_ENGINES=$(N_ENGINES) '$(SYNTH_VERSION)'
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	@mkdir -p $(LOGS)
	$(call run_synth,$(DESIGN),$(RTL_FILES),N_ENGINES=$(N_ENGINES),$(BUILD_DIR),$(LOGS)/synth.log)

# FLOORPLAN, SCAN FLOPS AND POWER GRID
floorplan: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/floorplan.inputs: $(BUILD_DIR)/synth.v FORCE
	@scripts/inputs_hash $@ $(BUILD_DIR)/synth.v flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl \
		$(SETUP) $(SDC) $(FLOW_LIB) -- THREADS=$(THREADS) '$(PNR_VERSION)'
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.inputs
	$(call run_pnr,flow/$(DESIGN)/floorplan.tcl,$(LOGS)/floorplan.log,$(THREADS))

# PLACEMENT AND SCAN CHAINS
place: $(BUILD_DIR)/place.odb
$(BUILD_DIR)/place.inputs: $(BUILD_DIR)/floorplan.odb FORCE
	@scripts/inputs_hash $@ $(BUILD_DIR)/floorplan.odb flow/$(DESIGN)/place.tcl \
		$(SETUP) $(SDC) $(FLOW_LIB) flow/lib/report.tcl -- THREADS=$(THREADS) '$(PNR_VERSION)'
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.inputs
	$(call run_pnr,flow/$(DESIGN)/place.tcl,$(LOGS)/place.log,$(THREADS))

# LATER STAGES
# Clock tree (flow/$(DESIGN)/clock.tcl), routing and finishing come next; their targets stop here until then.
cts route finish:
	@echo "$@: this stage is not part of the flow yet; the flow ends at place" >&2
	@exit 1

# PICTURE AND CHECKS
picture: $(BUILD_DIR)/place.png
$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.odb flow/lib/picture.tcl
	STAGE=place $(call run_viewer,flow/lib/picture.tcl,$(LOGS)/picture.log)

check: $(BUILD_DIR)/place.odb
	STAGE=place $(call run_viewer,scripts/check_floorplan.tcl,$(LOGS)/check.log); status=$$?; \
		grep -E '^(PASS|FAIL)|passed' $(LOGS)/check.log; exit $$status

early: $(BUILD_DIR)/place.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD_DIR)/place.def

# The kit's memory and clock-gate models stand in for cells that synthesis takes from Liberty.
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.sv \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
lint:
	$(LINTER) --lint-only -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module $(DESIGN) $(RTL_FILES) \
		$(wildcard models/*.sv) $(addprefix -v ,$(KIT_MODELS))

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD_DIR)
