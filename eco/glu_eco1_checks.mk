# Checks of release 1.0 on the files of release 1.1

ECO_CHECKS_DIR ?= $(ECO_DIR)/checks

# Checks, and the selftests of 1.0 that run on the files of 1.1 in seconds
ECO_CHECK_TARGETS := flat-timing clock-targets targets scan-shift port-budgets xcheck
ECO_SELFTESTS     := flat-timing-selftest clock-targets-selftest targets-selftest port-budgets-selftest

.PHONY: $(addsuffix -glu_eco1,$(ECO_CHECK_TARGETS) $(ECO_SELFTESTS))

# Arguments of the make that runs the target of 1.0 that a target of 1.1 is named after
eco_make_args = --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(@:-glu_eco1=) ECO_DIR=$(ECO_DIR) THREADS=$(THREADS)

# Flat design with the top's netlist and parasitics of 1.1
# flow/top.mk names the top's final folder of 1.0 inside flat_env, so the make of each flat
# check gets this in its place. The partitions' files stay 1.0's.
flat_env_glu_eco1 = FLAT_LIBS="$(CORNER_LIBS_$(1)) $(SRAM_LIB)" FLAT_NETLISTS="$(PARTITION_NETLISTS) $(ECO_DIR)/final/glu.v" \
	FLAT_TOP=glu FLAT_TOP_SPEF=$(ECO_DIR)/final/glu.spef FLAT_PARTS="$(PARTITION_SPEFS)"
eco_flat_env = 'flat_env=$$(call flat_env_glu_eco1,$$(1))'

# Setup and hold in both modes at SS and FF, and the clock targets
# The ECO's flat target is release 1.0's flat slack (+45.9 ps setup, +13.0 ps hold in run R6)
# less the 2 and 2.5 ps that its sign-off configuration allows the top.
ECO_FLAT_SETUP_SLACK_PS ?= 43.9
ECO_FLAT_HOLD_SLACK_PS  ?= 10.5
flat-timing-glu_eco1 clock-targets-glu_eco1:
	@$(MAKE) $(eco_make_args) FLAT_DIR=$(ECO_CHECKS_DIR)/flat $(eco_flat_env) \
	  FLAT_SETUP_SLACK_PS=$(ECO_FLAT_SETUP_SLACK_PS) FLAT_HOLD_SLACK_PS=$(ECO_FLAT_HOLD_SLACK_PS)

flat-timing-selftest-glu_eco1 clock-targets-selftest-glu_eco1:
	@$(MAKE) $(eco_make_args) FLAT_DIR=$(ECO_CHECKS_DIR)/flat $(eco_flat_env)

# Hold, SLVT and utilization targets
# The partitions run again into the same folder, because the top adds their figures.
targets-glu_eco1 targets-selftest-glu_eco1:
	@$(MAKE) $(eco_make_args) TARGETS_DIR=$(ECO_CHECKS_DIR)/targets TARGETS_DB_glu=$(ECO_DIR)/10_final.odb \
	  TARGETS_LEVELS="loader smem glu" TARGETS_SELFTEST_LEVELS="loader smem glu"

# Scan shift through every chain of the block
# The top's run traces and shifts the partitions' chains too, so the partitions' own runs of 1.0 stand.
scan-shift-glu_eco1:
	@$(MAKE) $(eco_make_args) SCAN_LEVELS=glu SCAN_DIR=$(ECO_CHECKS_DIR)/scan \
	  SCAN_NETLIST_glu=$(ECO_DIR)/final/glu.v SCAN_REPORT_glu=$(ECO_DIR)/reports/scan_chains.rpt

# Port budgets at every LOADER placement
port-budgets-glu_eco1 port-budgets-selftest-glu_eco1:
	@$(MAKE) $(eco_make_args) BUDGETS_DIR=$(ECO_CHECKS_DIR)/budgets BUDGET_TOP_NETLIST=$(ECO_DIR)/final/glu.v \
	  BUDGET_GEOMETRY="$(ECO_DIR)/final/glu.def glu_loader:$(BUILD)/loader/final/loader.def glu_smem:$(BUILD)/smem/final/smem.def" \
	  $(eco_flat_env)

# Four-state run of the 1.1 RTL and testbench
xcheck-glu_eco1: $(ECO_SRC)/rtl/files.f
	@mkdir -p $(ECO_CHECKS_DIR)/xcheck
	@echo "xcheck: four-state run of glu_eco1 from an unknown start"
	@status=0; $(call xcheck_copy_run,$(ECO_SRC)/rtl/files.f,$(ECO_SRC)/tb/glu_xcheck_tb.sv,$(ECO_CHECKS_DIR)/xcheck/xcheck.log) \
	  || status=$$?; \
	tail -3 $(ECO_CHECKS_DIR)/xcheck/xcheck.log; \
	test $$status -eq 0 && grep -q '^XCHECK PASS' $(ECO_CHECKS_DIR)/xcheck/xcheck.log
