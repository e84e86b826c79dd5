# Release 2.0: the levels of the 8533 grade, each target made by a make of its own with GRADE=8533
# The grade keeps 1.0's outline and builds from 1.1's patched RTL, so both come first, and the
# grade's makes take both as made, since makes side by side would each write them again.
grade_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=8533 -o $(ECO_SRC)/rtl/files.f -o $(OUTLINE)

GRADE_TARGETS := $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level)) \
	$(foreach level,$(BACKEND_LEVELS),cts-$(level) route-$(level) final-$(level) views-$(level)) \
	htree-glu cts-glu route-glu final-glu views-glu ci-flow

.PHONY: $(addsuffix _8533,$(GRADE_TARGETS)) layouts-8533

$(addsuffix _8533,$(GRADE_TARGETS)): %_8533: $(OUTLINE) eco-sources
	$(grade_make) $*

# GDS and hand-off views of every level of the grade, the partitions first
layouts-8533: $(OUTLINE) eco-sources
	$(grade_make) final-loader views-loader final-smem views-smem
	$(grade_make) final-glu views-glu

# Checks of the grade, hand-off and pictures, each the target of 1.0 made in the grade
# Their folders carry the grade's name (build/targets_8533, build/glu_8533/flat). The grade's RTL
# is 1.1's, so its four-state run is glu_eco1's.
GRADE_CHECKS := flat-timing clock-targets targets scan-shift port-budgets handoff handoff-commit-views \
	pictures excerpts htree-report physical-netlists drc-seeds drc-coverage

.PHONY: $(addsuffix -8533,$(GRADE_CHECKS)) xcheck-8533

$(addsuffix -8533,$(GRADE_CHECKS)): %-8533: $(OUTLINE) eco-sources
	$(grade_make) $*

xcheck-8533: xcheck-glu_eco1
