# Top level from placement to GDS: H-tree, local clock trees, routing and finishing

.PHONY: htree-glu cts-glu route-glu final-glu

htree-glu: $(call level_dir,glu)/7_htree.odb
cts-glu: $(call level_dir,glu)/8_cts.odb
route-glu: $(call level_dir,glu)/9_route.odb
final-glu: $(call level_dir,glu)/final/glu.gds

# Partition views of the top
# The top is timed at each corner with the partitions' views of that corner. Placed abstracts
# have the slow corner alone, so a top built on them runs with TOP_CORNERS = ss.
VIEWS_loader ?= $(call level_dir,loader)/views
VIEWS_smem   ?= $(call level_dir,smem)/views
TOP_CORNERS  ?= ss ff
$(foreach corner,ss tt ff,$(eval MACRO_LIBS_glu_$(corner) = $$(VIEWS_loader)/glu_loader_$(corner).lib $$(VIEWS_smem)/glu_smem_$(corner).lib))
PARTITION_GDS     = $(call level_dir,loader)/final/loader.gds $(call level_dir,smem)/final/smem.gds

top_libs = $(foreach corner,$(TOP_CORNERS),$(MACRO_LIBS_glu_$(corner)))

# Partition budgets that the top's layout stages time the partitions' outputs at, with the mean
# clock arrival that each partition's views stage writes
PARTITION_BUDGETS_glu = glu_loader:$(SDC_FUNC_loader):$(VIEWS_loader) glu_smem:$(SDC_FUNC_smem):$(VIEWS_smem)
top_latencies = $(foreach corner,$(TOP_CORNERS),$(VIEWS_loader)/glu_loader_$(corner).latency $(VIEWS_smem)/glu_smem_$(corner).latency)
# The top's placement reads them too, so that it places the logic behind a partition pin for the
# budget's time rather than for the slack that the partition's own timing leaves.
PARTITION_BUDGET_FILES_glu = $(top_latencies) $(SDC_FUNC_loader) $(SDC_FUNC_smem)
PARTITION_BUDGET_ENV_glu = PARTITION_BUDGETS="$(PARTITION_BUDGETS_glu)"
top_files = $(call stage_files,glu) $(FLOW_DIR)/top_clock.tcl $(top_libs) $(FLOW_DIR)/backend_util.tcl
top_settings = $(call stage_settings,glu) $(TOP_CORNERS) $(VIEWS_loader) $(VIEWS_smem) $(call backend_settings,glu) $(HOLD_CELLS_glu) \
	$(TRIM_HOLD_MARGIN_glu)

# Run one stage of the top at the corners of TOP_CORNERS
# The stages time the partitions at their output budgets, except where a third argument of real
# has them timed with their views alone.
# $(call top_stage,SCRIPT,NAME[,real])
define top_stage
	@mkdir -p $(call level_dir,glu)/logs
	@echo "flow: glu $(2)"
	@start=$$(date +%s); \
	$(call level_env,glu) $(call corner_env,glu,$(TOP_CORNERS)) GLU_TEST_FREE=1 LAYER_ADJUST="$(LAYER_ADJUST_glu)" \
	  HOLD_MARGIN=$(call hold_margin,glu) SETUP_MARGIN=$(call setup_margin,glu) HOLD_CELLS="$(HOLD_CELLS_glu)" \
	  TRIM_HOLD_MARGIN=$(TRIM_HOLD_MARGIN_glu) ROUTED_STAGE=9_trim \
	  $(if $(3),,PARTITION_BUDGETS="$(PARTITION_BUDGETS_glu)") $(call pnr_run,$(FLOW_DIR)/$(1),$(call level_dir,glu)/logs/$(2).log) \
	  || { tail -20 $(call level_dir,glu)/logs/$(2).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(call level_dir,glu)/logs/$(2).time
endef

# Clock H-tree from its script
$(call level_dir,glu)/7_htree.stamp: $(call level_dir,glu)/6_place.odb $(top_libs) FORCE
	$(call write_stamp,$< $(FLOW_DIR)/htree.tcl $(top_files),$(top_settings))

$(call level_dir,glu)/7_htree.odb: $(call level_dir,glu)/7_htree.stamp
	$(call top_stage,htree.tcl,7_htree)

# Local trees on the taps, balanced to the partitions, and repair after them
$(call level_dir,glu)/8_cts.stamp: $(call level_dir,glu)/7_htree.odb FORCE
	$(call write_stamp,$< $(FLOW_DIR)/top_cts.tcl $(top_files),$(top_settings))

$(call level_dir,glu)/8_cts.odb: $(call level_dir,glu)/8_cts.stamp
	$(call top_stage,top_cts.tcl,8_cts)

# Global and detailed routing, the H-tree first
# No capacity is held back: the west port strip, 5 um wide, needs every track of M2 to M6 for the
# index and tile ports, and overflowed at 0.2 to 0.3 (10,501 gcell edges, against none at 0).
LAYER_ADJUST_glu ?= M2:0 M3:0 M4:0 M5:0 M6:0 M7:0

$(call level_dir,glu)/9_route.stamp: $(call level_dir,glu)/8_cts.odb FORCE
	$(call write_stamp,$< $(FLOW_DIR)/top_route.tcl $(top_files),$(top_settings))

$(call level_dir,glu)/9_route.odb: $(call level_dir,glu)/9_route.stamp
	$(call top_stage,top_route.tcl,9_route)

# Hold cells trimmed on the extracted routes
$(call level_dir,glu)/9_trim.stamp: $(call level_dir,glu)/9_route.odb FORCE
	$(call write_stamp,$< $(FLOW_DIR)/hold_trim.tcl $(top_files),$(top_settings))

$(call level_dir,glu)/9_trim.odb: $(call level_dir,glu)/9_trim.stamp
	$(call top_stage,hold_trim.tcl,9_trim)

# Fill, final database, DEF, netlist and parasitics
$(call level_dir,glu)/10_final.stamp: $(call level_dir,glu)/9_trim.odb FORCE
	$(call write_stamp,$< $(FLOW_DIR)/finish.tcl $(top_files),$(top_settings))

$(call level_dir,glu)/10_final.odb $(call level_dir,glu)/final/glu.def $(call level_dir,glu)/final/glu.v $(call level_dir,glu)/final/glu.spef &: $(call level_dir,glu)/10_final.stamp
	$(call top_stage,finish.tcl,10_final,real)

# Stream with the cells' and the partitions' layouts
$(call level_dir,glu)/final/glu.gds: $(call level_dir,glu)/final/glu.def $(FLOW_DIR)/stream.py $(LAYER_TECH) $(CELL_GDS) $(PARTITION_GDS)
	@echo "flow: glu stream"
	@$(call gds_merge,$<,$@.tmp,glu,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_glu),$(CELL_GDS) $(PARTITION_GDS),$(LAYER_TECH),$(call level_dir,glu)/logs/stream.log) \
	  || { tail -20 $(call level_dir,glu)/logs/stream.log; exit 1; }
	@mv $@.tmp $@

# Flat timing and clock targets across both levels
# Each session reads one corner's Liberty, every level's final netlist and its extracted
# parasitics, a partition's for each of its instances.
FLAT_DIR        ?= $(call level_dir,glu)/flat
FLAT_MODES      ?= func shift
FLAT_CORNERS    ?= ss ff
SDC_shift_glu   ?= constraints/glu_shift.sdc
PARTITION_NETLISTS = $(call level_dir,loader)/final/loader.v $(call level_dir,smem)/final/smem.v
PARTITION_SPEFS    = glu_loader:$(call level_dir,loader)/final/loader.spef glu_smem:$(call level_dir,smem)/final/smem.spef
FLAT_SETUP_SLACK_PS ?= 0
FLAT_HOLD_SLACK_PS  ?= 0

# Clock targets of the specification
CLOCK_TAP_SPREAD_PS ?= 20
CLOCK_INSERTION_PS  ?= 595
CLOCK_SKEW_PS       ?= 100

flat_env = FLAT_LIBS="$(CORNER_LIBS_$(1)) $(SRAM_LIB)" FLAT_NETLISTS="$(PARTITION_NETLISTS) $(call level_dir,glu)/final/glu.v" \
	FLAT_TOP=glu FLAT_TOP_SPEF=$(call level_dir,glu)/final/glu.spef FLAT_PARTS="$(PARTITION_SPEFS)"

.PHONY: flat-timing flat-timing-selftest clock-targets clock-targets-selftest

# Run one mode at one corner in a session of its own
# $(call flat_session,MODE,CORNER)
define flat_session
	echo "flat: $(1) at $(2)"; \
	$(call flat_env,$(2)) FLAT_SDC=$(if $(filter func,$(1)),$(SDC_FUNC_glu),$(SDC_shift_glu)) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	  FLAT_REPORTS=$(FLAT_DIR) FLAT_SETUP_SLACK_PS=$(FLAT_SETUP_SLACK_PS) FLAT_HOLD_SLACK_PS=$(FLAT_HOLD_SLACK_PS) \
	  $(call pnr_run,scripts/flat_timing.tcl,$(FLAT_DIR)/$(1)_$(2).log) || status=1; \
	grep -E '^(PASS|FAIL|Setup|Hold|Linked|Unannotated|Unread|Endpoints)' $(FLAT_DIR)/$(1)_$(2).log || true;
endef

# One session for each mode and corner; every session runs, and any miss fails the target
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner)))) \
	exit $$status

clock-targets:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	$(call flat_env,ss) FLAT_SDC=$(SDC_FUNC_glu) CLOCK_NAME=core_clk CLOCK_TAP_SPREAD_PS=$(CLOCK_TAP_SPREAD_PS) \
	  CLOCK_INSERTION_PS=$(CLOCK_INSERTION_PS) CLOCK_SKEW_PS=$(CLOCK_SKEW_PS) \
	  $(call pnr_run,scripts/clock_targets.tcl,$(FLAT_DIR)/clock_targets.log) || status=$$?; \
	grep -E '^(PASS|FAIL|Tap|Partition|Registers|Earliest|Latest|[0-9]+ of)' $(FLAT_DIR)/clock_targets.log || true; \
	exit $$status

# Show that each check fails on limits that no layout meets
clock-targets-selftest:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-targets FLAT_DIR=$(FLAT_DIR)/selftest \
	    CLOCK_TAP_SPREAD_PS=0 CLOCK_INSERTION_PS=1 CLOCK_SKEW_PS=0; then \
	  echo "selftest: the clock targets passed impossible limits"; exit 1; \
	fi
	@for item in tap_spread insertion skew; do \
	  grep -q "^FAIL $$item" $(FLAT_DIR)/selftest/clock_targets.log || { echo "selftest: no failure of $$item"; exit 1; }; \
	done
	@echo "selftest: every clock target fails on impossible limits, as it must"

flat-timing-selftest:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_DIR=$(FLAT_DIR)/selftest \
	    FLAT_MODES=func FLAT_CORNERS=ss FLAT_SETUP_SLACK_PS=1067 FLAT_HOLD_SLACK_PS=1067; then \
	  echo "selftest: flat timing passed slack limits of a whole period"; exit 1; \
	fi
	@grep -q '^FAIL setup/func/ss' $(FLAT_DIR)/selftest/func_ss.log || { echo "selftest: no failure of setup"; exit 1; }
	@grep -q '^FAIL hold/func/ss' $(FLAT_DIR)/selftest/func_ss.log || { echo "selftest: no failure of hold"; exit 1; }
	@echo "selftest: flat timing fails on slack limits of a whole period, as it must"
