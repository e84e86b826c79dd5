# DRC on further window draws

DRC_DIR    ?= $(BUILD)/drc$(grade_suffix)
DRC_LEVELS ?= loader smem glu
DRC_SEEDS  ?= 1 2 3 4
DRC_JOBS   ?= 4

# Cores of each run of a level
$(foreach level,$(DRC_LEVELS),$(eval DRC_JOBS_$(level) ?= $(DRC_JOBS)))

# Each draw of windows is a run of its own. Its log, exit status and resource use stand beside
# its folder, because the run empties that folder first.
drc_run = $(DRC_DIR)/$(1)$(grade_suffix)/seed$(2)

.PHONY: drc-seeds drc-coverage drc-coverage-selftest $(addprefix drc-runs-,$(DRC_LEVELS))

# Run every draw, also after a failure, then judge them together
# The levels go one after another, so that the top's large runs never meet a partition's, and the
# draws of one level go side by side as far as make -j allows.
drc-seeds:
	@for level in $(DRC_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) drc-runs-$$level; \
	done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) drc-coverage

$(foreach level,$(DRC_LEVELS),$(eval drc-runs-$(level): $(foreach seed,$(DRC_SEEDS),drc-run-$(level)-$(seed))))

define drc_seed_rule
.PHONY: drc-run-$(1)-$(2)
drc-run-$(1)-$(2):
	@mkdir -p $(DRC_DIR)/$(1)$(grade_suffix)
	@rm -f $(call drc_run,$(1),$(2)).status
	@echo "drc: $(1) seed $(2) started, $(DRC_JOBS_$(1)) jobs"
	@start=$$$$(date +%s); status=0; \
	/usr/bin/time -v -o $(call drc_run,$(1),$(2)).time \
	  $(SIGNOFF) run signoff/$(1)$(grade_suffix).toml --only drc --seed $(2) --out $(call drc_run,$(1),$(2)) -j $(DRC_JOBS_$(1)) \
	  > $(call drc_run,$(1),$(2)).log 2>&1 || status=$$$$?; \
	echo $$$$status > $(call drc_run,$(1),$(2)).status; \
	echo "drc: $(1) seed $(2) exit $$$$status after $$$$(( $$$$(date +%s) - start )) s, $$$$(tail -1 $(call drc_run,$(1),$(2)).log)"
endef
$(foreach level,$(DRC_LEVELS),$(foreach seed,$(DRC_SEEDS),$(eval $(call drc_seed_rule,$(level),$(seed)))))

# Windows, markers and coverage of every draw, the whole run's own draw included
DRC_TABLE ?= $(DRC_DIR)/drc_seeds.rst

drc-coverage:
	@python3 scripts/drc_coverage.py --levels "$(addsuffix $(grade_suffix),$(DRC_LEVELS))" --seeds "$(DRC_SEEDS)" --whole $(BUILD)/signoff \
	  --jobs $(DRC_JOBS) --table $(DRC_TABLE) $(DRC_DIR)

# Show that a marker, a failed run and a missing report each fail, on copies of one real draw
DRC_SELFTEST_LEVEL ?= $(firstword $(DRC_LEVELS))
DRC_SELFTEST_SEED  ?= $(firstword $(DRC_SEEDS))
drc_selftest_dir   := $(DRC_DIR)/selftest
drc_selftest_run    = $(drc_selftest_dir)/$(1)/$(DRC_SELFTEST_LEVEL)/seed$(DRC_SELFTEST_SEED)
drc_selftest_check  = python3 scripts/drc_coverage.py --levels $(DRC_SELFTEST_LEVEL) --seeds $(DRC_SELFTEST_SEED) \
	--jobs $(DRC_JOBS) $(drc_selftest_dir)/$(1) > $(drc_selftest_dir)/$(1).log 2>&1

# Copy the report, and link the windows, of the real draw
define drc_selftest_copy
	rm -rf $(drc_selftest_dir)/$(1); mkdir -p $(call drc_selftest_run,$(1))/drc; \
	cp $(call drc_run,$(DRC_SELFTEST_LEVEL),$(DRC_SELFTEST_SEED)).status $(call drc_selftest_run,$(1)).status; \
	cp $(call drc_run,$(DRC_SELFTEST_LEVEL),$(DRC_SELFTEST_SEED))/report.json $(call drc_selftest_run,$(1))/; \
	cp $(call drc_run,$(DRC_SELFTEST_LEVEL),$(DRC_SELFTEST_SEED))/drc/violations.txt $(call drc_selftest_run,$(1))/drc/; \
	ln -s $(abspath $(call drc_run,$(DRC_SELFTEST_LEVEL),$(DRC_SELFTEST_SEED)))/drc/window*.gds $(call drc_selftest_run,$(1))/drc/;
endef

drc-coverage-selftest:
	@test -f $(call drc_run,$(DRC_SELFTEST_LEVEL),$(DRC_SELFTEST_SEED))/report.json || \
	  { echo "selftest: no draw to copy in $(call drc_run,$(DRC_SELFTEST_LEVEL),$(DRC_SELFTEST_SEED))"; exit 1; }

# Check the untouched copy, which must pass
	@$(call drc_selftest_copy,clean)
	@$(call drc_selftest_check,clean) || { cat $(drc_selftest_dir)/clean.log; echo "selftest: the untouched copy failed"; exit 1; }
	@echo "selftest: the untouched copy passes"

# Add a spacing marker on the place of the first stock marker
	@$(call drc_selftest_copy,marker)
	@python3 -c 'import json, sys; \
	  path = sys.argv[1]; report = json.load(open(path)); drc = report["checks"]["drc"]; \
	  drc["status"] = "fail"; drc["figures"]["drc_violations"]["value"] = 1; \
	  drc["items"].append({"name": "rule/M2.S.1", "status": "fail", "text": "1 marker; stock blocks have none"}); \
	  report["verdict"] = "FAIL"; json.dump(report, open(path, "w"))' $(call drc_selftest_run,marker)/report.json
	@head -1 $(call drc_selftest_run,clean)/drc/violations.txt | sed 's/^[^ ]*/M2.S.1/' >> $(call drc_selftest_run,marker)/drc/violations.txt
	@! $(call drc_selftest_check,marker) || { echo "selftest: a marker passed"; exit 1; }
	@grep -q 'M2.S.1' $(drc_selftest_dir)/marker.log || { cat $(drc_selftest_dir)/marker.log; echo "selftest: the marker is not named"; exit 1; }
	@echo "selftest: a draw with a marker fails"

# Mark the run as failed, with its report intact
	@$(call drc_selftest_copy,failed)
	@echo 1 > $(call drc_selftest_run,failed).status
	@! $(call drc_selftest_check,failed) || { echo "selftest: a failed run passed"; exit 1; }
	@echo "selftest: a failed run fails"

# Remove the report
	@$(call drc_selftest_copy,missing)
	@rm $(call drc_selftest_run,missing)/report.json
	@! $(call drc_selftest_check,missing) || { echo "selftest: a missing report passed"; exit 1; }
	@grep -q 'report.json' $(drc_selftest_dir)/missing.log || { cat $(drc_selftest_dir)/missing.log; echo "selftest: the missing report is not named"; exit 1; }
	@echo "selftest: a missing report fails"
	@echo "selftest: the coverage check fails on a marker, a failed run and a missing report, as it must"
