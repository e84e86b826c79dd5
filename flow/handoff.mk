# Hand-off of every level and the committed views

HANDOFF_DIR       ?= $(BUILD)/handoff$(grade_suffix)
HANDOFF_MODES     ?= func shift
HANDOFF_BUDGETS   ?= 0
BUDGETS_DIR       ?= $(BUILD)/budgets$(grade_suffix)
PORT_BUDGET_FILES ?= $(wildcard $(BUDGETS_DIR)/table.txt)
COMMITTED_VIEWS   ?= views
HTREE_CORNERS     ?= ss ff
PYTHON            ?= python3
handoff_space     := $() $()

.PHONY: handoff handoff-commit-views views-glu physical-netlists htree-report

# Views of the top, one session a corner, as for the partitions
# Each corner's model of the top is timed with the partitions' views of that corner.
GLU_VIEWS := $(call level_dir,glu)/views/glu.lef $(foreach corner,$(VIEW_CORNERS),$(call level_dir,glu)/views/glu_$(corner).lib)
glu_view_files = $(call level_dir,glu)/10_final.odb $(call level_dir,glu)/final/glu.spef $(FLOW_DIR)/views.tcl $(call backend_files,glu)

views-glu: $(GLU_VIEWS)

$(call level_dir,glu)/views/glu.lef $(call level_dir,glu)/views/glu_ss.lib &: $(glu_view_files)
	$(call backend_stage,glu,views.tcl,views_ss,ss,VIEW_CORNER=ss VIEW_LEF=1)

$(call level_dir,glu)/views/glu_tt.lib: $(glu_view_files)
	$(call backend_stage,glu,views.tcl,views_tt,tt,VIEW_CORNER=tt)

$(call level_dir,glu)/views/glu_ff.lib: $(glu_view_files)
	$(call backend_stage,glu,views.tcl,views_ff,ff,VIEW_CORNER=ff)

# Netlists with every cell, fill and taps included
physical-netlists: $(foreach level,$(LEVELS),$(call level_dir,$(level))/final/$(level)_physical.v)

define physical_netlist_rule
$(call level_dir,$(1))/final/$(1)_physical.v: $(call level_dir,$(1))/10_final.odb $(FLOW_DIR)/physical_netlist.tcl
	$$(call layout_stage,$(1),physical_netlist.tcl,physical_netlist,func)
endef
$(foreach level,$(LEVELS),$(eval $(call physical_netlist_rule,$(level))))

# H-tree of the final top: buffers, wire by layer and tap arrivals at each corner
HTREE_REPORT := $(call level_dir,glu)/reports/htree_final.rpt

htree-report: $(HTREE_REPORT)

$(HTREE_REPORT): $(call level_dir,glu)/10_final.odb $(call level_dir,glu)/final/glu.spef scripts/htree_report.tcl $(SDC_FUNC_glu) \
    $(foreach corner,$(HTREE_CORNERS),$(MACRO_LIBS_glu_$(corner)))
	@mkdir -p $(@D) $(call level_dir,glu)/logs
	@echo "handoff: H-tree report"
	@$(call corner_env,glu,$(HTREE_CORNERS)) HTREE_DB=$(call level_dir,glu)/10_final.odb HTREE_SPEF=$(call level_dir,glu)/final/glu.spef \
	  HTREE_SDC=$(SDC_FUNC_glu) HTREE_CLOCK=core_clk HTREE_REPORT=$@.tmp \
	  $(call pnr_run,scripts/htree_report.tcl,$(call level_dir,glu)/logs/htree_report.log) \
	  || { tail -20 $(call level_dir,glu)/logs/htree_report.log; exit 1; }
	@grep '^htree: ' $(call level_dir,glu)/logs/htree_report.log
	@mv $@.tmp $@

# Files of the hand-off, each as DESTINATION|SOURCE|LEVEL|VIEW|CORNER_OR_MODE|TARGET
# Every corner's parasitics come from the one extraction of the final layout.
define level_handoff
HANDOFF_FILES += $(1)/$(2).gds|$(call level_dir,$(1))/final/$(1).gds|$(1)$(grade_suffix)|gds|-|final-$(1)$(grade_suffix)
HANDOFF_FILES += $(1)/$(2).lef|$(call level_dir,$(1))/views/$(2).lef|$(1)$(grade_suffix)|lef|-|views-$(1)$(grade_suffix)
HANDOFF_FILES += $(foreach corner,$(VIEW_CORNERS),$(1)/$(2)_$(corner).lib|$(call level_dir,$(1))/views/$(2)_$(corner).lib|$(1)$(grade_suffix)|liberty|$(corner)|views-$(1)$(grade_suffix))
HANDOFF_FILES += $(1)/$(2).v|$(call level_dir,$(1))/final/$(1).v|$(1)$(grade_suffix)|netlist|-|final-$(1)$(grade_suffix)
HANDOFF_FILES += $(1)/$(2)_pg.v|$(call level_dir,$(1))/final/$(1)_pg.v|$(1)$(grade_suffix)|netlist_supplies|-|final-$(1)$(grade_suffix)
HANDOFF_FILES += $(1)/$(2)_physical.v|$(call level_dir,$(1))/final/$(1)_physical.v|$(1)$(grade_suffix)|netlist_physical|-|physical-netlists$(grade_suffix)
HANDOFF_FILES += $(foreach corner,$(VIEW_CORNERS),$(1)/$(2)_$(corner).spef|$(call level_dir,$(1))/final/$(1).spef|$(1)$(grade_suffix)|spef|$(corner)|final-$(1)$(grade_suffix))
HANDOFF_FILES += $(foreach mode,$(HANDOFF_MODES),$(1)/$(2)_$(mode).sdc|$(SDC_$(mode)_$(1))|$(1)$(grade_suffix)|sdc|$(mode)|handoff)
endef
$(foreach level,$(LEVELS),$(eval $(call level_handoff,$(level),$(TOP_$(level)))))

HANDOFF_FILES += reports/htree.rpt|$(HTREE_REPORT)|glu$(grade_suffix)|htree|$(subst $(handoff_space),+,$(strip $(HTREE_CORNERS)))|htree-report$(grade_suffix)
HANDOFF_FILES += $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach part,.log _setup.rpt _hold.rpt _summary.rpt, \
	reports/flat_$(mode)_$(corner)$(part)|$(FLAT_DIR)/$(mode)_$(corner)$(part)|glu$(grade_suffix)|flat_timing|$(mode)+$(corner)|flat-timing$(grade_suffix))))
HANDOFF_FILES += reports/clock_targets.log|$(FLAT_DIR)/clock_targets.log|glu$(grade_suffix)|clock_targets|ss|clock-targets$(grade_suffix)
HANDOFF_FILES += $(foreach file,$(PORT_BUDGET_FILES),reports/port_budgets$(suffix $(file))|$(file)|loader$(grade_suffix)+smem$(grade_suffix)|port_budgets|func+shift|port-budgets$(grade_suffix))

# Flat timing and the clock targets are checks that run on their own, before the hand-off
$(FLAT_DIR)/%:
	@echo "handoff: $@ is missing, so run make flat-timing and make clock-targets first"
	@exit 1

handoff_field = $(word $(2),$(subst |, ,$(1)))
handoff_manifest_entry = $(call handoff_field,$(1),1)|$(call handoff_field,$(1),3)|$(call handoff_field,$(1),4)|$(call handoff_field,$(1),5)|$(call handoff_field,$(1),6)

# Copy each file in, under the name of its module
define handoff_copy
$(HANDOFF_DIR)/$(call handoff_field,$(1),1): $(call handoff_field,$(1),2)
	@mkdir -p $$(@D)
	@cp $$< $$@.tmp
	@mv $$@.tmp $$@
endef
$(foreach file,$(HANDOFF_FILES),$(eval $(call handoff_copy,$(file))))

# The port budget table is left out where it is not built, unless HANDOFF_BUDGETS is 1
handoff_budget_slot = $(if $(PORT_BUDGET_FILES),,?reports/port_budgets.txt|loader+smem|port_budgets|func+shift|port-budgets)

handoff: $(foreach file,$(HANDOFF_FILES),$(HANDOFF_DIR)/$(call handoff_field,$(file),1))
	@if [ "$(HANDOFF_BUDGETS)" = 1 ] && [ -z "$(strip $(PORT_BUDGET_FILES))" ]; then \
	  echo "handoff: no port budget table in $(BUDGETS_DIR), so the hand-off is incomplete"; exit 1; fi
	@$(PYTHON) scripts/manifest.py --root $(HANDOFF_DIR) --output $(HANDOFF_DIR)/MANIFEST --ignore $(COMMITTED_VIEWS) \
	  $(foreach file,$(HANDOFF_FILES),'$(call handoff_manifest_entry,$(file))') $(if $(handoff_budget_slot),'$(handoff_budget_slot)')

# Committed LEF and Liberty of every level, with their manifest
# A grade's levels each get a manifest in their own folder, as release 1.1's top does.
# The sign-off configurations compare these with a rebuild ([[rebuilt]]).
COMMITTED_FILES := $(foreach level,$(LEVELS),$(level)$(grade_suffix)/$(TOP_$(level)).lef|$(call level_dir,$(level))/views/$(TOP_$(level)).lef|$(level)$(grade_suffix)|lef|-|views-$(level)$(grade_suffix) \
	$(foreach corner,$(VIEW_CORNERS),$(level)$(grade_suffix)/$(TOP_$(level))_$(corner).lib|$(call level_dir,$(level))/views/$(TOP_$(level))_$(corner).lib|$(level)$(grade_suffix)|liberty|$(corner)|views-$(level)$(grade_suffix)))

handoff-commit-views: $(foreach file,$(COMMITTED_FILES),$(call handoff_field,$(file),2))
	@$(foreach file,$(COMMITTED_FILES),mkdir -p $(dir $(COMMITTED_VIEWS)/$(call handoff_field,$(file),1)); \
	  cp $(call handoff_field,$(file),2) $(COMMITTED_VIEWS)/$(call handoff_field,$(file),1);)
ifeq ($(GRADE),)
	@$(PYTHON) scripts/manifest.py --root $(COMMITTED_VIEWS) --output $(COMMITTED_VIEWS)/MANIFEST --ignore $(COMMITTED_VIEWS) \
	  $(foreach file,$(COMMITTED_FILES),'$(call handoff_manifest_entry,$(file))')
else
	@$(foreach level,$(LEVELS),$(PYTHON) scripts/manifest.py --root $(COMMITTED_VIEWS)/$(level)$(grade_suffix) \
	  --output $(COMMITTED_VIEWS)/$(level)$(grade_suffix)/MANIFEST --ignore $(COMMITTED_VIEWS) \
	  $(foreach file,$(filter $(level)$(grade_suffix)/%,$(COMMITTED_FILES)),'$(patsubst $(level)$(grade_suffix)/%,%,$(call handoff_manifest_entry,$(file)))');)
endif

# Excerpts of the flat timing and H-tree reports for the run records
EXCERPT_DIR ?= runs/handoff$(grade_suffix)

.PHONY: excerpts
excerpts: $(HTREE_REPORT)
	@mkdir -p $(EXCERPT_DIR)
	@test -f $(FLAT_DIR)/func_ss_setup.rpt || { echo "excerpts: run make flat-timing first"; exit 1; }
	$(PYTHON) scripts/flat_excerpts.py $(FLAT_DIR) $(EXCERPT_DIR)
	$(PYTHON) scripts/htree_excerpt.py $(HTREE_REPORT) $(EXCERPT_DIR)/htree_summary.txt
