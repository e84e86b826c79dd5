# Continuous integration

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
CI_DIR       := $(BUILD)/ci$(grade_suffix)
CI_LEVELS    := glu loader smem glu_eco1
CI_LEVELS_8533 := glu_8533 loader_8533 smem_8533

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

# The same of the 8533 grade, whose SMEM the grade's make places
EARLY_glu_8533    ?= $(BUILD)/glu_8533/synth/glu.v
EARLY_loader_8533 ?= $(BUILD)/loader_8533/synth/loader.v
EARLY_smem_8533   ?= $(BUILD)/smem_8533/6_place.def
EARLY_VARS_glu_8533 := $(EARLY_VARS_glu)

# Steps of each phase run side by side; the second phase reads what the flow built in the first
CI_PHASE_1 := $(foreach level,$(CI_LEVELS) $(CI_LEVELS_8533),function-$(level)) flow flow-8533 pending pending-selftest
CI_PHASE_2 := equiv equiv-8533 xcheck xcheck-glu_eco1 xcheck-8533 $(foreach level,$(CI_LEVELS) $(CI_LEVELS_8533),early-$(level)) \
	floorplan-smem floorplan-smem-8533 floorplan-selftest
CI_STEPS   := $(CI_PHASE_1) $(CI_PHASE_2)

.PHONY: ci $(addprefix ci-step-,$(CI_STEPS))

# Run every step, also after a failure, and count them
# The patched copies of the sources of 1.1 and 2.0 and the outline are made first, since steps of
# both phases and both grades read them.
ci: eco-sources sources-8533 $(OUTLINE)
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
# Coverage joined at the RTL freeze. The partitions of the 8533 grade have 1.1's RTL, whose
# coverage and mutants run at loader and smem, so they run the lock, the design and the bench at the
# new period. The grade's top has the mended crossings and runs them all.
$(addprefix ci-step-function-,$(CI_LEVELS)): ci-step-function-%:
	$(if $(filter glu_eco1,$*),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-sources)
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/signoff_$*

CI_CHECKS_loader_8533 := lock,design,bench
CI_CHECKS_smem_8533   := lock,design,bench
CI_CHECKS_glu_8533    := lock,design,bench,coverage,mutants

$(addprefix ci-step-function-,$(CI_LEVELS_8533)): ci-step-function-%: sources-8533
	$(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS_$*) -j $(SIGNOFF_JOBS) --out $(CI_DIR)/signoff_$*

# SMEM through global placement, and the other levels' synthesis
ci-step-flow:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ci-flow synth-loader synth-glu synth-glu_eco1
	@for file in $(PLACED_DEF_smem) $(PLACED_NETLIST_smem) $(EARLY_glu) $(EARLY_loader) $(EARLY_glu_eco1); do \
	  test -s $$file || { echo "ci: the flow left no $$file"; exit 1; }; \
	done

# SMEM of the 8533 grade through global placement at 937.5 ps, and the grade's synthesis of the
# other levels, which needs its partitions' views
ci-step-flow-8533:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ci-flow_8533 synth-loader_8533 synth-glu_8533
	@for file in $(EARLY_smem_8533) $(EARLY_loader_8533) $(EARLY_glu_8533); do \
	  test -s $$file || { echo "ci: the flow left no $$file"; exit 1; }; \
	done

# Placed SMEM netlist against the RTL that its grade synthesized
ci-step-equiv:
	@$(if $(value equiv_run),true,echo "ci: tools/tools.mk defines no equiv_run"; exit 1)
	@RTL_LIST=$(SYNTH_RTL_LIST) $(call equiv_run,glu_smem,$(PLACED_NETLIST_smem),$(CI_DIR)/equiv_smem,$(EQUIV_CLOCKS_smem))

ci-step-equiv-8533:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=8533 ci-step-equiv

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
$(addprefix ci-step-early-,$(CI_LEVELS) $(CI_LEVELS_8533)): ci-step-early-%:
	@test -s $(EARLY_$*) || { echo "ci: no $(EARLY_$*) to judge"; exit 1; }
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_$*) $(EARLY_VARS_$*) -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early_$*

ci-step-floorplan-smem: check-floorplan-smem
ci-step-floorplan-smem-8533:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=8533 check-floorplan-smem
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
ci-step-xcheck-8533: xcheck-8533

# Released levels kept off the pending list
# Their sign-off runs with --release, which allows nothing open, and a row naming one of them
# fails here, so that a change made for the 8533 grade that costs a released level fails at once.
RELEASED_LEVELS := loader smem glu glu_eco1
PENDING_LIST    ?= signoff/pending

.PHONY: pending pending-selftest
pending:
	@RELEASED_LEVELS="$(RELEASED_LEVELS)" OPEN_GRADE=8533 bash scripts/check_pending.sh $(PENDING_LIST)

# Show that the check fails on a row that lists 2 ps of hold lost at the top of 1.0
pending-selftest:
	@mkdir -p $(CI_DIR)/selftest
	@{ cat $(PENDING_LIST); echo "glu:slack    2 ps of hold lost at FF"; } > $(CI_DIR)/selftest/pending
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pending PENDING_LIST=$(CI_DIR)/selftest/pending \
	    > $(CI_DIR)/selftest/pending.log 2>&1; then \
	  cat $(CI_DIR)/selftest/pending.log; echo "selftest: the check passed a row of glu"; exit 1; \
	fi
	@grep '^FAIL pending: glu:slack' $(CI_DIR)/selftest/pending.log || { echo "selftest: no failure on the row of glu"; exit 1; }
	@echo "selftest: the pending check fails on a row of a released level, as it must"

ci-step-pending: pending
ci-step-pending-selftest: pending-selftest
