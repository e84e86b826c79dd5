# Partition port budgets on the flat design, at every LOADER placement

BUDGETS_DIR    ?= $(BUILD)/budgets$(grade_suffix)
BUDGET_RUNS    ?= func_ss func_ff shift_ss shift_ff
BUDGET_CLOCK   ?= core_clk

# Partition constraints of each mode
BUDGET_SDC_loader_func  ?= $(SDC_FUNC_loader)
BUDGET_SDC_smem_func    ?= $(SDC_FUNC_smem)
BUDGET_SDC_loader_shift ?= $(SDC_shift_loader)
BUDGET_SDC_smem_shift   ?= $(SDC_shift_smem)

# Setup at the slow corner, hold at the fast one
budget_path_ss := max
budget_path_ff := min

# Layouts whose pins and wires give the bands' offsets, read in the first run alone
BUDGET_GEOMETRY ?= $(call level_dir,glu)/final/glu.def glu_loader:$(call level_dir,loader)/final/loader.def glu_smem:$(call level_dir,smem)/final/smem.def

BUDGET_TOP_NETLIST ?= $(call level_dir,glu)/final/glu.v
budget_stamp = commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown), layouts of \
	$$(date -r $(BUDGET_TOP_NETLIST) '+%Y-%m-%d %H:%M' 2>/dev/null || echo unknown)

# Run one mode at one corner in a session of its own
# $(call budget_session,MODE,CORNER)
define budget_session
	echo "budgets: $(1) at $(2)"; \
	$(call flat_env,$(2)) FLAT_SDC=$(if $(filter func,$(1)),$(SDC_FUNC_glu),$(SDC_shift_glu)) \
	  BUDGET_MODE=$(1) BUDGET_CORNER=$(2) BUDGET_PATH=$(budget_path_$(2)) BUDGET_CLOCK=$(BUDGET_CLOCK) \
	  BUDGET_SDCS="glu_loader:$(BUDGET_SDC_loader_$(1)) glu_smem:$(BUDGET_SDC_smem_$(1))" BUDGET_REPORTS=$(BUDGETS_DIR) \
	  BUDGET_GEOMETRY="$(if $(filter $(firstword $(BUDGET_RUNS)),$(1)_$(2)),$(BUDGET_GEOMETRY))" \
	  $(call pnr_run,scripts/port_budgets.tcl,$(BUDGETS_DIR)/$(1)_$(2).log) || status=1; \
	grep -E '^(PASS|FAIL|Mean|Budgets|Worst|Band|Pins without)' $(BUDGETS_DIR)/$(1)_$(2).log || true;
endef

.PHONY: port-budgets port-budgets-selftest

# One session for each run; every session runs, and any miss fails the target
port-budgets:
	@mkdir -p $(BUDGETS_DIR)
	@rm -f $(addprefix $(BUDGETS_DIR)/,$(addsuffix _pins.csv,$(BUDGET_RUNS)) bands.csv table.txt table.rst)
	@start=$$(date +%s); status=0; \
	$(foreach run,$(BUDGET_RUNS),$(call budget_session,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))) \
	BUDGET_SUMMARY=1 BUDGET_REPORTS=$(BUDGETS_DIR) BUDGET_RUNS="$(BUDGET_RUNS)" BUDGET_STAMP="$(budget_stamp)" \
	  tclsh scripts/port_budgets.tcl || status=1; \
	echo "budgets: took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ]; then echo "PASS port-budgets"; else echo "FAIL port-budgets"; fi; \
	exit $$status

# Show that the check fails on a LOADER station budget narrowed below the measured figure
# The credit and return inputs measure 120 to 170 ps against 300 ps at SS, so 100 ps fails them.
BUDGET_SELFTEST_DIR = $(BUDGETS_DIR)/selftest
BUDGET_NARROW_PS   ?= 100

port-budgets-selftest:
	@mkdir -p $(BUDGET_SELFTEST_DIR)
	@sed -E 's/^(set_input_delay .*-max )[0-9.]+( \$$station_in)$$/\1$(BUDGET_NARROW_PS)\2/' $(BUDGET_SDC_loader_func) \
	  > $(BUDGET_SELFTEST_DIR)/loader_func.sdc
	@if cmp -s $(BUDGET_SDC_loader_func) $(BUDGET_SELFTEST_DIR)/loader_func.sdc; then echo "selftest: no station budget narrowed"; exit 1; fi
	@echo "selftest: credit and return input budget of the LOADER narrowed to $(BUDGET_NARROW_PS) ps"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) port-budgets BUDGETS_DIR=$(BUDGET_SELFTEST_DIR) \
	    BUDGET_RUNS=func_ss BUDGET_GEOMETRY= BUDGET_SDC_loader_func=$(BUDGET_SELFTEST_DIR)/loader_func.sdc \
	    > $(BUDGET_SELFTEST_DIR)/selftest.log 2>&1; then \
	  echo "selftest: the check passed a budget below the measured figure"; exit 1; \
	fi
	@echo "selftest: $$(grep -cE '^FAIL budget/func_ss: .* (return|credit) max budget $(BUDGET_NARROW_PS) ps' $(BUDGET_SELFTEST_DIR)/func_ss.log) FAIL lines on the narrowed pins, for example:"
	@grep -m 4 -E '^FAIL budget/func_ss: .* (return|credit) max budget $(BUDGET_NARROW_PS) ps' $(BUDGET_SELFTEST_DIR)/func_ss.log
	@for loader in 0 1 2 3; do \
	  grep -qE "^FAIL budget/func_ss: (rsp_|crd).* input of u_loader$$loader, (return|credit) max budget $(BUDGET_NARROW_PS) ps" \
	    $(BUDGET_SELFTEST_DIR)/func_ss.log || { echo "selftest: no failure at u_loader$$loader"; exit 1; }; \
	done
	@echo "selftest: the port budget check fails on a narrowed budget at every LOADER, as it must"
