include tools/tools.mk

DESIGN      := hemstitch_rrs
BUILD_DIR   ?= build/$(DESIGN)
THREADS     ?= 8
N_ENGINES   ?= 2
UTILIZATION ?=
ASPECT      ?=
ROW_CHANNEL ?=
ROUTE_TIME_LIMIT ?=
export BUILD_DIR THREADS UTILIZATION ASPECT ROW_CHANNEL ROUTE_TIME_LIMIT

design_field = $(shell python3 -c "import json; value = json.load(open('design.json'))$(1); print(value if isinstance(value, str) else ' '.join(value))")
ifndef RTL_FILES
RTL_FILES   := $(call design_field,['files'])
endif
BENCH_TOP   := $(call design_field,['bench']['top'])
BENCH_FILES := $(call design_field,['bench']['files'])
# Bound to internal names, so only the RTL runs of make take it, never a netlist run.
BENCH_RTL_CHECKS := tb/rrs_read_bus_checks.sv
CLOCK_PORTS := $(shell python3 -c "import json; print(' '.join(clock['port'] for clock in json.load(open('design.json'))['clocks']))")
MODELS      := $(sort $(wildcard models/*.sv))
SLOW_LIBS   := $(shell echo 'source flow/$(DESIGN)/setup.tcl; puts [corner_libs ss]' | tclsh)
# The routed stages may swap cells to SLVT (flow/lib/slvt.tcl).
ROUTED_SLOW_LIBS := $(shell echo 'source flow/$(DESIGN)/setup.tcl; set vt_tags {L R SL}; puts [corner_libs ss]' | tclsh)

SETUP       := flow/$(DESIGN)/setup.tcl flow/constraints/scan_chains.tcl
SDC         := flow/constraints/func.sdc flow/constraints/shift.sdc
FLOW_LIB    := flow/lib/stage.tcl flow/lib/scan.tcl $(PNR_HOOKS)
LOGS        := $(BUILD_DIR)/logs
BENCH_DIR   := build/bench_make

.PHONY: all synth floorplan place cts groute route close skew limits finish picture check early equiv equiv-place lint bench bench-periods bench-open \
	fourstate formal rtl-signoff signoff signoff-record route-check equiv-route ci model clean handoff handoff-check handoff-bad-model FORCE
all: finish picture check

# SYNTHESIS
synth: $(BUILD_DIR)/synth.v
$(BUILD_DIR)/synth.inputs: FORCE
	@scripts/inputs_hash $@ $(RTL_FILES) $(SYNTH_SCRIPT) $(SETUP) flow/constraints/func.sdc \
		-- N_ENGINES=$(N_ENGINES) '$(SYNTH_VERSION)'
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	@mkdir -p $(LOGS)
	@scripts/source_state > $(BUILD_DIR)/synth.source
	$(call run_synth,$(DESIGN),$(RTL_FILES),N_ENGINES=$(N_ENGINES),$(BUILD_DIR),$(LOGS)/synth.log)

# FLOORPLAN, SCAN FLOPS AND POWER GRID
floorplan: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/floorplan.inputs: $(BUILD_DIR)/synth.v FORCE
	@scripts/inputs_hash $@ $(BUILD_DIR)/synth.v flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl \
		$(SETUP) $(SDC) $(FLOW_LIB) -- THREADS=$(THREADS) UTILIZATION=$(UTILIZATION) ASPECT=$(ASPECT) ROW_CHANNEL=$(ROW_CHANNEL) \
		'$(PNR_VERSION)'
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.inputs
	$(call run_pnr,flow/$(DESIGN)/floorplan.tcl,$(LOGS)/floorplan.log,$(THREADS))

# PLACEMENT AND SCAN CHAINS
place: $(BUILD_DIR)/place.odb
$(BUILD_DIR)/place.inputs: $(BUILD_DIR)/floorplan.odb FORCE
	@scripts/inputs_hash $@ $(BUILD_DIR)/floorplan.odb flow/$(DESIGN)/place.tcl \
		$(SETUP) $(SDC) $(FLOW_LIB) flow/lib/report.tcl -- THREADS=$(THREADS) '$(PNR_VERSION)'
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.inputs
	$(call run_pnr,flow/$(DESIGN)/place.tcl,$(LOGS)/place.log,$(THREADS))
	@scripts/record_run $(BUILD_DIR) place N_ENGINES=$(N_ENGINES)

# CLOCK TREE AND REPAIR
cts: $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/cts.inputs: $(BUILD_DIR)/place.odb FORCE
	@scripts/inputs_hash $@ $(BUILD_DIR)/place.odb flow/$(DESIGN)/cts.tcl flow/lib/eco.tcl flow/lib/clock_gates.tcl \
		$(SETUP) $(SDC) $(FLOW_LIB) flow/lib/report.tcl -- THREADS=$(THREADS) '$(PNR_VERSION)'
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.inputs
	$(call run_pnr,flow/$(DESIGN)/cts.tcl,$(LOGS)/cts.log,$(THREADS))
	@scripts/record_run $(BUILD_DIR) cts N_ENGINES=$(N_ENGINES)

# GLOBAL ROUTE AND REPAIR
groute: $(BUILD_DIR)/groute.odb
$(BUILD_DIR)/groute.inputs: $(BUILD_DIR)/cts.odb FORCE
	@scripts/inputs_hash $@ $(BUILD_DIR)/cts.odb flow/$(DESIGN)/groute.tcl \
		$(SETUP) $(SDC) $(FLOW_LIB) flow/lib/report.tcl -- THREADS=$(THREADS) '$(PNR_VERSION)'
$(BUILD_DIR)/groute.odb: $(BUILD_DIR)/groute.inputs
	$(call run_pnr,flow/$(DESIGN)/groute.tcl,$(LOGS)/groute.log,$(THREADS))
	@scripts/route_overflow $(LOGS)/groute.log $(BUILD_DIR)/groute_congestion.rpt >> $(BUILD_DIR)/groute_summary.txt
	@scripts/record_run $(BUILD_DIR) groute N_ENGINES=$(N_ENGINES)

# DETAILED ROUTE, REPAIR AND FILLERS
route: $(BUILD_DIR)/route.odb
$(BUILD_DIR)/route.inputs: $(BUILD_DIR)/groute.odb FORCE
	@scripts/inputs_hash $@ $(BUILD_DIR)/groute.odb flow/$(DESIGN)/route.tcl flow/lib/slvt.tcl \
		$(SETUP) $(SDC) $(FLOW_LIB) flow/lib/report.tcl -- THREADS=$(THREADS) ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) \
		'$(PNR_VERSION)'
$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.inputs
	$(call run_pnr,flow/$(DESIGN)/route.tcl,$(LOGS)/route.log,$(THREADS))
	@scripts/record_run $(BUILD_DIR) route N_ENGINES=$(N_ENGINES)

# SIZING ON THE ROUTED LAYOUT
close: $(BUILD_DIR)/close.odb
$(BUILD_DIR)/close.inputs: $(BUILD_DIR)/route.odb FORCE
	@scripts/inputs_hash $@ $(BUILD_DIR)/route.odb flow/$(DESIGN)/close.tcl flow/lib/eco.tcl flow/lib/slvt.tcl \
		$(SETUP) $(SDC) $(FLOW_LIB) flow/lib/report.tcl -- THREADS=$(THREADS) '$(PNR_VERSION)'
$(BUILD_DIR)/close.odb: $(BUILD_DIR)/close.inputs
	$(call run_pnr,flow/$(DESIGN)/close.tcl,$(LOGS)/close.log,$(THREADS))
	@scripts/record_run $(BUILD_DIR) close N_ENGINES=$(N_ENGINES)

# PORT-REGISTER SKEW ON THE ROUTED LAYOUT
# Clock buffers above port registers that the routed clock wires left far from the mean arrival are sized, and
# only their nets are routed again (runs/r24_port_skew.rst).
skew: $(BUILD_DIR)/skew.odb
$(BUILD_DIR)/skew.inputs: $(BUILD_DIR)/close.odb FORCE
	@scripts/inputs_hash $@ $(BUILD_DIR)/close.odb flow/$(DESIGN)/skew.tcl flow/lib/eco.tcl flow/lib/slvt.tcl \
		$(SETUP) $(SDC) $(FLOW_LIB) flow/lib/report.tcl -- THREADS=$(THREADS) '$(PNR_VERSION)'
$(BUILD_DIR)/skew.odb: $(BUILD_DIR)/skew.inputs
	$(call run_pnr,flow/$(DESIGN)/skew.tcl,$(LOGS)/skew.log,$(THREADS))
	@scripts/record_run $(BUILD_DIR) skew N_ENGINES=$(N_ENGINES)

# SLEW LIMITS ON THE ROUTED LAYOUT
# Long nets whose loads are near or over the slew limit are split by a buffer, and only the changed cells'
# nets are routed again.
limits: $(BUILD_DIR)/limits.odb
$(BUILD_DIR)/limits.inputs: $(BUILD_DIR)/skew.odb FORCE
	@scripts/inputs_hash $@ $(BUILD_DIR)/skew.odb flow/$(DESIGN)/limits.tcl flow/lib/eco.tcl flow/lib/slvt.tcl \
		$(SETUP) $(SDC) $(FLOW_LIB) flow/lib/report.tcl -- THREADS=$(THREADS) '$(PNR_VERSION)'
$(BUILD_DIR)/limits.odb: $(BUILD_DIR)/limits.inputs
	$(call run_pnr,flow/$(DESIGN)/limits.tcl,$(LOGS)/limits.log,$(THREADS))
	@scripts/record_run $(BUILD_DIR) limits N_ENGINES=$(N_ENGINES)

# PARASITICS, GDS AND HAND-OFF VIEWS
finish: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.inputs: $(BUILD_DIR)/limits.odb FORCE
	@scripts/inputs_hash $@ $(BUILD_DIR)/limits.odb flow/$(DESIGN)/finish.tcl flow/lib/slvt.tcl \
		$(SETUP) $(SDC) $(FLOW_LIB) -- THREADS=$(THREADS) '$(PNR_VERSION)'
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.inputs
	$(call run_pnr,flow/$(DESIGN)/finish.tcl,$(LOGS)/finish.log,$(THREADS))

# HAND-OFF VIEWS
# What chip integration takes from a finished layout. HANDOFF_FROM names the layout's folder, so that the B0 ECO's
# views come from its own folder (HANDOFF_FROM=build/NAME, with HANDOFF_SDC_DIR for its constraints); the A0 layout
# is finished first when it is out of date.
HANDOFF_FROM       ?= $(BUILD_DIR)
HANDOFF_DIR        := $(HANDOFF_FROM)/handoff
HANDOFF_SDC_DIR    ?= flow/constraints
VIEW_MODES         := func shift
VIEW_CORNERS       := ss tt ff
VIEWS              := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
MODEL_TOLERANCE_PS ?= 5
HANDOFF_LAYOUT     := $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pg.v \
	$(HANDOFF_DIR)/$(DESIGN)_pins.txt
HANDOFF_LIBS       := $(foreach view,$(VIEWS),$(HANDOFF_DIR)/$(DESIGN)_$(view).lib)
HANDOFF_FILES      := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_LAYOUT) $(HANDOFF_LIBS) \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)

handoff: $(HANDOFF_FILES) handoff-check

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_FROM)/final.gds
	@mkdir -p $(HANDOFF_DIR)/work
	cp $< $@

# The kit has one set of extraction rules, so every corner's SPEF is the finish stage's extraction.
$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_FROM)/final.gds
	@mkdir -p $(HANDOFF_DIR)/work
	cp $(HANDOFF_FROM)/final.spef $@

$(HANDOFF_LAYOUT) &: $(HANDOFF_FROM)/final.gds flow/$(DESIGN)/handoff.tcl $(SETUP) $(PNR_HOOKS)
	@mkdir -p $(HANDOFF_DIR)/work
	$(call run_view,flow/$(DESIGN)/handoff.tcl,$(HANDOFF_DIR)/work/handoff.log,-,-)

# Each mode and corner in a session of its own, which also writes the flat port timing that the check compares.
define timing_view
$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).lib: $(HANDOFF_FROM)/final.gds $(HANDOFF_DIR)/$(DESIGN)_$(2).spef \
		$(HANDOFF_SDC_DIR)/$(1).sdc flow/$(DESIGN)/timing_view.tcl flow/lib/port_timing.tcl $(SETUP) $(PNR_HOOKS)
	VIEW_SDC=$(HANDOFF_SDC_DIR)/$(1).sdc $$(call run_view,flow/$(DESIGN)/timing_view.tcl,$(HANDOFF_DIR)/work/view_$(1)_$(2).log,$(1),$(2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# The constraints of each mode as the slow corner's session read them.
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/$(DESIGN)_%_ss.lib
	cp $(HANDOFF_DIR)/work/$*_ss.sdc $@

# Every model against flat timing at the ports, mode by mode and corner by corner.
handoff-check: $(HANDOFF_LIBS) $(HANDOFF_LAYOUT)
	@status=0; rm -f $(HANDOFF_DIR)/model_check.txt; \
	for view in $(VIEWS); do \
		log=$(HANDOFF_DIR)/work/check_$$view.log; \
		MODEL_TOLERANCE_PS=$(MODEL_TOLERANCE_PS) $(call run_view,scripts/check_model.tcl,$$log,$${view%_*},$${view#*_}) \
			|| status=1; \
		grep -E '^(PASS|FAIL)' $$log >> $(HANDOFF_DIR)/model_check.txt \
			|| { echo "FAIL $(DESIGN)_$$view: the check gave no verdict, see $$log" >> $(HANDOFF_DIR)/model_check.txt; status=1; }; \
	done; \
	cat $(HANDOFF_DIR)/model_check.txt; exit $$status

# The check on a model with one setup arc moved by 20 ps, which it must reject.
handoff-bad-model: $(HANDOFF_DIR)/$(DESIGN)_func_ss.lib $(HANDOFF_LAYOUT)
	scripts/bad_model $< $(HANDOFF_DIR)/work/bad_func_ss.lib dma_tvalid 20
	@log=$(HANDOFF_DIR)/work/check_bad_func_ss.log; \
	MODEL_LIB=$(HANDOFF_DIR)/work/bad_func_ss.lib MODEL_TOLERANCE_PS=$(MODEL_TOLERANCE_PS) \
		$(call run_view,scripts/check_model.tcl,$$log,func,ss); status=$$?; \
	grep -E '^(PASS|FAIL)' $$log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL' $$log; then echo "PASS handoff-bad-model: the moved arc was caught"; \
	else echo "FAIL handoff-bad-model: the check passed a wrong model"; exit 1; fi

# ROUTE CHECK
# Router DRC, wiring, antenna and slack figures of the routed and sized layout, against the project's rows in
# signoff/pending.
route-check: $(BUILD_DIR)/limits.odb
	scripts/check_route $(BUILD_DIR)/limits_summary.txt signoff/pending

# PICTURE AND CHECKS
picture: $(BUILD_DIR)/place.png $(BUILD_DIR)/final.png
$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.odb flow/lib/picture.tcl
	STAGE=place $(call run_viewer,flow/lib/picture.tcl,$(LOGS)/picture.log)
$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.gds flow/lib/picture.tcl
	STAGE=final $(call run_viewer,flow/lib/picture.tcl,$(LOGS)/picture_final.log)

check: $(BUILD_DIR)/place.odb
	STAGE=place $(call run_viewer,scripts/check_floorplan.tcl,$(LOGS)/check.log); status=$$?; \
		grep -E '^(PASS|FAIL)|passed' $(LOGS)/check.log; exit $$status

early: $(BUILD_DIR)/place.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD_DIR)/place.def --out build/signoff/early

# EQUIVALENCE
# The synthesized netlist, and the placed one with its scan chains, repairs and taps, each against the RTL.
EQUIV_NETLIST ?= $(BUILD_DIR)/synth.v
equiv: $(BUILD_DIR)/synth.v
	@mkdir -p $(LOGS)
	$(call run_equiv,$(EQUIV_NETLIST),$(BUILD_DIR)/equiv,$(LOGS)/equiv.log); status=$$?; \
		tail -n 1 $(LOGS)/equiv.log; exit $$status

equiv-place: $(BUILD_DIR)/place.odb
	$(call run_equiv,$(BUILD_DIR)/place.v,$(BUILD_DIR)/equiv_place,$(LOGS)/equiv_place.log); status=$$?; \
		tail -n 1 $(LOGS)/equiv_place.log; exit $$status

equiv-route: SLOW_LIBS = $(ROUTED_SLOW_LIBS)
equiv-route: $(BUILD_DIR)/limits.odb
	$(call run_equiv,$(BUILD_DIR)/limits.v,$(BUILD_DIR)/equiv_route,$(LOGS)/equiv_route.log); status=$$?; \
		tail -n 1 $(LOGS)/equiv_route.log; exit $$status

# LINT
lint:
	$(call run_lint,$(DESIGN),$(RTL_FILES) $(MODELS))

# TESTBENCH
bench: $(BENCH_DIR)/obj/$(BENCH_TOP)
	scripts/run_bench $(BENCH_DIR)/logs -- $<

# Every run again at the B0 period and at the longest clk period of the interface specification. At 4.8 ns the
# south port carries 85 bytes per tick, too little for the rate run's three QPs, so that run is left out there.
bench-periods: $(BENCH_DIR)/obj/$(BENCH_TOP)
	@status=0; \
	scripts/run_bench --period 0.952 $(BENCH_DIR)/logs_0.952 -- $< || status=1; \
	scripts/run_bench --period 4.8 --skip test=rate $(BENCH_DIR)/logs_4.8 -- $< || status=1; \
	exit $$status

# Runs that the design does not meet yet, so they stay out of design.json and CI and each must end BENCH PASS to pass.
BENCH_OPEN := test=random_order
bench-open: $(BENCH_DIR)/obj/$(BENCH_TOP)
	@mkdir -p $(BENCH_DIR)/logs_open; status=0; \
	for run in $(BENCH_OPEN); do \
		$< +$$run +seed=1 +period_ns=1 > $(BENCH_DIR)/logs_open/$$run.log 2>&1; \
		if [ "$$(grep -v '^- ' $(BENCH_DIR)/logs_open/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
			echo "PASS $$run"; else echo "FAIL $$run ($(BENCH_DIR)/logs_open/$$run.log)"; status=1; fi; \
		grep 'beats per kcycle' $(BENCH_DIR)/logs_open/$$run.log; \
	done; exit $$status

$(BENCH_DIR)/obj/$(BENCH_TOP): design.json $(RTL_FILES) $(MODELS) $(BENCH_FILES) $(BENCH_RTL_CHECKS)
	@mkdir -p $(BENCH_DIR)
	$(call run_bench_build,$(BENCH_TOP),$(RTL_FILES) $(MODELS) $(BENCH_FILES) $(BENCH_RTL_CHECKS),$(BENCH_DIR)/obj,$(BENCH_DIR)/build.log)

fourstate:
	scripts/run_bench --only test=config --timeout 1800 $(BENCH_DIR)/fourstate -- \
		$(call fourstate_command,$(BENCH_TOP),$(RTL_FILES) $(MODELS) $(BENCH_FILES) $(BENCH_RTL_CHECKS))

# FORMAL
# The payload bank's clock-gate survivor, proved equal to the bank with a bad copy that must fail and a trace
# that must be found; then the lock-table bound of the page manager, in proofs and one trace that must be found.
FORMAL_JOBS ?= 3
formal:
	@mkdir -p build/formal/mutants
	formal/mutate_bank survivor rtl/rrs_payload_bank.sv build/formal/mutants/bank_survivor.sv
	formal/mutate_bank bad rtl/rrs_payload_bank.sv build/formal/mutants/bank_bad.sv
	cd formal && sby -f -j $(FORMAL_JOBS) --prefix ../build/formal/bank_gate bank_gate.sby
	cd formal && sby -f -j $(FORMAL_JOBS) --prefix ../build/formal/lock_table lock_table.sby

rtl-signoff:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/rtl

# CONTINUOUS INTEGRATION
# Every step runs whatever the ones before it gave, so one run shows every failure.
# The router gets 10 minutes here, against 40 in a release build, so CI's DRC count is no sign-off figure.
CI_STEPS := lint rtl-signoff bench-periods synth floorplan place check early equiv equiv-place cts groute route close skew limits route-check \
	equiv-route
ci: export ROUTE_TIME_LIMIT = 600
ci:
	@mkdir -p $(LOGS)/ci; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > $(LOGS)/ci/$$step.log 2>&1; then \
			verdict=PASS; passed=$$((passed + 1)); \
		else \
			verdict=FAIL; failed=$$((failed + 1)); \
		fi; \
		echo "$$verdict $$step ($$(($$(date +%s) - start)) s, $(LOGS)/ci/$$step.log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD_DIR)
include scripts/own_checks.mk
include eco/eco.mk

# SIGN-OFF
# make signoff builds A0 and B0 first, then runs five parts in turn: the sign-off command's whole run on B0, B0's
# own checks, the equivalence of each B0 round, the whole run on A0 and A0's own checks. B0 rests on A0's layout
# and on the ECO as well, so its parts come first and a fault in either shows early. Each part runs even when
# one before it failed, and leaves its exit code and its output under SIGNOFF_STATUS, keyed by the content of the
# files that it reads, its command line and the layouts that it judges. A make signoff that was stopped therefore
# reruns only the parts that had not ended or whose inputs changed, and the target fails if any part failed.
# Memory bounds the command's parallel jobs, and the whole runs go one at a time.
SIGNOFF_JOBS   ?= 4
SIGNOFF_STATUS ?= build/signoff_status
SIGNOFF_PARTS  := b0 b0-own b0-rounds a0 a0-own
# The files that a whole run reads besides its configuration and layout, and those of the own checks and the
# equivalence, which the project's scripts and tool calls run.
RUN_KEY        := $(sort design.json doc/interface.rst signoff/$(DESIGN).limits.toml signoff/pending \
	$(shell find rtl tb models flow -type f))
OWN_KEY        := $(sort Makefile design.json $(shell find rtl tb models flow scripts tools eco -type f))
SIGNOFF_VERSION = $(shell $(SIGNOFF) --version 2>/dev/null | head -n 1)
A0_LAYOUT      := $(A0_DIR)/synth.v $(A0_DIR)/final.gds $(A0_DIR)/final.def $(A0_DIR)/final.v
B0_LAYOUT      := $(B0_DIR)/final.gds $(B0_DIR)/final.def $(B0_DIR)/final.v $(foreach round,$(B0_ROUNDS),$(B0_DIR)/$(round).v)
A0_RUN         = $(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) -D build=$(A0_DIR)
B0_RUN         = $(SIGNOFF) run $(B0_CONFIG) -j $(SIGNOFF_JOBS) -D a0=$(A0_DIR) -D b0=$(B0_DIR)

# $(call signoff_part,NAME,COMMAND)
signoff_part = { $(2); echo $$? > $(SIGNOFF_STATUS)/$(1).code; } 2>&1 | tee $(SIGNOFF_STATUS)/$(1).log; \
	mv $(SIGNOFF_STATUS)/$(1).code $(SIGNOFF_STATUS)/$(1)

signoff: $(A0_DIR)/final.gds $(B0_DIR)/final.gds $(B0_DESIGN) $(addprefix $(SIGNOFF_STATUS)/,$(SIGNOFF_PARTS))
	@failed=0; \
	for part in $(SIGNOFF_PARTS); do \
		code=$$(cat $(SIGNOFF_STATUS)/$$part); \
		echo "signoff part $$part: exit $$code ($(SIGNOFF_STATUS)/$$part.log)"; \
		[ "$$code" = 0 ] || failed=1; \
	done; \
	exit $$failed

# A0's whole run with --record, which writes its main figures into runs/signoff.csv for the record check of later
# runs to compare. Run once on the layout of record, and commit the file.
signoff-record: $(A0_DIR)/final.gds
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) -D build=$(A0_DIR) --record --out build/signoff/a0_record

# A whole run's record check reads the rows of its own configuration in runs/signoff.csv, and only those.
$(SIGNOFF_STATUS)/a0.inputs: $(A0_DIR)/final.gds FORCE
	@mkdir -p $(SIGNOFF_STATUS); grep '^$(DESIGN),' runs/signoff.csv > $(SIGNOFF_STATUS)/a0.record || true
	@scripts/inputs_hash $@ $(RUN_KEY) signoff/$(DESIGN).toml $(SIGNOFF_STATUS)/a0.record $(A0_LAYOUT) \
		-- '$(A0_RUN)' '$(SIGNOFF_VERSION)'
$(SIGNOFF_STATUS)/b0.inputs: $(B0_DIR)/final.gds $(B0_DESIGN) FORCE
	@mkdir -p $(SIGNOFF_STATUS); grep '^$(DESIGN)_b0,' runs/signoff.csv > $(SIGNOFF_STATUS)/b0.record || true
	@scripts/inputs_hash $@ $(RUN_KEY) $(B0_CONFIG) $(B0_DESIGN) $(SIGNOFF_STATUS)/b0.record $(A0_LAYOUT) $(B0_LAYOUT) \
		-- '$(B0_RUN)' '$(SIGNOFF_VERSION)'
$(SIGNOFF_STATUS)/a0-own.inputs: $(A0_DIR)/final.gds FORCE
	@scripts/inputs_hash $@ $(OWN_KEY) $(A0_LAYOUT)
$(SIGNOFF_STATUS)/b0-own.inputs $(SIGNOFF_STATUS)/b0-rounds.inputs: $(B0_DIR)/final.gds FORCE
	@scripts/inputs_hash $@ $(OWN_KEY) $(A0_LAYOUT) $(B0_LAYOUT)

$(SIGNOFF_STATUS)/a0: $(SIGNOFF_STATUS)/a0.inputs
	@$(call signoff_part,a0,$(A0_RUN))
$(SIGNOFF_STATUS)/a0-own: $(SIGNOFF_STATUS)/a0-own.inputs
	@$(call signoff_part,a0-own,$(MAKE) --no-print-directory own-checks OWN_STAGE=final BUILD_DIR=$(A0_DIR))
$(SIGNOFF_STATUS)/b0: $(SIGNOFF_STATUS)/b0.inputs
	@$(call signoff_part,b0,$(B0_RUN))
$(SIGNOFF_STATUS)/b0-own: $(SIGNOFF_STATUS)/b0-own.inputs
	@$(call signoff_part,b0-own,$(MAKE) --no-print-directory own-checks-b0)
$(SIGNOFF_STATUS)/b0-rounds: $(SIGNOFF_STATUS)/b0-rounds.inputs
	@$(call signoff_part,b0-rounds,$(MAKE) --no-print-directory eco-equiv-rounds)
