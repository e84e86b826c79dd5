# Clock tree, routing, final layout and views of a level

BACKEND_LEVELS ?= loader smem

# Liberty of each corner
CORNER_LIBS_ss := $(LAYOUT_LIBS)
CORNER_LIBS_tt := $(foreach vt,$(LAYOUT_VTS),$(call corner_libs,$(vt),TT))
CORNER_LIBS_ff := $(foreach vt,$(LAYOUT_VTS),$(call corner_libs,$(vt),FF))
VIEW_CORNERS   := ss tt ff

# Macro views of a level at a corner; a level whose macros have one view per corner names them
# in MACRO_LIBS_LEVEL_CORNER.
corner_macro_libs = $(if $(filter undefined,$(origin MACRO_LIBS_$(1)_$(2))),$(MACRO_LIBS_$(1)),$(MACRO_LIBS_$(1)_$(2)))
corner_env = TIMING_CORNERS="$(2)" $(foreach corner,$(2),LIBS_$(corner)="$(CORNER_LIBS_$(corner)) $(call corner_macro_libs,$(1),$(corner))")

# Clock tree
# Buffers in LVT keep the insertion delay inside a partition under its budget of 250 ps, with the
# clock wires estimated on the M5 and M6 tracks that the tree's upper nets take.
CTS_BUFFERS     ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_L
CTS_MAX_SKEW    ?= 40
CLOCK_LAYERS    ?= M5-M6

# Repair margins in ps
# Hold keeps 15 ps in hand at both corners, because a partition's hold reads 4 to 6 ps worse in
# flat timing than alone, and the SRAM inputs need 50 ps of hold at every corner.
SETUP_MARGIN ?= 10
HOLD_MARGIN  ?= 15
ECO_HOLD_MARGIN ?= 5

# Buffer that the ECO puts at an input port that repair left with none
PORT_BUFFER_CELL ?= BUFx2_ASAP7_75t_R

# Hold and setup margins of a level, where they differ from the common ones
hold_margin = $(or $(HOLD_MARGIN_$(1)),$(HOLD_MARGIN))
setup_margin = $(or $(SETUP_MARGIN_$(1)),$(SETUP_MARGIN))

# Global routing capacity held back on each layer, from the congestion of the first route
# LOADER routes at the platform's 0.25 with its tightest gcells at 93%. In SMEM only M5 and M6
# pass over the SRAMs, and at 0.25 the crossings of the first SRAM column and bank channel
# overflowed on M6 (3,456 of 4,437 gcell edges), while M2 stayed at 14% of its capacity.
# With M3 and M4 at 0.15 and more, 5 to 10 edges still ended one track over in the logic column at
# mid-height (pick and grant logic) and in the bank channels, so the lower layers hold back less.
# The rest sat on the edges of the first SRAM column (x = 46 and 62 um), where horizontal wires
# cross the macros on M6 alone (8 tracks a gcell) and ran one track over, so M6 holds back nothing.
LAYER_ADJUST_loader ?= M2:0.25 M3:0.25 M4:0.25 M5:0.25 M6:0.25
LAYER_ADJUST_smem   ?= M2:0.20 M3:0.10 M4:0.10 M5:0.10 M6:0.0

# Worst setup slack in ps on the global routes at which detailed routing still starts
ROUTE_SLACK_LIMIT ?= 20

# Fill
FILL_CELLS ?= $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Cell layouts for the stream
CELL_GDS := $(foreach vt,$(LAYOUT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

export CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CLOCK_LAYERS SETUP_MARGIN FILL_CELLS ROUTE_SLACK_LIMIT

backend_settings = $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_MAX_SKEW) $(CLOCK_LAYERS) $(call setup_margin,$(1)) $(call hold_margin,$(1)) \
	$(ROUTE_SLACK_LIMIT) $(LAYER_ADJUST_$(1)) $(FILL_CELLS) $(CORNER_LIBS_ff) $(call corner_macro_libs,$(1),ff)

# Run one stage of a level at the slow and fast corners, or at the corners given
# $(call backend_stage,LEVEL,SCRIPT,NAME[,CORNERS[,SETTINGS]])
define backend_stage
	@mkdir -p $(call level_dir,$(1))/logs
	@echo "flow: $(1) $(3)"
	@start=$$(date +%s); \
	$(call level_env,$(1)) $(call corner_env,$(1),$(or $(4),ss ff)) GLU_TEST_FREE=1 LAYER_ADJUST="$(LAYER_ADJUST_$(1))" HOLD_MARGIN=$(call hold_margin,$(1)) \
	  SETUP_MARGIN=$(call setup_margin,$(1)) $(5) \
	  $(call pnr_run,$(FLOW_DIR)/$(2),$(call level_dir,$(1))/logs/$(3).log) \
	  || { tail -20 $(call level_dir,$(1))/logs/$(3).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(call level_dir,$(1))/logs/$(3).time
endef

backend_files = $(call stage_files,$(1)) $(FLOW_DIR)/backend_util.tcl $(call corner_macro_libs,$(1),ff) $(call corner_macro_libs,$(1),tt)

define backend_rules
.PHONY: cts-$(1) route-$(1) final-$(1) views-$(1)
cts-$(1): $(call level_dir,$(1))/7_cts.odb
route-$(1): $(call level_dir,$(1))/9_route.odb
final-$(1): $(call level_dir,$(1))/final/$(1).gds
views-$(1): $(call level_dir,$(1))/views/$(TOP_$(1)).lef $(foreach corner,$(VIEW_CORNERS),$(call level_dir,$(1))/views/$(TOP_$(1))_$(corner).lib)

# Clock tree and repair after it
$(call level_dir,$(1))/7_cts.stamp: $(call level_dir,$(1))/6_place.odb FORCE
	$$(call write_stamp,$$< $(FLOW_DIR)/cts.tcl $$(call backend_files,$(1)),$$(call stage_settings,$(1)) $$(call backend_settings,$(1)))

$(call level_dir,$(1))/7_cts.odb: $(call level_dir,$(1))/7_cts.stamp
	$$(call backend_stage,$(1),cts.tcl,7_cts)

# Global route, antennas and repair on the routes
$(call level_dir,$(1))/8_global_route.stamp: $(call level_dir,$(1))/7_cts.odb FORCE
	$$(call write_stamp,$$< $(FLOW_DIR)/global_route.tcl $$(call backend_files,$(1)),$$(call stage_settings,$(1)) $$(call backend_settings,$(1)))

$(call level_dir,$(1))/8_global_route.odb: $(call level_dir,$(1))/8_global_route.stamp
	$$(call backend_stage,$(1),global_route.tcl,8_global_route)

# Detailed route
$(call level_dir,$(1))/9_route.stamp: $(call level_dir,$(1))/8_global_route.odb FORCE
	$$(call write_stamp,$$< $(FLOW_DIR)/route.tcl $$(call backend_files,$(1)),$$(call stage_settings,$(1)) $$(call backend_settings,$(1)))

$(call level_dir,$(1))/9_route.odb: $(call level_dir,$(1))/9_route.stamp
	$$(call backend_stage,$(1),route.tcl,9_route)

# ECO on the extracted routes: slew, load and fan-out, then hold with a small margin, since the
# wires are extracted and sign-off's extraction read SMEM's hold within 2 ps of the flow's
$(call level_dir,$(1))/9_eco.stamp: $(call level_dir,$(1))/9_route.odb FORCE
	$$(call write_stamp,$$< $(FLOW_DIR)/eco.tcl $$(call backend_files,$(1)),$$(call stage_settings,$(1)) $$(call backend_settings,$(1)) $(ECO_HOLD_MARGIN) $(PORT_BUFFER_CELL))

$(call level_dir,$(1))/9_eco.odb: $(call level_dir,$(1))/9_eco.stamp
	$$(call backend_stage,$(1),eco.tcl,9_eco,,ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) PORT_BUFFER_CELL=$(PORT_BUFFER_CELL))

# Fill, final database, DEF, netlist and parasitics
$(call level_dir,$(1))/10_final.stamp: $(call level_dir,$(1))/9_eco.odb FORCE
	$$(call write_stamp,$$< $(FLOW_DIR)/finish.tcl $$(call backend_files,$(1)),$$(call stage_settings,$(1)) $$(call backend_settings,$(1)))

$(call level_dir,$(1))/10_final.odb $(call level_dir,$(1))/final/$(1).def $(call level_dir,$(1))/final/$(1).v &: $(call level_dir,$(1))/10_final.stamp
	$$(call backend_stage,$(1),finish.tcl,10_final,,ROUTED_STAGE=9_eco)

# Stream with the cells' layouts, which stay instances
$(call level_dir,$(1))/final/$(1).gds: $(call level_dir,$(1))/final/$(1).def $(FLOW_DIR)/stream.py $(LAYER_TECH) $(CELL_GDS)
	@echo "flow: $(1) stream"
	@$$(call gds_merge,$$<,$$@.tmp,$(TOP_$(1)),$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$(1)),$(CELL_GDS),$(LAYER_TECH),$(call level_dir,$(1))/logs/stream.log) \
	  || { tail -20 $(call level_dir,$(1))/logs/stream.log; exit 1; }
	@mv $$@.tmp $$@

# Abstract and the slow corner's model, then the other corners' models, one session each
# Each session also writes the mean register clock arrival of its corner, for the top's budgets.
$(call level_dir,$(1))/views/$(TOP_$(1)).lef $(call level_dir,$(1))/views/$(TOP_$(1))_ss.lib $(call level_dir,$(1))/views/$(TOP_$(1))_ss.latency &: $(call level_dir,$(1))/10_final.odb $(FLOW_DIR)/views.tcl $$(call backend_files,$(1))
	$$(call backend_stage,$(1),views.tcl,views_ss,ss,VIEW_CORNER=ss VIEW_LEF=1)

$(call level_dir,$(1))/views/$(TOP_$(1))_tt.lib $(call level_dir,$(1))/views/$(TOP_$(1))_tt.latency &: $(call level_dir,$(1))/10_final.odb $(FLOW_DIR)/views.tcl $$(call backend_files,$(1))
	$$(call backend_stage,$(1),views.tcl,views_tt,tt,VIEW_CORNER=tt)

$(call level_dir,$(1))/views/$(TOP_$(1))_ff.lib $(call level_dir,$(1))/views/$(TOP_$(1))_ff.latency &: $(call level_dir,$(1))/10_final.odb $(FLOW_DIR)/views.tcl $$(call backend_files,$(1))
	$$(call backend_stage,$(1),views.tcl,views_ff,ff,VIEW_CORNER=ff)
endef
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_rules,$(level))))
