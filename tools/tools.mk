# Tool set: gatesyn, laypnr, poppy, eqcheck

SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

# Synthesis: $(call synth_run,LOG)
synth_run = $(SYNTH) tools/synth.tcl > $(1) 2>&1

# Layout stage: $(call pnr_run,SCRIPT,LOG)
# Every session first sources the hooks, OpenROAD's names for the router's own commands.
PNR_HOOKS ?= tools/pnr_hooks.tcl
pnr_run = PNR_HOOKS=$(PNR_HOOKS) $(PNR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Stream of a layout with its cells' layouts: $(call gds_merge,DEF,GDS,TOP,LEFS,CELL_GDS,LYT,LOG)
LAYOUT_EDITOR ?= klayout
gds_merge = $(LAYOUT_EDITOR) -zz -r $(FLOW_DIR)/stream.py -rd design=$(1) -rd gds=$(2) -rd top=$(3) \
	-rd lefs="$(4)" -rd cells="$(5)" -rd tech=$(6) > $(7) 2>&1

# Equivalence of a netlist and the RTL: $(call equiv_run,TOP,NETLIST,FOLDER,CLOCKS)
# EQUIV_HOLD holds inputs (scan_en=0), EQUIV_REMOVE names outputs that the RTL ties off, and
# EQUIV_BOXES the macros compared at their pins, declared in EQUIV_BOX_FILES. Exit 0 is a proof,
# 1 a difference, 2 no answer.
EQUIV_WALL_S ?= 600
equiv_run = EQUIV_TOP=$(1) EQUIV_NETLIST=$(2) EQUIV_DIR=$(3) EQUIV_CLOCKS="$(4)" \
	EQUIV_LIBS="$(LAYOUT_LIBS)" EQUIV_HOLD="$(EQUIV_HOLD)" EQUIV_REMOVE="$(EQUIV_REMOVE)" \
	EQUIV_BOXES="$(EQUIV_BOXES)" EQUIV_BOX_FILES="$(EQUIV_BOX_FILES)" EQUIV_WALL_S=$(EQUIV_WALL_S) \
	bash tools/equiv.sh

# Equivalence of two netlists of a level, register by register:
# $(call equiv_netlists_run,TOP,GOLDEN,NETLIST,FOLDER,CLOCKS,BOX_LIBS,HOLD,REMOVE[,POINTS])
# BOX_LIBS give the black boxes' pins, HOLD and REMOVE are as above, and after a difference
# POINTS gets the points that differ. Exits as equiv_run.
equiv_netlists_run = EQUIV_TOP=$(1) EQUIV_GOLDEN=$(2) EQUIV_NETLIST=$(3) EQUIV_DIR=$(4) EQUIV_CLOCKS="$(5)" \
	EQUIV_LIBS="$(LAYOUT_LIBS)" EQUIV_BOX_LIBS="$(6)" EQUIV_HOLD="$(7)" EQUIV_REMOVE="$(8)" EQUIV_POINTS=$(9) \
	EQUIV_WALL_S=$(EQUIV_WALL_S) bash tools/equiv.sh

# Versions, for the run records
tool_versions = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQUIV) --version

# Cell count of a synthesis run: $(call synth_cells,FOLDER)
synth_cells = sed -n 's/^cells //p' $(1)/results.rpt

# Four-state run of the whole RTL from an unknown start: $(call xcheck_run,LOG)
# The kit's sequential cell models give the clock gate cell; their timing checks are off.
xcheck_run = $(SIM) sim --timescale 1ns/1ps -f rtl/files.f tb/fakeram_256x128.sv \
	-v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v -nospecify \
	tb/glu_xcheck_tb.sv --top glu_xcheck_tb --threads $(THREADS) > $(1) 2>&1

# Four-state run of a patched copy: $(call xcheck_copy_run,FILE_LIST,BENCH,LOG)
xcheck_copy_run = $(SIM) sim --timescale 1ns/1ps -f $(1) tb/fakeram_256x128.sv \
	-v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v -nospecify \
	$(2) --top glu_xcheck_tb --threads $(THREADS) > $(3) 2>&1

# Scan shift run of final netlists: $(call scan_shift_run,DEFINES,CELL_MODELS,FILES,EXPECT,LOG)
# DEFINES name the level's top for the testbench, and the cell models run without their timing.
scan_shift_run = $(SIM) sim --timescale 1ns/1ps $(addprefix +define+,$(1)) $(addprefix -v ,$(2)) -nospecify \
	$(3) tb/glu_scan_tb.sv --top glu_scan_tb +expect=$(4) --threads $(THREADS) > $(5) 2>&1

# Side-by-side run of glu and a mutated copy under the testbench: $(call pair_sim_run,MUTANT_FILES,PLUSARGS,LOG)
# The copy's modules end in _mut, and tb/glu_pair_tb.sv binds it into glu.
pair_sim_run = $(SIM) sim --timescale 1ns/1ps -f rtl/files.f -f $(1) tb/fakeram_256x128.sv \
	-v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v -nospecify \
	tb/glu_ref_model.sv tb/glu_tb.sv tb/glu_pair_tb.sv --top glu_tb $(2) --threads $(THREADS) > $(3) 2>&1
