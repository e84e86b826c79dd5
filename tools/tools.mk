# Tool set: gatesyn, laypnr, poppy, eqcheck

SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

# Synthesis: $(call synth_run,LOG)
synth_run = $(SYNTH) tools/synth.tcl > $(1) 2>&1

# Layout stage: $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Versions, for the run records
tool_versions = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQUIV) --version

# Cell count of a synthesis run: $(call synth_cells,FOLDER)
synth_cells = sed -n 's/^cells //p' $(1)/results.rpt
