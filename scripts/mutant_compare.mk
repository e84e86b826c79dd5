# Side-by-side runs of the surviving mutants

MUTANT_DIR       ?= $(BUILD)/mutants$(grade_suffix)
MUTANT_PATCHES   := tests/cases/mutants
MUTANTS_ARGUED   ?= glu_7 glu_91 loader_96 loader_93 smem_15
MUTANT_CAUGHT    := glu_11
MUTANT_RUNS      ?= workload peak latency formats fills core_reset fabric_reset enable csr order random_mix
MUTANT_PERIOD_NS ?= 1.0667
MUTANT_PLUSARGS  ?=

# Every module of the RTL gets the suffix _mut in the mutated copy
RTL_MODULES    = $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(RTL_FILES))
mutant_renames = $(foreach module,$(RTL_MODULES),s/\<$(module)\>/$(module)_mut/g;)

.PHONY: mutant-compare mutant-compare-selftest $(addprefix mutant-pair-,$(MUTANTS_ARGUED) $(MUTANT_CAUGHT))

# Run every argued mutant, also after a failure
mutant-compare:
	@status=0; summary=""; start=$$(date +%s); \
	for mutant in $(MUTANTS_ARGUED); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-pair-$$mutant; then \
	    summary="$$summary $$mutant PASS"; \
	  else \
	    summary="$$summary $$mutant FAIL"; status=1; \
	  fi; \
	done; \
	echo "mutant-compare:$$summary"; \
	echo "mutant-compare: took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Patch a copy of the RTL, rename its modules, then run the bench over both copies
# A run counts only with its simulator exit 0, BENCH PASS and the pair's summary; anything
# else is an error of the comparison, never a match.
$(addprefix mutant-pair-,$(MUTANTS_ARGUED) $(MUTANT_CAUGHT)): mutant-pair-%:
	@rm -rf $(MUTANT_DIR)/$*
	@mkdir -p $(MUTANT_DIR)/$*
	@test -s $(MUTANT_PATCHES)/$*.patch || { echo "MUTANT $* ERROR: no $(MUTANT_PATCHES)/$*.patch"; exit 1; }
	@test -n "$(RTL_MODULES)" || { echo "MUTANT $* ERROR: no module found in $(RTL_LIST)"; exit 1; }
	@cp -r rtl $(MUTANT_DIR)/$*/rtl
	@patch -p1 -d $(MUTANT_DIR)/$* --fuzz=0 --no-backup-if-mismatch < $(MUTANT_PATCHES)/$*.patch \
	  > $(MUTANT_DIR)/$*/patch.log 2>&1 || { cat $(MUTANT_DIR)/$*/patch.log; echo "MUTANT $* ERROR: the patch does not apply to rtl/"; exit 1; }
	@for file in $(RTL_FILES); do \
	  if grep -q '^module' $$file; then \
	    sed -i '$(mutant_renames)' $(MUTANT_DIR)/$*/$$file && echo $(MUTANT_DIR)/$*/$$file; \
	  fi; \
	done > $(MUTANT_DIR)/$*/files.f
	@echo "mutant: $* from $(MUTANT_PATCHES)/$*.patch, $$(grep -c . $(MUTANT_DIR)/$*/files.f) files renamed in $(MUTANT_DIR)/$*/rtl"
	@start=$$(date +%s); errors=0; differ=0; total=0; \
	for run in $(MUTANT_RUNS); do \
	  log=$(MUTANT_DIR)/$*/$$run.log; run_start=$$(date +%s); rc=0; \
	  $(call pair_sim_run,$(MUTANT_DIR)/$*/files.f,+test=$$run +period_ns=$(MUTANT_PERIOD_NS) $(MUTANT_PLUSARGS),$$log) || rc=$$?; \
	  mismatches=$$(sed -n 's/^PAIR outputs: \([0-9]*\) mismatches.*/\1/p' $$log); \
	  invariants=$$(sed -n 's/^PAIR invariants: //p' $$log); \
	  if [ $$rc -ne 0 ] || ! grep -q '^BENCH PASS' $$log || [ -z "$$mismatches" ] || [ -z "$$invariants" ] \
	     || ! grep -qE '^PAIR (MATCH|DIFFER)$$' $$log; then \
	    verdict="ERROR (exit $$rc, $$(grep -m1 -E '^(ERROR|BENCH FAIL)|[Ee]rror' $$log || echo 'no summary'))"; errors=$$((errors + 1)); \
	  elif grep -q '^PAIR DIFFER' $$log; then \
	    verdict="DIFFER"; differ=$$((differ + 1)); total=$$((total + mismatches)); \
	  else \
	    verdict="MATCH"; \
	  fi; \
	  printf 'mutant: %-10s %-13s %s, %s output mismatches, invariant hits: %s, %d s\n' \
	    $* $$run "$$verdict" "$${mismatches:-?}" "$${invariants:-?}" $$(( $$(date +%s) - run_start )); \
	  grep -E '^PAIR (MISMATCH|INVARIANT)' $$log | head -3 || true; \
	done; \
	cat $(MUTANT_DIR)/$*/*.log | awk -v mutant=$* ' \
	  /^PAIR conditions:/ { n = split($$0, f, /[^0-9]+/); held += f[2]; later += f[3] } \
	  /^PAIR differences:/ { n = split($$0, f, /[^0-9]+/); for (i = 2; i <= n; i++) if (f[i] != "") d[i] += f[i] } \
	  END { printf "mutant: %s conditions: duplicate register held %d cycles, later transfers with the extra entry free %d\n", mutant, held, later; \
	        printf "mutant: %s internal differences: slot 12 row %d, dup_later %d (%d with dup_valid), extra_wait %d, extra_rows %d, rows_open %d, stage_mask_next %d, stage_mask_q %d\n", \
	          mutant, d[3], d[4], d[5], d[6], d[7], d[8], d[9], d[10] }'; \
	echo "mutant: $* took $$(( $$(date +%s) - start )) s"; \
	if [ $$errors -ne 0 ]; then echo "MUTANT $* ERROR: $$errors of $(words $(MUTANT_RUNS)) runs did not complete"; exit 1; fi; \
	if [ $$differ -ne 0 ]; then echo "MUTANT $* DIFFER: $$total output mismatches in $$differ of $(words $(MUTANT_RUNS)) runs"; exit 1; fi; \
	echo "MUTANT $* MATCH: 0 output mismatches and no invariant hit in $(words $(MUTANT_RUNS)) runs"

# Show that the comparison fails on a mutant that changes an output
mutant-compare-selftest:
	@mkdir -p $(MUTANT_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-pair-$(MUTANT_CAUGHT) \
	    > $(MUTANT_DIR)/selftest.log 2>&1; then \
	  cat $(MUTANT_DIR)/selftest.log; echo "selftest: the comparison passed $(MUTANT_CAUGHT)"; exit 1; \
	fi
	@grep -E '^(mutant|MUTANT|PAIR)' $(MUTANT_DIR)/selftest.log
	@grep -qE '^MUTANT $(MUTANT_CAUGHT) DIFFER: [1-9][0-9]* output mismatches' $(MUTANT_DIR)/selftest.log \
	  || { echo "selftest: the comparison failed on $(MUTANT_CAUGHT), but not on an output mismatch"; exit 1; }
	@echo "selftest: the comparison finds the output mismatch of $(MUTANT_CAUGHT), as it must"
