# TOOLS
SYNTH     := gatesyn
PNR       := laypnr
SIMULATOR := poppy
EQUIV     := eqcheck
VIEWER    := openroad
SIGNOFF   := signoff
LINTER    := verilator

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
PNR_VERSION   := $(shell $(PNR) -version 2>/dev/null | head -n 1)

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl

# $(call run_synth,TOP,RTL FILES,PARAMETERS,OUTPUT FOLDER,LOG)
run_synth = SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_PARAMETERS='$(3)' SYNTH_OUT='$(4)' \
	$(SYNTH) --run-record $(4)/synth.record.json $(SYNTH_SCRIPT) > $(5) 2>&1

# LAYOUT
# $(call run_pnr,SCRIPT,LOG,THREADS)
# The layout scripts call the router's own commands through the procedures of pnr_hooks.tcl.
PNR_HOOKS := tools/pnr_hooks.tcl
run_pnr = PNR_HOOKS=$(PNR_HOOKS) $(PNR) -no_init -no_splash -threads $(3) -log $(2) -exit $(1) > /dev/null

# $(call run_viewer,SCRIPT,LOG)
run_viewer = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit $(1) > $(2) 2>&1

# LINT
# Only style warnings of -Wall are waived:
#   UNUSEDSIGNAL  units take shared records and the time count whole and read a few fields of them
#   UNUSEDPARAM   package sizes that the testbench and the documents use
#   SYMRSVDWORD   a legal SystemVerilog name that is a C++ keyword, which the linter renames for itself
LINT_WAIVERS := UNUSEDSIGNAL UNUSEDPARAM SYMRSVDWORD

# $(call run_lint,TOP,FILES)
run_lint = $(LINTER) --lint-only -Wall $(addprefix -Wno-,$(LINT_WAIVERS)) --timescale 1ns/1ps --top-module $(1) $(2)

# TESTBENCH
# $(call run_bench_build,TOP,FILES,OUTPUT FOLDER,LOG)
run_bench_build = $(LINTER) --binary --timing -Wno-fatal -j $(THREADS) --timescale 1ns/1ps \
	--top-module $(1) -Mdir $(3) -o $(1) $(2) > $(4) 2>&1

# Four-state simulation compiles and runs in one call, so the command takes the run's plusargs last.
# $(call fourstate_command,TOP,FILES)
fourstate_command = $(SIMULATOR) sim --top $(1) --seed 1 --threads 4 --timescale 1ns/1ps $(2)

# EQUIVALENCE
# $(call run_equiv,NETLIST,WORK FOLDER,LOG)
run_equiv = EQUIV_TOP='$(DESIGN)' EQUIV_RTL='$(RTL_FILES)' EQUIV_PARAMETERS='N_ENGINES=$(N_ENGINES)' \
	EQUIV_CLOCKS='$(CLOCK_PORTS)' \
	EQUIV_LIBS='$(SLOW_LIBS)' EQUIV_STAGES='$(BUILD_DIR)/stages' EQUIV_THREADS='$(THREADS)' \
	tools/equiv.sh $(1) $(2) > $(3) 2>&1

# OWN CHECKS
# A netlist runs in four states on the kit's cell models, with their timing blocks off. The check script adds
# the bench, the netlist, the macro models and the plusargs.
# $(call netlist_sim_command,TOP,CELL MODEL FILES)
netlist_sim_command = $(SIMULATOR) sim --top $(1) --seed 1 --threads 4 --timescale 1ns/1ps -nospecify $(addprefix -v ,$(2))

# HAND-OFF VIEWS
# $(call run_view,SCRIPT,LOG,MODE,CORNER)
run_view = VIEW_MODE=$(3) VIEW_CORNER=$(4) HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR) \
	$(call run_pnr,$(1),$(2),$(THREADS))
