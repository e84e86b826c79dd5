# ASAP7 kit views

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
RC_TCL   := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib

# Liberty of one threshold flavour at one corner
vt_tag = $(patsubst %VT,%,$(1))
cell_lef = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(1))_1x_220121a.lef
corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# Threshold flavours
# Synthesis maps to RVT and LVT only. Layout may also take SLVT, whose share of the cells the
# specification bounds, so that repair keeps a faster flavour in hand.
SYNTH_VTS  ?= RVT LVT
LAYOUT_VTS ?= RVT LVT SLVT

SYNTH_LIBS  := $(foreach vt,$(SYNTH_VTS),$(call corner_libs,$(vt),SS))
LAYOUT_LIBS := $(foreach vt,$(LAYOUT_VTS),$(call corner_libs,$(vt),SS))
CELL_LEFS   := $(foreach vt,$(LAYOUT_VTS),$(call cell_lef,$(vt)))

# Cells kept out of the netlist
# Every flop must have a scan twin (SDFH*), so DFFHQx4 and the other flops and latches without one
# are barred. Scan and clock-gate cells come only from the scan step and the RTL's wrappers. The
# reset synchronizer keeps DFFASRHQNx1, which stays out of the chains.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHLx* DLLx*

SITE          := asap7sc7p5t
TAP_CELL      := TAPCELL_ASAP7_75t_R
SCAN_TWINS    := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

export PLATFORM_DIR TECH_LEF RC_TCL RCX_RULES SRAM_LEF SRAM_LIB SYNTH_LIBS LAYOUT_LIBS CELL_LEFS
export DONT_USE_CELLS SITE TAP_CELL SCAN_TWINS
