# Continuous integration

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
CI_DIR       := $(BUILD)/ci$(grade_suffix)
CI_LEVELS    := glu loader smem glu_eco1

# Placed and stitched SMEM from the flow, as DEF and netlist
PLACED_DEF_smem     ?= $(call level_dir,smem)/6_place.def
PLACED_NETLIST_smem ?= $(call level_dir,smem)/6_place.v

# Equivalence of the placed SMEM: scan shift held off, scan outputs tied low in the RTL, SRAMs
# compared at their pins
EQUIV_CLOCKS_smem := clk
EQUIV_HOLD        := scan_en=0
EQUIV_REMOVE      := scan_out
EQUIV_BOXES       := fakeram_256x128
EQUIV_BOX_FILES   := tb/fakeram_256x128.sv

# Layout or netlist that the early sign-off judges at each level
EARLY_glu    ?= $(call level_dir,glu)/synth/glu.v
EARLY_loader ?= $(call level_dir,loader)/synth/loader.v
EARLY_glu_eco1 ?= $(BUILD)/glu_eco1/synth/glu.v
EARLY_smem   ?= $(PLACED_DEF_smem)

# The partitions' timing views exist at the slow corner only, so the top's early run reads them
# without Liberty and judges no path into or out of them.
EARLY_VARS_glu := $(foreach part,loader smem,$(foreach corner,slow typical fast,-D $(part)_$(corner)=))
EARLY_VARS_glu_eco1 := $(EARLY_VARS_glu)

# Steps of each phase run side by side; the second phase reads what the flow built in the first
CI_PHASE_1 := $(foreach level,$(CI_LEVELS),function-$(level)) flow
CI_PHASE_2 := equiv xcheck xcheck-glu_eco1 $(foreach level,$(CI_LEVELS),early-$(level)) floorplan-smem floorplan-selftest
CI_STEPS   := $(CI_PHASE_1) $(CI_PHASE_2)

.PHONY: ci $(addprefix ci-step-,$(CI_STEPS))

# Run every step, also after a failure, and count them
# The patched copy of 1.1's sources is made first, since steps of both phases read it.
ci: eco-sources
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/summary; passed=0; failed=0; \
	for phase in "$(CI_PHASE_1)" "$(CI_PHASE_2)"; do \
	  for step in $$phase; do \
	    echo "ci: $$step started"; \
	    { $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ci-step-$$step > $(CI_DIR)/$$step.log 2>&1 \
	      && echo 0 > $(CI_DIR)/$$step.status || echo $$? > $(CI_DIR)/$$step.status; } & \
	  done; \
	  wait; \
	  for step in $$phase; do \
	    echo "ci: ---- $$step"; \
	    cat $(CI_DIR)/$$step.log; \
	    if [ "$$(cat $(CI_DIR)/$$step.status)" = 0 ]; then \
	      passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else \
	      failed=$$((failed + 1)); echo "ci: $$step failed"; \
	    fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary; \
	test $$failed -eq 0

# Sources, design description, testbench, coverage and mutants of each level
# Coverage joined at the RTL freeze.
$(addprefix ci-step-function-,$(CI_LEVELS)): ci-step-function-%:
	$(if $(filter glu_eco1,$*),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-sources)
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/signoff_$*

# SMEM through global placement, and the other levels' synthesis
ci-step-flow:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ci-flow synth-loader synth-glu synth-glu_eco1
	@for file in $(PLACED_DEF_smem) $(PLACED_NETLIST_smem) $(EARLY_glu) $(EARLY_loader) $(EARLY_glu_eco1); do \
	  test -s $$file || { echo "ci: the flow left no $$file"; exit 1; }; \
	done

# Placed SMEM netlist against the RTL
ci-step-equiv:
	@$(if $(value equiv_run),true,echo "ci: tools/tools.mk defines no equiv_run"; exit 1)
	@$(call equiv_run,glu_smem,$(PLACED_NETLIST_smem),$(CI_DIR)/equiv_smem,$(EQUIV_CLOCKS_smem))

# Show that the proof fails on the placed SMEM with one AND gate turned into an OR gate
# This takes several minutes, so it stays out of the CI run.
.PHONY: equiv-selftest
equiv-selftest: $(call level_dir,smem)/6_place.odb
	@mkdir -p $(CI_DIR)/equiv_selftest
	sed -E '0,/^( *)AND2x2_ASAP7_75t_R /s//\1OR2x2_ASAP7_75t_R /' $(PLACED_NETLIST_smem) > $(CI_DIR)/equiv_selftest/smem_gate_changed.v
	@if cmp -s $(PLACED_NETLIST_smem) $(CI_DIR)/equiv_selftest/smem_gate_changed.v; then echo "selftest: no AND gate to change"; exit 1; fi
	@status=0; \
	$(call equiv_run,glu_smem,$(CI_DIR)/equiv_selftest/smem_gate_changed.v,$(CI_DIR)/equiv_selftest/run,$(EQUIV_CLOCKS_smem)) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "selftest: expected a difference, got exit $$status"; exit 1; fi; \
	echo "selftest: the proof fails on the changed gate, as it must"

# Constraints of each level on its synthesized netlist or placed layout
$(addprefix ci-step-early-,$(CI_LEVELS)): ci-step-early-%:
	@test -s $(EARLY_$*) || { echo "ci: no $(EARLY_$*) to judge"; exit 1; }
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_$*) $(EARLY_VARS_$*) -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early_$*

ci-step-floorplan-smem: check-floorplan-smem
ci-step-floorplan-selftest: check-floorplan-selftest

# Floorplan and scan targets of a placed level
.PHONY: check-floorplan-loader check-floorplan-smem check-floorplan-glu check-floorplan-selftest
check-floorplan-loader check-floorplan-smem check-floorplan-glu: check-floorplan-%:
	@mkdir -p $(CI_DIR)
	@status=0; \
	$(call level_env,$*) FLOORPLAN_LEVEL=$* FLOORPLAN_DESIGN=$(or $(FLOORPLAN_DESIGN),$(PLACED_DEF_$*),$(call level_dir,$*)/6_place.def) \
	  $(call pnr_run,scripts/check_floorplan.tcl,$(CI_DIR)/floorplan_$*.log) || status=$$?; \
	grep -E '^(PASS|FAIL|Reading|Found|Chains|[0-9]+ checks|FLOORPLAN)' $(CI_DIR)/floorplan_$*.log || true; \
	exit $$status

# Show that the check fails on SMEM with one bank flipped from MY to R0
check-floorplan-selftest:
	@mkdir -p $(CI_DIR)/selftest
	@test -s $(PLACED_DEF_smem) || { echo "selftest: no $(PLACED_DEF_smem) to start from"; exit 1; }
	sed -E '0,/(fakeram_256x128 \+ [A-Z]+ \( -?[0-9]+ -?[0-9]+ \)) FN ;/s//\1 N ;/' $(PLACED_DEF_smem) > $(CI_DIR)/selftest/smem_flipped.def
	@if cmp -s $(PLACED_DEF_smem) $(CI_DIR)/selftest/smem_flipped.def; then echo "selftest: no MY bank to flip"; exit 1; fi
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan-smem FLOORPLAN_DESIGN=$(CI_DIR)/selftest/smem_flipped.def CI_DIR=$(CI_DIR)/selftest; then \
	  echo "selftest: the check passed a flipped bank"; exit 1; \
	fi
	@grep -q '^FAIL orientation' $(CI_DIR)/selftest/floorplan_smem.log || { echo "selftest: the check failed, but not on the orientation"; exit 1; }
	@echo "selftest: the check fails on the flipped bank, as it must"

# Four-state run: no control output unknown after reset, with every enable clear
.PHONY: xcheck
xcheck:
	@mkdir -p $(BUILD)/xcheck$(grade_suffix)
	@echo "xcheck: four-state run of glu from an unknown start"
	@status=0; $(call xcheck_run,$(BUILD)/xcheck$(grade_suffix)/xcheck.log) || status=$$?; \
	tail -3 $(BUILD)/xcheck$(grade_suffix)/xcheck.log; \
	test $$status -eq 0 && grep -q '^XCHECK PASS' $(BUILD)/xcheck$(grade_suffix)/xcheck.log

ci-step-xcheck: xcheck
ci-step-xcheck-glu_eco1: xcheck-glu_eco1
