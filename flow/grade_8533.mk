# Release 2.0, the LPDDR5X-8533 grade: the core clock at 937.5 ps on 1.0's outline

# RTL of release 1.1, the patched copy that the ECO's make writes
SYNTH_RTL_LIST := $(BUILD)/glu_eco1/src/rtl/files.f

# Constraints of the grade
# Shift mode runs at 10 ns as in 1.0, so SMEM keeps its shift constraints. The LOADER's hold
# idx_ready after the mean arrival, as its functional ones do, and the top's bound the crossings
# by the new period.
SDC_FUNC_loader  := constraints/loader_8533_func.sdc
SDC_FUNC_smem    := constraints/smem_8533_func.sdc
SDC_FUNC_glu     := constraints/glu_8533_func.sdc
SYNTH_SDC_loader := $(SDC_FUNC_loader)
SYNTH_SDC_smem   := $(SDC_FUNC_smem)
SYNTH_SDC_glu    := $(SDC_FUNC_glu)
SDC_shift_loader := constraints/loader_8533_shift.sdc
SDC_shift_glu    := constraints/glu_8533_shift.sdc


# Setup margin of the top's repair
# The top repairs setup on its global routes alone, and the detailed routes and the hold trim
# took the TILES counter path (stat_tile_q, clocked from a LOADER's tap 63 ps after the south
# strip's counter, to tile_count) to -1.0 ps on the final layout of the first run. Repair keeps
# 25 ps in hand at the top.
SETUP_MARGIN_glu := 25
