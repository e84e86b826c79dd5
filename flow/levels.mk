# Settings of each level

# Modules
TOP_loader := glu_loader
TOP_smem   := glu_smem
TOP_glu    := glu

# Partitions stay black boxes in the top's synthesis
BLACKBOXES_loader :=
BLACKBOXES_smem   :=
BLACKBOXES_glu    := glu_loader glu_smem

# Macros
MACRO_LEFS_loader :=
MACRO_LIBS_loader :=
MACRO_LEFS_smem   := $(SRAM_LEF)
MACRO_LIBS_smem   := $(SRAM_LIB)
MACRO_LEFS_glu    := $(call level_dir,loader)/views/glu_loader.lef $(call level_dir,smem)/views/glu_smem.lef
MACRO_LIBS_glu    := $(call level_dir,loader)/views/glu_loader_ss.lib $(call level_dir,smem)/views/glu_smem_ss.lib

# Macros of synthesis
# The top reads the timing models of the routed partitions, so that its netlist names them as
# cells, without the parameters of the RTL's instances.
SYNTH_MACRO_LEFS_smem := $(SRAM_LEF)
SYNTH_MACRO_LIBS_smem := $(SRAM_LIB)
SYNTH_MACRO_LEFS_glu  := $(MACRO_LEFS_glu)
SYNTH_MACRO_LIBS_glu  := $(MACRO_LIBS_glu)

# Constraints
SDC_FUNC_loader ?= constraints/loader_func.sdc
SDC_FUNC_smem   ?= constraints/smem_func.sdc
SDC_FUNC_glu    ?= constraints/glu_func.sdc
SYNTH_SDC_loader ?= constraints/loader_synth.sdc
SYNTH_SDC_smem   ?= constraints/smem_synth.sdc
SYNTH_SDC_glu    ?= $(SDC_FUNC_glu)

# Constraints of each mode, by the mode's name
SDC_func_loader   = $(SDC_FUNC_loader)
SDC_func_smem     = $(SDC_FUNC_smem)
SDC_func_glu      = $(SDC_FUNC_glu)
SDC_shift_loader ?= constraints/loader_shift.sdc
SDC_shift_smem   ?= constraints/smem_shift.sdc

# Routing layers
# Partitions route on M2 to M6 with their supply pins on M6, the top up to M7.
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER_loader := M6
MAX_ROUTING_LAYER_smem   := M6
MAX_ROUTING_LAYER_glu    := M7

# Wire estimates before routing
# Partitions take the kit's mean values of the lower layers. The top's long wires run on M4 to
# M7, and over the partitions on M7 alone, so its estimates take the means of M4 and M6 across
# and of M5 and M7 up and down (the kit's values per um in kilohm and fF).
WIRE_RC_loader :=
WIRE_RC_smem   :=
WIRE_RC_glu    := -h_resistance 0.0161 -h_capacitance 0.183 -v_resistance 0.0159 -v_capacitance 0.159

# Hold cells of the top
# The kit's HB delay cells give about twice the hold delay of a buffer for their area, so the
# top frees their RVT versions for hold repair alone; the platform's *xp* pattern bars them.
HOLD_CELLS_glu := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Hold slack in ps that a path keeps when the top's surplus hold cells are trimmed after routing
TRIM_HOLD_MARGIN_glu := 16

# Scan chains: clock port and the scan port index of each of its chains
SCAN_CHAINS_loader := clk:0,1,2,3
SCAN_CHAINS_smem   := clk:0,1,2,3
SCAN_CHAINS_glu    := clk:20,21 hclk:22

# Outline
LOADER_UTILIZATION := 58
SMEM_UTILIZATION   := 52
LOADER_ASPECT      := 0.847
DIE_ASPECT         := 1.40
CORE_MARGIN        := 0.54
SRAM_GAP_MIN       := 1.0
BANK_CHANNEL       := 20
SMEM_EDGE          := 1.0
# Gaps between the LOADERs hold the repeaters of the pass-through bus. SMEM's pin bands were
# laid out for gaps of 2 um and stay there.
LOADER_GAP         := 5.0
BAND_GAP           := 2.0
STRIP_MIN          := 15
WEST_STRIP         := 5
CHANNEL            := 12

# Taps and keep-outs
TAP_DISTANCE := 25
MACRO_HALO_X := 1.0
MACRO_HALO_Y := 1.5

# The top keeps rows in the gaps between the LOADERs for the pass-through bus's repeaters, two
# rows clear of the LOADERs so that no supply rail lies on their edges
TOP_HALO_Y := 0.54

# Fences of the top's strips, registers over fence area
FENCE_DENSITY := 0.35

# Placement
PLACE_DENSITY_loader := 0.68
PLACE_DENSITY_smem   := 0.62
PLACE_DENSITY_glu    := 0.55

export LOADER_UTILIZATION SMEM_UTILIZATION LOADER_ASPECT DIE_ASPECT CORE_MARGIN SRAM_GAP_MIN
export BANK_CHANNEL SMEM_EDGE LOADER_GAP BAND_GAP STRIP_MIN WEST_STRIP CHANNEL TAP_DISTANCE
export MACRO_HALO_X MACRO_HALO_Y TOP_HALO_Y MIN_ROUTING_LAYER FENCE_DENSITY
