# Gather-load unit: synthesis and layout

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
LANES   ?= 4
BUILD   ?= build
LEVELS  := loader smem glu

# Speed grade: empty for releases 1.0 and 1.1 at 1066.7 ps, 8533 for release 2.0 at 937.5 ps
# A grade's levels keep their names and scripts and build in folders of their own (build/loader_8533).
GRADE ?=
grade_suffix := $(if $(GRADE),_$(GRADE))
level_dir = $(BUILD)/$(1)$(grade_suffix)

include tools/tools.mk
include flow/platform.mk
include flow/levels.mk
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif

FLOW_DIR := flow
RTL_LIST ?= rtl/files.f
RTL_FILES = $(shell sed -e 's|//.*||' -e '/^[[:space:]]*+/d' $(RTL_LIST) 2>/dev/null)
# RTL that the levels synthesize, which a grade may take from elsewhere
SYNTH_RTL_LIST ?= $(RTL_LIST)
SYNTH_RTL_FILES = $(shell sed -e 's|//.*||' -e '/^[[:space:]]*+/d' $(SYNTH_RTL_LIST) 2>/dev/null)
OUTLINE  := $(BUILD)/outline.tcl
LAYOUT_DONT_USE := $(filter-out SDF* ICG*,$(DONT_USE_CELLS))

export FLOW_DIR RTL_LIST LAYOUT_DONT_USE THREADS LANES

.PHONY: all place ci-flow clean tool-versions FORCE
all: place
place: $(foreach level,$(LEVELS),place-$(level))

# Smallest flow for continuous integration: SMEM placed, with its DEF and netlist
# The first global placement checks constraints, macros and supplies on the way.
ci-flow: $(call level_dir,smem)/6_place.odb

# Write a hash of files and settings; the stamp changes only when the hash does
# Each make writes its own temporary file, since makes side by side may check one stamp.
define write_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $@ changed"; fi
endef

# Run one layout stage of a level, with its log and run time
# Stages leave scan enable and test mode free, so that repair also sees the shift paths; a
# fourth argument of func times the functional mode alone.
# $(call layout_stage,LEVEL,SCRIPT,NAME[,func])
define layout_stage
	@mkdir -p $(call level_dir,$(1))/logs
	@echo "flow: $(1) $(3)"
	@start=$$(date +%s); \
	$(call level_env,$(1)) $(if $(4),,GLU_TEST_FREE=1) $(PARTITION_BUDGET_ENV_$(1)) $(call pnr_run,$(FLOW_DIR)/$(2),$(call level_dir,$(1))/logs/$(3).log) \
	  || { tail -20 $(call level_dir,$(1))/logs/$(3).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(call level_dir,$(1))/logs/$(3).time
endef

level_env = LEVEL=$(1) TOP=$(TOP_$(1)) RESULTS=$(call level_dir,$(1)) OUTLINE=$(OUTLINE) \
	NETLIST=$(call level_dir,$(1))/synth/$(1).v SDC_FUNC=$(SDC_FUNC_$(1)) \
	MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
	MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER_$(1)) SCAN_CHAINS="$(SCAN_CHAINS_$(1))" \
	PLACE_DENSITY=$(PLACE_DENSITY_$(1)) BLACKBOXES="$(BLACKBOXES_$(1))" WIRE_RC="$(WIRE_RC_$(1))"

# Files and settings that every layout stage of a level reads
stage_files = $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/util.tcl $(SDC_FUNC_$(1)) $(MACRO_LIBS_$(1)) $(FLOW_DIR)/partition_budgets.tcl \
	$(FLOW_DIR)/sdc_budgets.tcl $(PNR_HOOKS) $(PARTITION_BUDGET_FILES_$(1))
stage_settings = $(call level_env,$(1)) $(SCAN_TWINS) $(LAYOUT_DONT_USE) $(LAYOUT_LIBS)

# Stages of every level, each with its database
define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1)
synth-$(1): $(call level_dir,$(1))/synth/$(1).v
floorplan-$(1): $(call level_dir,$(1))/2_pdn.odb
place-$(1): $(call level_dir,$(1))/reports/place_timing.rpt

# Synthesis
$(call level_dir,$(1))/synth.stamp: $(SYNTH_RTL_LIST) $(SYNTH_MACRO_LIBS_$(1)) FORCE
	$$(call write_stamp,$(SYNTH_RTL_LIST) $$(SYNTH_RTL_FILES) tools/synth.tcl $(SYNTH_SDC_$(1)) $(SYNTH_MACRO_LIBS_$(1)),$(LANES) $(TOP_$(1)) $(BLACKBOXES_$(1)) $(DONT_USE_CELLS) $(SYNTH_LIBS))

$(call level_dir,$(1))/synth/$(1).v: $(call level_dir,$(1))/synth.stamp
	@mkdir -p $(call level_dir,$(1))/synth $(call level_dir,$(1))/logs
	@echo "flow: $(1) synthesis, LANES = $(LANES)"
	@$(call level_env,$(1)) RTL_LIST=$(SYNTH_RTL_LIST) SYNTH_DIR=$(call level_dir,$(1))/synth SYNTH_LEFS="$(foreach vt,$(SYNTH_VTS),$(call cell_lef,$(vt)))" \
	  MACRO_LEFS="$(SYNTH_MACRO_LEFS_$(1))" MACRO_LIBS="$(SYNTH_MACRO_LIBS_$(1))" SDC_FUNC=$(SYNTH_SDC_$(1)) \
	  $(call synth_run,$(call level_dir,$(1))/logs/synth.log) || { tail -20 $(call level_dir,$(1))/logs/synth.log; exit 1; }

# Floorplan: die, macros, pins, taps
$(call level_dir,$(1))/1_floorplan.stamp: $(call level_dir,$(1))/synth/$(1).v $(OUTLINE) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)) FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/floorplan_$(1).tcl $$(call stage_files,$(1)),$$(call stage_settings,$(1)) $(TAP_DISTANCE) $(MACRO_HALO_X) $(MACRO_HALO_Y) $(TOP_HALO_Y) $(FENCE_DENSITY))

$(call level_dir,$(1))/1_floorplan.odb: $(call level_dir,$(1))/1_floorplan.stamp
	$$(call layout_stage,$(1),floorplan.tcl,1_floorplan)

# Power grid
$(call level_dir,$(1))/2_pdn.stamp: $(call level_dir,$(1))/1_floorplan.odb FORCE
	$$(call write_stamp,$$< $(FLOW_DIR)/pdn.tcl $$(call stage_files,$(1)),$$(call stage_settings,$(1)))

$(call level_dir,$(1))/2_pdn.odb: $(call level_dir,$(1))/2_pdn.stamp
	$$(call layout_stage,$(1),pdn.tcl,2_pdn)

# Scan flops in place of plain ones
$(call level_dir,$(1))/3_scan_insert.stamp: $(call level_dir,$(1))/2_pdn.odb FORCE
	$$(call write_stamp,$$< $(FLOW_DIR)/scan_insert.tcl $$(call stage_files,$(1)),$$(call stage_settings,$(1)))

$(call level_dir,$(1))/3_scan_insert.odb: $(call level_dir,$(1))/3_scan_insert.stamp
	$$(call layout_stage,$(1),scan_insert.tcl,3_scan_insert)

# First global placement, with the checks of the constraints, macros and supplies
$(call level_dir,$(1))/4_global_place.stamp: $(call level_dir,$(1))/3_scan_insert.odb FORCE
	$$(call write_stamp,$$< $(FLOW_DIR)/global_place.tcl $$(call stage_files,$(1)),$$(call stage_settings,$(1)))

$(call level_dir,$(1))/4_global_place.odb: $(call level_dir,$(1))/4_global_place.stamp
	$$(call layout_stage,$(1),global_place.tcl,4_global_place)

# Scan chains stitched by location
$(call level_dir,$(1))/5_scan_stitch.stamp: $(call level_dir,$(1))/4_global_place.odb FORCE
	$$(call write_stamp,$$< $(FLOW_DIR)/scan_stitch.tcl $$(call stage_files,$(1)),$$(call stage_settings,$(1)))

$(call level_dir,$(1))/5_scan_stitch.odb: $(call level_dir,$(1))/5_scan_stitch.stamp
	$$(call layout_stage,$(1),scan_stitch.tcl,5_scan_stitch)

# Timing-driven global and detailed placement
$(call level_dir,$(1))/6_place.stamp: $(call level_dir,$(1))/5_scan_stitch.odb FORCE
	$$(call write_stamp,$$< $(FLOW_DIR)/place.tcl $$(call stage_files,$(1)),$$(call stage_settings,$(1)))

$(call level_dir,$(1))/6_place.odb: $(call level_dir,$(1))/6_place.stamp
	$$(call layout_stage,$(1),place.tcl,6_place)

# Placed timing at the slow corner
$(call level_dir,$(1))/reports/place_timing.rpt: $(call level_dir,$(1))/6_place.odb $(FLOW_DIR)/report.tcl $$(call stage_files,$(1))
	$$(call layout_stage,$(1),report.tcl,report,func)

# Abstract and functional timing model for the top
$(call level_dir,$(1))/abstract/$(TOP_$(1)).lef $(call level_dir,$(1))/abstract/$(TOP_$(1))_ss.lib &: $(call level_dir,$(1))/6_place.odb $(FLOW_DIR)/abstract.tcl $$(call stage_files,$(1))
	$$(call layout_stage,$(1),abstract.tcl,abstract,func)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Outline of all levels from the synthesized partitions of release 1.0, which every grade keeps
OUTLINE_NETLISTS := $(BUILD)/loader/synth/loader.v $(BUILD)/smem/synth/smem.v
$(BUILD)/outline.stamp: $(OUTLINE_NETLISTS) FORCE
	$(call write_stamp,$(filter-out FORCE,$^) $(FLOW_DIR)/outline.tcl,$(LOADER_UTILIZATION) $(SMEM_UTILIZATION) $(LOADER_ASPECT) $(DIE_ASPECT) $(CORE_MARGIN) $(SRAM_GAP_MIN) $(BANK_CHANNEL) $(SMEM_EDGE) $(LOADER_GAP) $(BAND_GAP) $(STRIP_MIN) $(WEST_STRIP) $(CHANNEL) $(TAP_DISTANCE))

$(OUTLINE): $(BUILD)/outline.stamp
	tclsh $(FLOW_DIR)/outline.tcl $@ $(OUTLINE_NETLISTS)

# Cell counts of every level
.PHONY: cell-counts
cell-counts: $(foreach level,$(LEVELS),synth-$(level))
	@for level in $(LEVELS); do echo "$$level $$($(call synth_cells,$(BUILD)/$$level$(grade_suffix)/synth)) cells"; done

tool-versions:
	@$(tool_versions)

clean:
	rm -rf $(foreach level,$(LEVELS),$(call level_dir,$(level))) $(if $(GRADE),,$(OUTLINE) $(BUILD)/outline.stamp)

FORCE:

# Routing, hand-off views and the top's assembly, then continuous integration
include flow/backend.mk
include flow/top.mk
include flow/targets.mk
include ci.mk
include signoff.mk
include model/model.mk
include scripts/scan_shift.mk
include scripts/pictures.mk
include scripts/port_budgets.mk
include flow/handoff.mk
include flow/drc_seeds.mk
include scripts/mutant_compare.mk
include eco/glu_eco1.mk
include eco/glu_8533.mk
ifeq ($(GRADE),)
include eco/glu_eco1_checks.mk
include eco/glu_eco1_drc.mk
endif
ifeq ($(GRADE),)
include flow/grades.mk
endif
