# DRC draws on the ECO windows of release 1.1

# The draws themselves are those of the DRC draw rules, run for the ECO's configuration:
#   make drc-seeds DRC_LEVELS=glu_eco1 DRC_SEEDS="1 2 3 4" DRC_JOBS=3 -j2
ECO_DRC_SEEDS     ?= 1 2 3 4
ECO_WINDOWS_DIR    = $(DRC_DIR)/$(ECO_NAME)
ECO_WINDOWS_LIST   = $(ECO_WINDOWS_DIR)/eco_windows.tsv
ECO_WINDOWS_TABLE ?= $(ECO_WINDOWS_DIR)/eco_windows.rst
ECO_WINDOWS_OLD    = $(BUILD)/glu/final/glu.def

.PHONY: eco-windows eco-windows-list eco-windows-selftest

# List the windows from the DEFs as they stand
# No layout rule is a prerequisite, so that a table never starts a rebuild of either top.
eco-windows-list:
	@python3 scripts/eco_windows.py list --old $(ECO_WINDOWS_OLD) --new $(ECO_DIR)/final/glu.def \
	  --lef $(CELL_LEFS) --out $(ECO_WINDOWS_LIST)

# Hold them to the draws and the whole run's own draw
eco-windows: eco-windows-list
	@python3 scripts/eco_windows.py cover --windows $(ECO_WINDOWS_LIST) --level $(ECO_NAME) --seeds "$(ECO_DRC_SEEDS)" \
	  --whole $(SIGNOFF_DIR) --gds $(ECO_DIR)/final/glu.gds --jobs $(DRC_JOBS) --table $(ECO_WINDOWS_TABLE) \
	  --coverage $(ECO_WINDOWS_DIR)/eco_coverage.tsv $(DRC_DIR)

# Show that a failed run, a missing report, a draw of an older layout and a marker each fail, on
# copies of one real draw
ECO_SELFTEST_SEED ?= $(firstword $(ECO_DRC_SEEDS))
ECO_SELFTEST_NET  ?= ^ahb_size
eco_selftest_dir   = $(ECO_WINDOWS_DIR)/selftest
eco_selftest_real  = $(call drc_run,$(ECO_NAME),$(ECO_SELFTEST_SEED))
eco_selftest_run   = $(eco_selftest_dir)/$(1)/$(ECO_NAME)/seed$(ECO_SELFTEST_SEED)
eco_selftest_check = python3 scripts/eco_windows.py cover --windows $(ECO_WINDOWS_LIST) --level $(ECO_NAME) \
	--seeds $(ECO_SELFTEST_SEED) --gds $(ECO_DIR)/final/glu.gds --jobs $(DRC_JOBS) \
	--coverage $(eco_selftest_dir)/$(1).tsv $(eco_selftest_dir)/$(1) > $(eco_selftest_dir)/$(1).log 2>&1

# Copy the report and markers, and link the windows, of the real draw
define eco_selftest_copy
	rm -rf $(eco_selftest_dir)/$(1); mkdir -p $(call eco_selftest_run,$(1))/drc; \
	cp $(eco_selftest_real).status $(call eco_selftest_run,$(1)).status; \
	cp $(eco_selftest_real)/report.json $(call eco_selftest_run,$(1))/; \
	cp $(eco_selftest_real)/drc/violations.txt $(call eco_selftest_run,$(1))/drc/; \
	ln -s $(abspath $(eco_selftest_real))/drc/window*.gds $(call eco_selftest_run,$(1))/drc/;
endef

eco-windows-selftest: eco-windows-list
	@test -f $(eco_selftest_real)/report.json || { echo "selftest: no draw to copy in $(eco_selftest_real)"; exit 1; }

# Check the untouched copy, which must pass
	@$(call eco_selftest_copy,clean)
	@$(call eco_selftest_check,clean) || { cat $(eco_selftest_dir)/clean.log; echo "selftest: the untouched copy failed"; exit 1; }
	@echo "selftest: the untouched copy passes"

# Mark the run as failed, with its report intact
	@$(call eco_selftest_copy,failed)
	@echo 1 > $(call eco_selftest_run,failed).status
	@! $(call eco_selftest_check,failed) || { echo "selftest: a failed run passed"; exit 1; }
	@grep -q 'exited with 1' $(eco_selftest_dir)/failed.log || { cat $(eco_selftest_dir)/failed.log; echo "selftest: the failed run is not named"; exit 1; }
	@echo "selftest: a failed run fails"

# Remove the report
	@$(call eco_selftest_copy,missing)
	@rm $(call eco_selftest_run,missing)/report.json
	@! $(call eco_selftest_check,missing) || { echo "selftest: a missing report passed"; exit 1; }
	@grep -q 'report.json' $(eco_selftest_dir)/missing.log || { cat $(eco_selftest_dir)/missing.log; echo "selftest: the missing report is not named"; exit 1; }
	@echo "selftest: a missing report fails"

# Remove the exit status
	@$(call eco_selftest_copy,unfinished)
	@rm $(call eco_selftest_run,unfinished).status
	@! $(call eco_selftest_check,unfinished) || { echo "selftest: a run without exit status passed"; exit 1; }
	@echo "selftest: a run without exit status fails"

# Date the windows before the layout, as for a draw made while the layout was written again
	@$(call eco_selftest_copy,stale)
	@touch -h -d @$$(( $$(stat -c %Y $(ECO_DIR)/final/glu.gds) - 60 )) $(call eco_selftest_run,stale)/drc/window*.gds
	@! $(call eco_selftest_check,stale) || { echo "selftest: a draw of an older layout passed"; exit 1; }
	@grep -q 'written after the draw read it' $(eco_selftest_dir)/stale.log || { cat $(eco_selftest_dir)/stale.log; echo "selftest: the older layout is not named"; exit 1; }
	@echo "selftest: a draw of an older layout fails"

# Add a spacing marker in the middle of an ahb_size net's window, or else of the first ECO window
# that the draw checked wholly. A draw that checked none gets it on its first stock marker, and no
# ECO window is asked for.
	@$(call eco_selftest_copy,marker)
	@python3 -c 'import json, sys; \
	  path = sys.argv[1]; report = json.load(open(path)); drc = report["checks"]["drc"]; \
	  drc["status"] = "fail"; drc["figures"]["drc_violations"]["value"] = 1; \
	  drc["items"].append({"name": "rule/M2.S.1", "status": "fail", "text": "1 marker; stock blocks have none"}); \
	  report["verdict"] = "FAIL"; json.dump(report, open(path, "w"))' $(call eco_selftest_run,marker)/report.json
	@rm -f $(eco_selftest_dir)/marker.window $(eco_selftest_dir)/marker.line
	@awk -F'\t' '$$8 == "wholly" && (!found || $$3 ~ /$(ECO_SELFTEST_NET)/) { found = 1; pick = $$0; if ($$3 ~ /$(ECO_SELFTEST_NET)/) exit } \
	  END { if (!found) exit; split(pick, field, "\t"); x = (field[4] + field[6]) / 2; y = (field[5] + field[7]) / 2; \
	  print field[1] > "$(eco_selftest_dir)/marker.window"; printf "M2.S.1 %.3f %.3f %.3f %.3f\n", x - 0.01, y - 0.01, x + 0.01, y + 0.01 }' \
	  $(eco_selftest_dir)/clean.tsv > $(eco_selftest_dir)/marker.line
	@test -s $(eco_selftest_dir)/marker.line || head -1 $(call eco_selftest_run,clean)/drc/violations.txt | sed 's/^[^ ]*/M2.S.1/' \
	  > $(eco_selftest_dir)/marker.line
	@cat $(eco_selftest_dir)/marker.line >> $(call eco_selftest_run,marker)/drc/violations.txt
	@! $(call eco_selftest_check,marker) || { echo "selftest: a marker passed"; exit 1; }
	@grep -q 'M2.S.1' $(eco_selftest_dir)/marker.log || { cat $(eco_selftest_dir)/marker.log; echo "selftest: the marker is not named"; exit 1; }
	@if [ -s $(eco_selftest_dir)/marker.window ]; then \
	  grep -q "M2.S.1 .* lies in .*\b$$(cat $(eco_selftest_dir)/marker.window)\b" $(eco_selftest_dir)/marker.log \
	    || { cat $(eco_selftest_dir)/marker.log; echo "selftest: the marker's ECO window is not named"; exit 1; }; \
	  echo "selftest: a marker fails, named with ECO window $$(cat $(eco_selftest_dir)/marker.window)"; \
	else echo "selftest: a marker fails (the draw checked no ECO window wholly)"; fi
	@echo "selftest: the ECO window check fails on a failed run, a missing report or exit status, an older layout and a marker, as it must"
