# Sign-off of every level

SIGNOFF_DIR   := $(BUILD)/signoff$(grade_suffix)
SIGNOFF_STEPS := run-loader run-smem run-glu flat-timing clock-targets targets scan-shift port-budgets \
	mutant-compare flat-timing-selftest clock-targets-selftest targets-selftest scan-shift-selftest \
	port-budgets-selftest mutant-compare-selftest \
	run-glu_eco1 flat-timing-glu_eco1 clock-targets-glu_eco1 targets-glu_eco1 scan-shift-glu_eco1 \
	port-budgets-glu_eco1 xcheck xcheck-glu_eco1 flat-timing-selftest-glu_eco1 clock-targets-selftest-glu_eco1 \
	targets-selftest-glu_eco1 port-budgets-selftest-glu_eco1 eco-equiv-selftest eco-points-selftest pending \
	run-loader_8533 run-smem_8533 run-glu_8533 flat-timing-8533 clock-targets-8533 targets-8533 scan-shift-8533 \
	port-budgets-8533

.PHONY: signoff layouts $(addprefix signoff-,$(SIGNOFF_STEPS))

# GDS and hand-off views of every level, release 1.0 first, then its ECO and the 8533 grade
# The top reads the partitions' final views, so they are built first.
layouts:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) final-loader views-loader final-smem views-smem
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) final-glu views-glu
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) final-glu_eco1 views-glu_eco1
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) layouts-8533

# Build every level, then run each step, also after a failure, and count them
# The partitions' whole runs go first, because the top's run needs their verdicts. Each writes
# its report into build/signoff/LEVEL, where the top's run finds it.
signoff: layouts
	@mkdir -p $(SIGNOFF_DIR)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step started"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-$$step > $(SIGNOFF_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "signoff: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff: $$step failed"; tail -5 $(SIGNOFF_DIR)/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(SIGNOFF_DIR)/summary; \
	test $$failed -eq 0

# Whole run of one level
# Released levels run with --release, which allows nothing open and compares the figures with
# runs/signoff.csv. A level of the 8533 grade does too once the pending list names none of its
# items; SIGNOFF_FLAGS adds options such as --record. The ECO's configuration and the grade's
# read the patched copy of the RTL and testbench.
SIGNOFF_FLAGS ?=
$(addprefix signoff-run-,$(LEVELS) glu_eco1): signoff-run-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --release $(SIGNOFF_FLAGS)

$(addprefix signoff-run-,$(addsuffix _8533,$(LEVELS))): signoff-run-%:
	@flags="$(SIGNOFF_FLAGS)"; \
	if grep -q '^$*:' signoff/pending; then echo "signoff: $* has open items, so it runs without --release"; \
	else flags="--release $$flags"; fi; \
	echo "$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $$flags"; \
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $$flags

signoff-run-glu_eco1 $(addprefix signoff-run-,$(addsuffix _8533,$(LEVELS))): eco-sources

# Project scripts for what the command does not judge, and their selftests
$(addprefix signoff-,$(filter-out run-%,$(SIGNOFF_STEPS))): signoff-%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $*
