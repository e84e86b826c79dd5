# Sign-off of every level

SIGNOFF_DIR   := $(BUILD)/signoff$(grade_suffix)
SIGNOFF_STEPS := run-loader run-smem run-loader_8533 run-smem_8533 run-glu run-glu_eco1 run-glu_8533 \
	flat-timing clock-targets targets scan-shift port-budgets \
	mutant-compare flat-timing-selftest clock-targets-selftest targets-selftest scan-shift-selftest \
	port-budgets-selftest mutant-compare-selftest \
	flat-timing-glu_eco1 clock-targets-glu_eco1 targets-glu_eco1 scan-shift-glu_eco1 \
	port-budgets-glu_eco1 xcheck xcheck-glu_eco1 xcheck-8533 flat-timing-selftest-glu_eco1 clock-targets-selftest-glu_eco1 \
	targets-selftest-glu_eco1 port-budgets-selftest-glu_eco1 eco-equiv-selftest eco-points-selftest pending \
	flat-timing-8533 clock-targets-8533 targets-8533 scan-shift-8533 port-budgets-8533

.PHONY: signoff layouts $(addprefix signoff-,$(SIGNOFF_STEPS)) $(addprefix signoff-step-,$(SIGNOFF_STEPS))

# GDS and hand-off views of every level: 1.0's partitions first, then 1.0's top with its ECO
# beside the 8533 grade, as far as make -j allows
# The top reads the partitions' final views, and the grade reads 1.0's outline and 1.1's RTL.
make_here = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: layouts-glu layouts-after-partitions
layouts:
	$(make_here) final-loader views-loader final-smem views-smem eco-sources
	$(make_here) layouts-after-partitions

layouts-after-partitions: layouts-glu layouts-8533

layouts-glu:
	$(make_here) final-glu views-glu
	$(make_here) final-glu_eco1 views-glu_eco1

# Build every level, then run each step, also after a failure, and count them
# SIGNOFF_LANES steps run side by side. A top's whole run reads its partitions' verdicts, which
# each whole run writes into build/signoff/LEVEL, so it waits for them. Release 1.0's top goes
# first, alone, and the other two tops may then run side by side.
SIGNOFF_LANES ?= 1
signoff_step_dir = $(SIGNOFF_DIR)/steps

signoff-step-run-glu: signoff-step-run-loader signoff-step-run-smem
signoff-step-run-glu_eco1: signoff-step-run-loader signoff-step-run-smem signoff-step-run-glu
signoff-step-run-glu_8533: signoff-step-run-loader_8533 signoff-step-run-smem_8533 signoff-step-run-glu

$(addprefix signoff-step-,$(SIGNOFF_STEPS)): signoff-step-%:
	@mkdir -p $(signoff_step_dir)
	@echo "signoff: $* started"
	@start=$$(date +%s); \
	if $(make_here) signoff-$* > $(SIGNOFF_DIR)/$*.log 2>&1; then \
	  echo passed > $(signoff_step_dir)/$*; echo "signoff: $* passed after $$(( $$(date +%s) - start )) s"; \
	else \
	  echo failed > $(signoff_step_dir)/$*; echo "signoff: $* failed after $$(( $$(date +%s) - start )) s"; \
	  tail -5 $(SIGNOFF_DIR)/$*.log; \
	fi

signoff: layouts
	@mkdir -p $(SIGNOFF_DIR)
	@rm -rf $(signoff_step_dir)
	@$(make_here) -j $(SIGNOFF_LANES) $(addprefix signoff-step-,$(SIGNOFF_STEPS))
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ "$$(cat $(signoff_step_dir)/$$step 2>/dev/null)" = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step did not pass"; fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(SIGNOFF_DIR)/summary; \
	test $$failed -eq 0

# Whole run of one level
# Released levels run with --release, which allows nothing open and compares the figures with
# runs/signoff.csv. A level of the 8533 grade does too once its figures are recorded and the
# pending list names none of its items, and records them while none are; SIGNOFF_FLAGS adds
# options. The ECO's configuration and the grade's
# read their patched copies of the RTL and testbench.
SIGNOFF_FLAGS ?=
$(addprefix signoff-run-,$(LEVELS) glu_eco1): signoff-run-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --release $(SIGNOFF_FLAGS)

$(addprefix signoff-run-,$(addsuffix _8533,$(LEVELS))): signoff-run-%:
	@flags="$(SIGNOFF_FLAGS)"; \
	if grep -q '^$*:' signoff/pending; then echo "signoff: $* has open items, so it runs without --release"; \
	elif ! grep -q '^$*,' runs/signoff.csv; then echo "signoff: $* has no recorded figures yet, so it records them"; \
	  flags="--record $$flags"; \
	else flags="--release $$flags"; fi; \
	echo "$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $$flags"; \
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $$flags

signoff-run-glu_eco1: eco-sources
$(addprefix signoff-run-,$(addsuffix _8533,$(LEVELS))): sources-8533

# Project scripts for what the command does not judge, and their selftests
$(addprefix signoff-,$(filter-out run-%,$(SIGNOFF_STEPS))): signoff-%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $*
