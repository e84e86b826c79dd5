# Hold buffer, SLVT and utilization targets of the final layouts

TARGETS_LEVELS ?= loader smem glu
TARGETS_DIR    ?= $(BUILD)/targets$(grade_suffix)

# Limits of the specification in percent: hold buffers under this share of the cell area, SLVT
# at most this share of the cells
HOLD_AREA_PCT ?= 8
SLVT_PCT      ?= 28

# Final database of a level
targets_database = $(or $(TARGETS_DB_$(1)),$(call level_dir,$(1))/10_final.odb)

# Check one level, and keep the status of the worst
# The top adds the partitions' figures, which the partitions' runs write ahead of it.
define targets_level
	echo "targets: $(1) from $(call targets_database,$(1))"; \
	TARGETS_LEVEL=$(1) TARGETS_DATABASE=$(call targets_database,$(1)) TARGETS_FIGURES=$(TARGETS_DIR)/$(1).figures \
	  TARGETS_PARTITION_FIGURES="$(TARGETS_DIR)/loader.figures $(TARGETS_DIR)/smem.figures" \
	  HOLD_AREA_PCT=$(HOLD_AREA_PCT) SLVT_PCT=$(SLVT_PCT) \
	  $(call pnr_run,scripts/targets.tcl,$(TARGETS_DIR)/$(1).log) || status=1; \
	grep -E '^(PASS|FAIL|Reading|Found|Partition|Utilization|[0-9]+ checks|TARGETS)' $(TARGETS_DIR)/$(1).log || true; \
	grep -q '^TARGETS PASS' $(TARGETS_DIR)/$(1).log || { status=1; grep -q '^TARGETS' $(TARGETS_DIR)/$(1).log || tail -5 $(TARGETS_DIR)/$(1).log; };
endef

.PHONY: targets targets-selftest

targets:
	@mkdir -p $(TARGETS_DIR)
	@status=0; \
	$(foreach level,$(TARGETS_LEVELS),$(call targets_level,$(level))) \
	exit $$status

# Show that every target fails on impossible limits, and that a missing database fails
TARGETS_SELFTEST_LEVELS ?= loader smem

targets-selftest:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) targets TARGETS_DIR=$(TARGETS_DIR)/selftest \
	    TARGETS_LEVELS="$(TARGETS_SELFTEST_LEVELS)" HOLD_AREA_PCT=0 SLVT_PCT=0; then \
	  echo "selftest: the targets passed impossible limits"; exit 1; \
	fi
	@for level in $(TARGETS_SELFTEST_LEVELS); do \
	  for item in hold_area slvt $$([ $$level = glu ] && echo hold_area_block slvt_block); do \
	    grep -q "^FAIL $$item:" $(TARGETS_DIR)/selftest/$$level.log || { echo "selftest: no failure of $$item at $$level"; exit 1; }; \
	  done; \
	done
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) targets TARGETS_DIR=$(TARGETS_DIR)/selftest_missing \
	    TARGETS_LEVELS=loader TARGETS_DB_loader=$(TARGETS_DIR)/selftest_missing/none.odb; then \
	  echo "selftest: the targets passed a missing database"; exit 1; \
	fi
	@grep -q '^FAIL inputs:' $(TARGETS_DIR)/selftest_missing/loader.log || { echo "selftest: no failure on the missing database"; exit 1; }
	@echo "selftest: the targets fail on impossible limits and on a missing database, as they must"

# Hold budget of the top's input registers at FF, by bit, and the top's hold cells by endpoint
HOLD_TABLE_DIR ?= $(call level_dir,glu)/hold_table

.PHONY: hold-table
hold-table:
	@mkdir -p $(HOLD_TABLE_DIR)
	@HOLD_TABLE_DIR=$(HOLD_TABLE_DIR) HOLD_TABLE_LIBS="$(CORNER_LIBS_ff) $(MACRO_LIBS_glu_ff) $(SRAM_LIB)" \
	  HOLD_TABLE_DATABASE=$(call level_dir,glu)/10_final.odb HOLD_TABLE_SPEF=$(call level_dir,glu)/final/glu.spef \
	  HOLD_TABLE_SDC=$(SDC_FUNC_glu) $(call pnr_run,scripts/hold_table.tcl,$(HOLD_TABLE_DIR)/hold_table.log) \
	  || { tail -20 $(HOLD_TABLE_DIR)/hold_table.log; exit 1; }
	@sed -n '/^Mean arrival/,$$p' $(HOLD_TABLE_DIR)/hold_table.log
