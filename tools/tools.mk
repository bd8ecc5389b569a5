# TOOLS
SYNTH     := gatesyn
PNR       := laypnr
VIEWER    := openroad
SIGNOFF   := signoff
LINTER    := verilator

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
PNR_VERSION   := $(shell $(PNR) -version 2>/dev/null | head -n 1)

# COMMANDS
# $(call run_synth,TOP,RTL FILES,PARAMETERS,OUTPUT FOLDER,LOG)
run_synth = SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_PARAMETERS='$(3)' SYNTH_OUT='$(4)' \
	$(SYNTH) --run-record $(4)/synth.record.json tools/synth.tcl > $(5) 2>&1

# $(call run_pnr,SCRIPT,LOG,THREADS)
run_pnr = $(PNR) -no_init -no_splash -threads $(3) -log $(2) -exit $(1) > /dev/null

# $(call run_viewer,SCRIPT,LOG)
run_viewer = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit $(1) > $(2) 2>&1

SYNTH_SCRIPT := tools/synth.tcl
