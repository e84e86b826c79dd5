# Release 2.0: the levels of the 8533 grade, each target made by a make of its own with GRADE=8533
# The grade keeps 1.0's outline and builds from 1.1's RTL with its own patches, so both come
# first, and the grade's makes take them as made, since makes side by side would each write them
# again.
grade_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=8533 -o $(ECO_SRC)/rtl/files.f \
	-o $(GRADE_SRC)/rtl/files.f -o $(OUTLINE)

GRADE_TARGETS := $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level)) \
	$(foreach level,$(BACKEND_LEVELS),cts-$(level) route-$(level) final-$(level) views-$(level)) \
	htree-glu cts-glu route-glu final-glu views-glu ci-flow

.PHONY: $(addsuffix _8533,$(GRADE_TARGETS)) layouts-8533

$(addsuffix _8533,$(GRADE_TARGETS)): %_8533: $(OUTLINE) sources-8533
	$(grade_make) $*

# GDS and hand-off views of every level of the grade, the partitions first
layouts-8533: $(OUTLINE) sources-8533
	$(grade_make) final-loader views-loader final-smem views-smem
	$(grade_make) final-glu views-glu

# Checks of the grade, hand-off and pictures, each the target of 1.0 made in the grade
# Their folders carry the grade's name (build/targets_8533, build/glu_8533/flat).
GRADE_CHECKS := flat-timing clock-targets targets scan-shift port-budgets handoff handoff-commit-views \
	pictures excerpts htree-report physical-netlists drc-seeds drc-coverage

.PHONY: $(addsuffix -8533,$(GRADE_CHECKS)) xcheck-8533

$(addsuffix -8533,$(GRADE_CHECKS)): %-8533: $(OUTLINE) sources-8533
	$(grade_make) $*

# Four-state run of the grade's RTL
xcheck-8533: $(GRADE_SRC)/rtl/files.f
	@mkdir -p $(BUILD)/xcheck_8533
	@echo "xcheck: four-state run of the 8533 grade from an unknown start"
	@status=0; $(call xcheck_copy_run,$(GRADE_SRC)/rtl/files.f,$(GRADE_SRC)/tb/glu_xcheck_tb.sv,$(BUILD)/xcheck_8533/xcheck.log) \
	  || status=$$?; \
	tail -3 $(BUILD)/xcheck_8533/xcheck.log; \
	test $$status -eq 0 && grep -q '^XCHECK PASS' $(BUILD)/xcheck_8533/xcheck.log
