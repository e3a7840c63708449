# Tile port budgets against the windows of the top

# Guards in ps between the top's windows and the budgets that cover them
SETUP_GUARD ?= 10
HOLD_GUARD ?= 5
TILE_SDC ?= constraints/port_tile_$(RELEASE).sdc
BUDGET_MODES ?= func shift
BUDGET_INPUTS ?= $(CHECK_INPUTS)
BUDGET_OUT ?= $(CHECKS)/tile_budgets
TCLSH ?= tclsh

# Measure each mode at the slow corner for setup and at the fast one for
# hold, then judge the budgets on every pin. Old windows are removed first,
# so that a failed session can never leave a stale one to be judged.
check-tile-budgets:
	@mkdir -p $(BUDGET_OUT)
	@rm -f $(BUDGET_OUT)/tile_windows_*.tsv $(BUDGET_OUT)/tile_budgets.tsv $(BUDGET_OUT)/tile_budgets_summary.txt
	@for mode in $(BUDGET_MODES); do for corner in SS FF; do \
	  echo "== tile windows $$mode $$corner"; \
	  $(BUDGET_INPUTS) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$(BUDGET_OUT) \
	    $(ROUTER_TCL) scripts/tile_windows.tcl | tee $(BUDGET_OUT)/windows_$${mode}_$$corner.log || exit 1; \
	done; done
	@echo "== tile budgets of $(TILE_SDC)"
	@TILE_SDC=$(TILE_SDC) SETUP_GUARD=$(SETUP_GUARD) HOLD_GUARD=$(HOLD_GUARD) BUDGET_MODES="$(BUDGET_MODES)" \
	  CHECK_OUT=$(BUDGET_OUT) $(TCLSH) scripts/tile_budgets.tcl | tee $(BUDGET_OUT)/budgets.log

# Bad inputs: the flat timing check's case under tile budgets with an input
# -max that it misses, and tile constraints with a command that the budget
# reader does not know. The case's FF parasitics are a copy of its SS ones,
# as the kit has one set of wire values.
BUDGET_CASE_INPUTS = TOP_NETLIST=$(CASES)/check_flat/router/final.v TILE_NETLIST=$(CASES)/check_flat/port_tile/final.v \
  TOP_SPEF_DIR=$(CASES)/check_flat/router TILE_SPEF_DIR=$(CASES)/check_flat/port_tile \
  ROUTER_SDC=$(CASES)/check_flat/router.sdc

check-cases-budgets:
	$(call expect_failure,tile_budgets,$(MAKE) --no-print-directory check-tile-budgets BUDGET_INPUTS="$(BUDGET_CASE_INPUTS)" \
	  TILE_SDC=$(CASES)/check_flat/port_tile.sdc BUDGET_OUT=$(CASE_OUT)/tile_budgets,u_tile1/d -max short by)
	$(call expect_failure,tile_budgets_command,TILE_SDC=$(CASES)/check_flat/port_tile_exception.sdc \
	  CHECK_OUT=$(CASE_OUT)/tile_budgets $(TCLSH) scripts/tile_budgets.tcl,invalid command name "set_false_path")
	@echo "check-cases-budgets: the budget check failed on both bad inputs"

.PHONY: check-tile-budgets check-cases-budgets
