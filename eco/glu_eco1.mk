# Release 1.1: ECO of the configuration slave on the routed top of release 1.0

ECO_NAME := glu_eco1
ECO_DIR  := $(BUILD)/$(ECO_NAME)
ECO_SRC  := $(ECO_DIR)/src
ECO_PATCHES := eco/glu_eco1_rtl.patch eco/glu_eco1_tb.patch

.PHONY: eco-sources synth-glu_eco1

eco-sources: $(ECO_SRC)/rtl/files.f
synth-glu_eco1: $(ECO_DIR)/synth/glu.v

# Copy of the RTL and testbench of 1.0 with the patches of 1.1 applied
$(ECO_DIR)/sources.stamp: FORCE
	$(call write_stamp,$(RTL_LIST) $(RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES),$(ECO_SRC))

$(ECO_SRC)/rtl/files.f: $(ECO_DIR)/sources.stamp
	@echo "eco: patched copy of rtl/ and tb/ in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	@sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' $(RTL_LIST) > $@.tmp && mv $@.tmp $@

# Synthesis of the 1.1 RTL with the settings of the top
$(ECO_DIR)/synth.stamp: $(ECO_SRC)/rtl/files.f $(SYNTH_MACRO_LIBS_glu) FORCE
	$(call write_stamp,$(BUILD)/glu/synth.stamp $(wildcard $(ECO_SRC)/rtl/*.sv) $(ECO_SRC)/rtl/files.f,$(ECO_SRC))

$(ECO_DIR)/synth/glu.v: $(ECO_DIR)/synth.stamp
	@mkdir -p $(ECO_DIR)/synth $(ECO_DIR)/logs
	@echo "flow: $(ECO_NAME) synthesis of the 1.1 RTL"
	@$(call level_env,glu) RTL_LIST=$(ECO_SRC)/rtl/files.f SYNTH_DIR=$(ECO_DIR)/synth \
	  SYNTH_LEFS="$(foreach vt,$(SYNTH_VTS),$(call cell_lef,$(vt)))" \
	  MACRO_LEFS="$(SYNTH_MACRO_LEFS_glu)" MACRO_LIBS="$(SYNTH_MACRO_LIBS_glu)" SDC_FUNC=$(SYNTH_SDC_glu) \
	  $(call synth_run,$(ECO_DIR)/logs/synth.log) || { tail -20 $(ECO_DIR)/logs/synth.log; exit 1; }

# Patch of the routed top: the cones of 1.1 that differ from 1.0's, and the cells of 1.0 that only
# the replaced cones use
ECO_START   := $(BUILD)/glu/10_final.odb
ECO_LEFS    := $(CELL_LEFS) $(MACRO_LEFS_glu)
ECO_LIBERTY := $(CORNER_LIBS_tt)
$(ECO_DIR)/patch/patch.tcl: eco/cone_patch.py $(BUILD)/glu/synth/glu.v $(ECO_DIR)/synth/glu.v $(BUILD)/glu/final/glu.v
	@mkdir -p $(@D)
	python3 eco/cone_patch.py --old $(BUILD)/glu/synth/glu.v --new $(ECO_DIR)/synth/glu.v --layout $(BUILD)/glu/final/glu.v \
	  --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --out $@.tmp --report $(ECO_DIR)/patch/patch.rpt
	@mv $@.tmp $@

# Changed endpoints of the patch against the points that the equivalence tool finds between the
# synthesized netlists of 1.0 and 1.1, since random vectors can miss a rare difference
# Nothing is held and no port is left out, so that every endpoint of the patch generator is compared.
ECO_EQUIV_CLOCKS := clk hclk
ECO_POINTS_DIR   := $(ECO_DIR)/equiv_points
eco_points = $(call equiv_netlists_run,glu,$(BUILD)/glu/synth/glu.v,$(1),$(2),$(ECO_EQUIV_CLOCKS),$(MACRO_LIBS_glu),,,$(2)/points.txt)
$(ECO_DIR)/patch/points.rpt: $(ECO_DIR)/patch/patch.tcl eco/patch_points.py tools/equiv.sh tools/equiv_points.py \
	  $(BUILD)/glu/synth/glu.v $(ECO_DIR)/synth/glu.v $(MACRO_LIBS_glu)
	@rm -f $@
	@echo "eco: points that differ between the synthesized netlists of 1.0 and 1.1"
	@status=0; \
	$(call eco_points,$(ECO_DIR)/synth/glu.v,$(ECO_POINTS_DIR)) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "eco: expected the two netlists to differ, got exit $$status"; exit 1; fi
	$(PYTHON) eco/patch_points.py --patch $(ECO_DIR)/patch/patch.rpt --points $(ECO_POINTS_DIR)/points.txt --report $@.tmp
	@mv $@.tmp $@

# Stages of the ECO, each from the database of the one before
# The scan chain of the fabric clock ends on the new registers, which take the clock leaf of
# the nearest fabric register and the scan enable of the slave's registers.
ECO_CLOCK_LEAVES     ?= clknet_leaf_*_hclk
ECO_CHAIN_CLOCK      ?= hclk
ECO_SCAN_ENABLE_FROM ?= u_ahb_csr.write_q$$_SDFFE_PP0P_
eco_env = $(call level_env,glu) $(call corner_env,glu,$(TOP_CORNERS)) GLU_TEST_FREE=1 RESULTS=$(ECO_DIR) \
	LAYER_ADJUST="$(LAYER_ADJUST_glu)" HOLD_MARGIN=$(call hold_margin,glu) HOLD_CELLS="$(HOLD_CELLS_glu)" \
	ECO_START=$(ECO_START) ECO_PATCH=$(ECO_DIR)/patch/patch.tcl ECO_CHAINS_IN=$(BUILD)/glu/reports/scan_chains.rpt \
	ECO_CLOCK_LEAVES='$(ECO_CLOCK_LEAVES)' ECO_CHAIN_CLOCK=$(ECO_CHAIN_CLOCK) ECO_SCAN_ENABLE_FROM='$(ECO_SCAN_ENABLE_FROM)'
eco_files = $(top_files) $(ECO_DIR)/patch/patch.tcl

# $(call eco_stage,SCRIPT,NAME[,real])
define eco_stage
	@mkdir -p $(ECO_DIR)/logs
	@echo "flow: $(ECO_NAME) $(2)"
	@start=$$(date +%s); \
	$(eco_env) $(if $(3),,PARTITION_BUDGETS="$(PARTITION_BUDGETS_glu)") $(4) \
	  $(call pnr_run,$(1),$(ECO_DIR)/logs/$(2).log) || { tail -20 $(ECO_DIR)/logs/$(2).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(ECO_DIR)/logs/$(2).time
endef

$(ECO_DIR)/eco_1_patch.stamp: $(ECO_START) $(ECO_DIR)/patch/patch.tcl $(ECO_DIR)/patch/points.rpt FORCE
	$(call write_stamp,$(ECO_START) eco/glu_eco1_patch.tcl $(eco_files) $(BUILD)/glu/reports/scan_chains.rpt,$(top_settings) $(ECO_CLOCK_LEAVES) $(ECO_CHAIN_CLOCK) $(ECO_SCAN_ENABLE_FROM))

$(ECO_DIR)/eco_1_patch.odb: $(ECO_DIR)/eco_1_patch.stamp
	$(call eco_stage,eco/glu_eco1_patch.tcl,eco_1_patch)

# Incremental route of the touched nets
$(ECO_DIR)/eco_2_route.stamp: $(ECO_DIR)/eco_1_patch.odb FORCE
	$(call write_stamp,$< $(ECO_DIR)/eco_nets.txt eco/glu_eco1_route.tcl $(eco_files),$(top_settings))

$(ECO_DIR)/eco_2_route.odb: $(ECO_DIR)/eco_2_route.stamp
	$(call eco_stage,eco/glu_eco1_route.tcl,eco_2_route,,ECO_FROM=eco_1_patch ECO_NETS=eco_nets.txt ECO_STAGE=eco_2_route)

# Hold of the patched paths, on their extracted routes
# The ports that the patch drives are timed too, and reported.
ECO_OUTPUTS ?= ahb_readyout ahb_resp ahb_rdata[*] scan_out[22]
$(ECO_DIR)/eco_3_hold.stamp: $(ECO_DIR)/eco_2_route.odb FORCE
	$(call write_stamp,$< eco/glu_eco1_hold.tcl $(eco_files),$(top_settings) $(ECO_OUTPUTS))

$(ECO_DIR)/eco_3_hold.odb: $(ECO_DIR)/eco_3_hold.stamp
	$(call eco_stage,eco/glu_eco1_hold.tcl,eco_3_hold,,ECO_OUTPUTS='$(ECO_OUTPUTS)')

# Fill, final database, DEF, netlist and parasitics, as for 1.0
$(ECO_DIR)/10_final.stamp: $(ECO_DIR)/eco_3_hold.odb FORCE
	$(call write_stamp,$< $(FLOW_DIR)/finish.tcl $(eco_files),$(top_settings))

$(ECO_DIR)/10_final.odb $(ECO_DIR)/final/glu.def $(ECO_DIR)/final/glu.v $(ECO_DIR)/final/glu.spef &: $(ECO_DIR)/10_final.stamp
	$(call eco_stage,$(FLOW_DIR)/finish.tcl,10_final,real,ROUTED_STAGE=eco_3_hold)

# Proof that the final netlist equals the synthesized 1.1 netlist, before the stream
# A wrong patch stops the flow here, and so do a time-out and an undecided point, since only a
# proof passes. Scan enable is held at 0 and the scan outputs are left out, because the RTL ties
# them low and the layout drives them from the chains. The partitions are compared at their pins.
ECO_EQUIV_DIR := $(ECO_DIR)/equiv
eco_proof = $(call equiv_netlists_run,glu,$(ECO_DIR)/synth/glu.v,$(1),$(2),$(ECO_EQUIV_CLOCKS),$(MACRO_LIBS_glu),scan_en=0,scan_out)
$(ECO_EQUIV_DIR)/equiv.rpt: $(ECO_DIR)/synth/glu.v $(ECO_DIR)/final/glu.v tools/equiv.sh $(MACRO_LIBS_glu)
	@rm -f $@
	@mkdir -p $(@D)
	@$(call eco_proof,$(ECO_DIR)/final/glu.v,$(ECO_EQUIV_DIR)) > $@.tmp || { cat $@.tmp; echo "eco: no proof that the final netlist equals the synthesized 1.1 netlist"; exit 1; }
	@cat $@.tmp
	@mv $@.tmp $@

# Stream with the cells' and the partitions' layouts
$(ECO_DIR)/final/glu.gds: $(ECO_DIR)/final/glu.def $(ECO_EQUIV_DIR)/equiv.rpt $(FLOW_DIR)/stream.py $(LAYER_TECH) $(CELL_GDS) $(PARTITION_GDS)
	@echo "flow: $(ECO_NAME) stream"
	@$(call gds_merge,$<,$@.tmp,glu,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_glu),$(CELL_GDS) $(PARTITION_GDS),$(LAYER_TECH),$(ECO_DIR)/logs/stream.log) \
	  || { tail -20 $(ECO_DIR)/logs/stream.log; exit 1; }
	@mv $@.tmp $@

# Show that the proof fails on a copy of the final netlist with one AND gate of the patch made an OR
ECO_SELFTEST_DIR := $(ECO_DIR)/selftest
.PHONY: eco-equiv-selftest eco-points-selftest
eco-equiv-selftest: $(ECO_DIR)/final/glu.v $(ECO_DIR)/synth/glu.v
	@mkdir -p $(ECO_SELFTEST_DIR)
	sed -E '0,/^( *)AND2x2_ASAP7_75t_R eco_/s//\1OR2x2_ASAP7_75t_R eco_/' $< > $(ECO_SELFTEST_DIR)/final_gate_changed.v
	@if cmp -s $< $(ECO_SELFTEST_DIR)/final_gate_changed.v; then echo "selftest: no AND gate of the patch to change"; exit 1; fi
	@status=0; \
	$(call eco_proof,$(ECO_SELFTEST_DIR)/final_gate_changed.v,$(ECO_SELFTEST_DIR)/equiv) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "selftest: expected a difference, got exit $$status"; exit 1; fi; \
	echo "selftest: the proof fails on the changed gate of the patch, as it must"

# Show that the points check fails on a copy of the synthesized 1.1 netlist with one AND gate
# outside the patch's cells made an OR, a change that the patch does not carry
eco-points-selftest: $(ECO_DIR)/patch/points.rpt
	@mkdir -p $(ECO_SELFTEST_DIR)/points
	@awk 'FNR == NR { if (/^cells added/) inside = 1; else if (/^[a-z]/) inside = 0; else if (inside) patch[$$1] = 1; next } \
	  !done && $$1 == "AND2x2_ASAP7_75t_R" && !($$2 in patch) { sub(/AND2x2_ASAP7_75t_R/, "OR2x2_ASAP7_75t_R"); done = 1; \
	  print "selftest: " $$2 " made an OR gate" > "/dev/stderr" } { print }' \
	  $(ECO_DIR)/patch/patch.rpt $(ECO_DIR)/synth/glu.v > $(ECO_SELFTEST_DIR)/synth_gate_changed.v
	@if cmp -s $(ECO_DIR)/synth/glu.v $(ECO_SELFTEST_DIR)/synth_gate_changed.v; then echo "selftest: no AND gate to change"; exit 1; fi
	@status=0; \
	$(call eco_points,$(ECO_SELFTEST_DIR)/synth_gate_changed.v,$(ECO_SELFTEST_DIR)/points) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "selftest: expected the netlists to differ, got exit $$status"; exit 1; fi
	@if $(PYTHON) eco/patch_points.py --patch $(ECO_DIR)/patch/patch.rpt --points $(ECO_SELFTEST_DIR)/points/points.txt \
	    --report $(ECO_SELFTEST_DIR)/points.rpt; then \
	  echo "selftest: the points check passed a change that the patch does not carry"; exit 1; \
	fi
	@grep -q '^FAIL .* differ but are not in the patch' $(ECO_SELFTEST_DIR)/points.rpt \
	  || { echo "selftest: the points check failed, but not on a point outside the patch"; exit 1; }
	@echo "selftest: the points check fails on the changed gate, as it must"

# Views of 1.1, one session a corner
ECO_VIEWS := $(ECO_DIR)/views/glu.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/views/glu_$(corner).lib)
eco_view_files = $(ECO_DIR)/10_final.odb $(ECO_DIR)/final/glu.spef $(FLOW_DIR)/views.tcl $(call backend_files,glu)

$(ECO_DIR)/views/glu.lef $(ECO_DIR)/views/glu_ss.lib &: $(eco_view_files)
	$(call eco_stage,$(FLOW_DIR)/views.tcl,views_ss,real,$(call corner_env,glu,ss) VIEW_CORNER=ss VIEW_LEF=1)

$(ECO_DIR)/views/glu_tt.lib: $(eco_view_files)
	$(call eco_stage,$(FLOW_DIR)/views.tcl,views_tt,real,$(call corner_env,glu,tt) VIEW_CORNER=tt)

$(ECO_DIR)/views/glu_ff.lib: $(eco_view_files)
	$(call eco_stage,$(FLOW_DIR)/views.tcl,views_ff,real,$(call corner_env,glu,ff) VIEW_CORNER=ff)

.PHONY: final-glu_eco1 views-glu_eco1
final-glu_eco1: $(ECO_DIR)/final/glu.gds
views-glu_eco1: $(ECO_VIEWS)

# Netlist of 1.1 with every cell
$(ECO_DIR)/final/glu_physical.v: $(ECO_DIR)/10_final.odb $(FLOW_DIR)/physical_netlist.tcl
	$(call eco_stage,$(FLOW_DIR)/physical_netlist.tcl,physical_netlist,real)

# Hand-off of release 1.1: the top of 1.1 with the partitions of 1.0, and the reports of 1.1's
# own checks. Entries as DESTINATION|SOURCE|LEVEL|VIEW|CORNER_OR_MODE|TARGET, as for 1.0.
ECO_HANDOFF_DIR ?= $(BUILD)/handoff_glu_eco1
ECO_CHECKS_DIR  ?= $(ECO_DIR)/checks
ECO_HANDOFF_FILES := glu/glu.gds|$(ECO_DIR)/final/glu.gds|glu_eco1|gds|-|final-glu_eco1 \
	glu/glu.lef|$(ECO_DIR)/views/glu.lef|glu_eco1|lef|-|views-glu_eco1 \
	$(foreach corner,$(VIEW_CORNERS),glu/glu_$(corner).lib|$(ECO_DIR)/views/glu_$(corner).lib|glu_eco1|liberty|$(corner)|views-glu_eco1) \
	glu/glu.v|$(ECO_DIR)/final/glu.v|glu_eco1|netlist|-|final-glu_eco1 \
	glu/glu_pg.v|$(ECO_DIR)/final/glu_pg.v|glu_eco1|netlist_supplies|-|final-glu_eco1 \
	glu/glu_physical.v|$(ECO_DIR)/final/glu_physical.v|glu_eco1|netlist_physical|-|handoff-glu_eco1 \
	$(foreach corner,$(VIEW_CORNERS),glu/glu_$(corner).spef|$(ECO_DIR)/final/glu.spef|glu_eco1|spef|$(corner)|final-glu_eco1) \
	$(foreach mode,$(HANDOFF_MODES),glu/glu_$(mode).sdc|constraints/glu_$(mode).sdc|glu_eco1|sdc|$(mode)|handoff-glu_eco1) \
	$(filter loader/% smem/%,$(HANDOFF_FILES)) \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach part,.log _setup.rpt _hold.rpt _summary.rpt, \
	  reports/flat_$(mode)_$(corner)$(part)|$(ECO_CHECKS_DIR)/flat/$(mode)_$(corner)$(part)|glu_eco1|flat_timing|$(mode)+$(corner)|flat-timing-glu_eco1))) \
	reports/clock_targets.log|$(ECO_CHECKS_DIR)/flat/clock_targets.log|glu_eco1|clock_targets|ss|clock-targets-glu_eco1 \
	reports/eco_patch.rpt|$(ECO_DIR)/patch/patch.rpt|glu_eco1|eco_patch|-|final-glu_eco1

define eco_handoff_copy
$(ECO_HANDOFF_DIR)/$(call handoff_field,$(1),1): $(call handoff_field,$(1),2)
	@mkdir -p $$(@D)
	@cp $$< $$@.tmp
	@mv $$@.tmp $$@
endef
$(foreach file,$(ECO_HANDOFF_FILES),$(eval $(call eco_handoff_copy,$(file))))

.PHONY: handoff-glu_eco1 eco-commit-views
# A grade's own hand-off leaves 1.1's alone
ifeq ($(GRADE),)
handoff: handoff-glu_eco1
endif
handoff-glu_eco1: $(foreach file,$(ECO_HANDOFF_FILES),$(ECO_HANDOFF_DIR)/$(call handoff_field,$(file),1))
	@$(PYTHON) scripts/manifest.py --root $(ECO_HANDOFF_DIR) --output $(ECO_HANDOFF_DIR)/MANIFEST --ignore $(COMMITTED_VIEWS) \
	  $(foreach file,$(ECO_HANDOFF_FILES),'$(call handoff_manifest_entry,$(file))')

# Committed views of 1.1, which its sign-off compares with a rebuild
ECO_COMMITTED_FILES := $(foreach file,$(ECO_HANDOFF_FILES),$(if $(filter glu_eco1,$(call handoff_field,$(file),3)),$(if $(filter lef liberty,$(call handoff_field,$(file),4)),$(file))))
eco-commit-views: $(foreach file,$(ECO_COMMITTED_FILES),$(call handoff_field,$(file),2))
	@mkdir -p $(COMMITTED_VIEWS)/glu_eco1
	@$(foreach file,$(ECO_COMMITTED_FILES),cp $(call handoff_field,$(file),2) $(COMMITTED_VIEWS)/glu_eco1/$(notdir $(call handoff_field,$(file),1));)
	@$(PYTHON) scripts/manifest.py --root $(COMMITTED_VIEWS)/glu_eco1 --output $(COMMITTED_VIEWS)/glu_eco1/MANIFEST \
	  --ignore $(COMMITTED_VIEWS) $(foreach file,$(ECO_COMMITTED_FILES),'$(notdir $(call handoff_manifest_entry,$(file)))')

# Picture of the ECO against release 1.0's final top
$(PICTURE_DIR)/eco_glu_eco1.png: $(BUILD)/glu/final/glu.def $(ECO_DIR)/final/glu.def scripts/layout_picture.py
	@mkdir -p $(@D)
	$(call picture_run,eco $(BUILD)/glu/final/glu.def $(ECO_DIR)/final/glu.def $@ --lef $(PICTURE_LEFS)) --height 700
