# Release 2.0, the LPDDR5X-8533 grade: the core clock at 937.5 ps on 1.0's outline

# RTL of release 1.1 with the crossings mended, the patched copy of eco/glu_8533.mk
SYNTH_RTL_LIST := $(BUILD)/src_8533/rtl/files.f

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

# Routing capacity held back at the top
# M7 carries the pass-through bus, which may use no other layer, across the LOADERs. The top laid
# out on SMEM's views with its three port buffers stalled in its first detailed route at 700 to
# 830 violations, 822 of them shorts between five pairs of bus nets sharing M7 tracks over
# u_loader3 (x 5.0 to 6.8 um), a stretch that layout c's route had packed track by track. With
# 15% of M7 held back in global routing, the same top routed clean in 254 s; the stretch is as
# full as before (44 bus nets on M7 between x 4.0 and 7.0 um at y 60 um, c 46), so the change
# moved the global routes enough for the router to finish, and why the first route stalled is
# not known.
LAYER_ADJUST_glu := M2:0 M3:0 M4:0 M5:0 M6:0 M7:0.15
