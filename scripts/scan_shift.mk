# Scan shift simulation of the final netlists

SCAN_DIR    ?= $(BUILD)/scan$(grade_suffix)
SCAN_LEVELS ?= loader smem glu

# Final netlist and chain report of each level
SCAN_NETLIST_loader ?= $(call level_dir,loader)/final/loader.v
SCAN_NETLIST_smem   ?= $(call level_dir,smem)/final/smem.v
SCAN_NETLIST_glu    ?= $(call level_dir,glu)/final/glu.v
SCAN_REPORT_loader  ?= $(call level_dir,loader)/reports/scan_chains.rpt
SCAN_REPORT_smem    ?= $(call level_dir,smem)/reports/scan_chains.rpt
SCAN_REPORT_glu     ?= $(call level_dir,glu)/reports/scan_chains.rpt

# Netlists, reports by module, macro models and testbench defines of each level
# The top's run reads the partitions' final netlists too, so its chains are traced and shifted
# through every partition instance.
SCAN_NETLISTS_loader = $(SCAN_NETLIST_loader)
SCAN_NETLISTS_smem   = $(SCAN_NETLIST_smem)
SCAN_NETLISTS_glu    = $(SCAN_NETLIST_glu) $(SCAN_NETLIST_loader) $(SCAN_NETLIST_smem)
SCAN_REPORTS_loader  = $(TOP_loader)=$(SCAN_REPORT_loader)
SCAN_REPORTS_smem    = $(TOP_smem)=$(SCAN_REPORT_smem)
SCAN_REPORTS_glu     = $(TOP_glu)=$(SCAN_REPORT_glu) $(SCAN_REPORTS_loader) $(SCAN_REPORTS_smem)
SCAN_MACROS_loader   :=
SCAN_MACROS_smem     := tb/fakeram_256x128.sv
SCAN_MACROS_glu      := tb/fakeram_256x128.sv
SCAN_DEFINES_loader  := SCAN_TOP=$(TOP_loader) SCAN_WIDTH=4
SCAN_DEFINES_smem    := SCAN_TOP=$(TOP_smem) SCAN_WIDTH=4
SCAN_DEFINES_glu     := SCAN_TOP=$(TOP_glu) SCAN_WIDTH=23 SCAN_FABRIC

# Cell models of every threshold flavour
# The kit models RVT alone, so each other flavour gets a copy with its cells renamed.
SCAN_KIT_MODELS  := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v \
	INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
SCAN_FLAVOURS    := R L SL
SCAN_CELLS_DIR   ?= $(SCAN_DIR)/cells
SCAN_CELL_MODELS := $(foreach vt,$(SCAN_FLAVOURS),$(foreach model,$(SCAN_KIT_MODELS),$(SCAN_CELLS_DIR)/$(vt)_$(notdir $(model))))

$(SCAN_CELL_MODELS) &: $(SCAN_KIT_MODELS)
	@mkdir -p $(SCAN_CELLS_DIR)
	@for vt in $(SCAN_FLAVOURS); do \
	  for model in $(SCAN_KIT_MODELS); do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(SCAN_CELLS_DIR)/$${vt}_$$(basename $$model); \
	  done; \
	done
	@echo "scan: cell models of $(SCAN_FLAVOURS) in $(SCAN_CELLS_DIR)"

.PHONY: scan-shift scan-shift-selftest $(addprefix scan-shift-,$(SCAN_LEVELS))

# Run every level, also after a failure
scan-shift:
	@status=0; summary=""; \
	for level in $(SCAN_LEVELS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-$$level; then \
	    summary="$$summary $$level PASS"; \
	  else \
	    summary="$$summary $$level FAIL"; status=1; \
	  fi; \
	done; \
	echo "scan-shift:$$summary"; \
	exit $$status

# Trace the chains against the reports, then shift every chain of the level
# The simulation runs also after a failed trace, so that its chains are judged too.
$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%: $(SCAN_CELL_MODELS)
	@mkdir -p $(SCAN_DIR)/$*
	@rm -f $(SCAN_DIR)/$*/chains.expect $(SCAN_DIR)/$*/shift.log
	@echo "scan: $* from $(SCAN_NETLISTS_$*)"
	@start=$$(date +%s); status=0; \
	SCAN_TOP=$(TOP_$*) SCAN_NETLISTS="$(SCAN_NETLISTS_$*)" SCAN_REPORTS="$(SCAN_REPORTS_$*)" \
	  SCAN_EXPECT=$(SCAN_DIR)/$*/chains.expect tclsh scripts/scan_shift_trace.tcl | tee $(SCAN_DIR)/$*/trace.log || status=1; \
	if [ -s $(SCAN_DIR)/$*/chains.expect ]; then \
	  $(call scan_shift_run,$(SCAN_DEFINES_$*),$(SCAN_CELL_MODELS),$(SCAN_NETLISTS_$*) $(SCAN_MACROS_$*),$(SCAN_DIR)/$*/chains.expect,$(SCAN_DIR)/$*/shift.log) \
	    || status=1; \
	  cat $(SCAN_DIR)/$*/shift.log; \
	  grep -q '^SCAN PASS' $(SCAN_DIR)/$*/shift.log || status=1; \
	else \
	  status=1; \
	fi; \
	echo "scan: $* took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ]; then echo "PASS scan-shift $*"; else echo "FAIL scan-shift $*"; fi; \
	exit $$status

# Show that the check fails on a moved scan input, a report one flop off and a missing netlist
SCAN_SELFTEST_DIR = $(SCAN_DIR)/selftest
scan_selftest = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-loader \
	SCAN_CELLS_DIR=$(SCAN_CELLS_DIR) SCAN_DIR=$(SCAN_SELFTEST_DIR)/$(1) $(2) > $(SCAN_SELFTEST_DIR)/$(1).log 2>&1

scan-shift-selftest: $(SCAN_CELL_MODELS)
	@mkdir -p $(SCAN_SELFTEST_DIR)
	@test -s $(SCAN_NETLIST_loader) || { echo "selftest: no $(SCAN_NETLIST_loader) to start from"; exit 1; }

	@# Move the scan input of the first scan flop to the output of the last one
	@perl -0777 -pe '($$qn) = /.*SDFH\w+\s+\S+\s*\([^;]*?\.QN\(([^)]*)\)/s; \
	  s/(SDFH\w+\s+(\S+)\s*\([^;]*?\.SI\()([^)]*)\)/$$1$$qn)/s and print STDERR "selftest: SI of $$2 moved from $$3 to $$qn\n"' \
	  $(SCAN_NETLIST_loader) > $(SCAN_SELFTEST_DIR)/loader_moved.v
	@if cmp -s $(SCAN_NETLIST_loader) $(SCAN_SELFTEST_DIR)/loader_moved.v; then echo "selftest: no scan input moved"; exit 1; fi
	@if $(call scan_selftest,moved,SCAN_NETLIST_loader=$(SCAN_SELFTEST_DIR)/loader_moved.v); then \
	  echo "selftest: the check passed a netlist with a moved scan input"; exit 1; \
	fi
	@grep -E '^(FAIL|SCAN)' $(SCAN_SELFTEST_DIR)/moved.log
	@grep -q '^FAIL trace' $(SCAN_SELFTEST_DIR)/moved.log || { echo "selftest: the trace passed the moved scan input"; exit 1; }
	@grep -q '^SCAN FAIL' $(SCAN_SELFTEST_DIR)/moved.log || { echo "selftest: the simulation passed the moved scan input"; exit 1; }

	@# Lengthen chain 2 of the report by one flop
	@awk '$$1 == 2 { $$3 = $$3 + 1 } 1' $(SCAN_REPORT_loader) > $(SCAN_SELFTEST_DIR)/scan_chains_longer.rpt
	@if cmp -s $(SCAN_REPORT_loader) $(SCAN_SELFTEST_DIR)/scan_chains_longer.rpt; then echo "selftest: no chain 2 in the report"; exit 1; fi
	@if $(call scan_selftest,longer,SCAN_REPORT_loader=$(SCAN_SELFTEST_DIR)/scan_chains_longer.rpt); then \
	  echo "selftest: the check passed a report one flop longer"; exit 1; \
	fi
	@grep -E '^(FAIL|SCAN)' $(SCAN_SELFTEST_DIR)/longer.log
	@grep -q '^FAIL trace: chain 2' $(SCAN_SELFTEST_DIR)/longer.log || { echo "selftest: the trace passed the longer chain"; exit 1; }
	@grep -q '^FAIL chain 2:' $(SCAN_SELFTEST_DIR)/longer.log || { echo "selftest: the simulation passed the longer chain"; exit 1; }

	@# Name a netlist that does not exist
	@if $(call scan_selftest,missing,SCAN_NETLIST_loader=$(SCAN_SELFTEST_DIR)/missing.v); then \
	  echo "selftest: the check passed a missing netlist"; exit 1; \
	fi
	@grep -E '^FAIL' $(SCAN_SELFTEST_DIR)/missing.log
	@grep -q '^FAIL trace: no netlist' $(SCAN_SELFTEST_DIR)/missing.log || { echo "selftest: no failure on the missing netlist"; exit 1; }
	@echo "selftest: the scan shift check fails on each broken input, as it must"
