# Tile floors under each register that sign-off may take as its reference

# The check runs the open timer that sign-off runs. On release 1.4's tile the
# router's own timer put the mean clock arrival 0.05 ps from sign-off's, more
# than the gap between the registers nearest it, and ranked another register
# first.
REFERENCES_TIMER = sta -threads $(THREADS) -no_splash -no_init -exit

# Sign-off's outputs of the tile and its constraints. A run on another
# release names its own, as REFERENCES_SIGNOFF=/path/to/signoff.
REFERENCES_SIGNOFF ?= $(SIGNOFF_OUT)
TILE_SDC ?= constraints/port_tile_$(RELEASE).sdc
REFERENCE_INPUTS = TILE_NETLIST=$(REFERENCES_SIGNOFF)/port_tile/layout/final.v \
  TILE_SPEF_DIR=$(REFERENCES_SIGNOFF)/port_tile/parasitics TILE_SDC=$(TILE_SDC) \
  REFERENCE_SIGNOFF_TIMING=$(REFERENCES_SIGNOFF)/port_tile/timing

# Setup at SS and hold at FF in each mode. REFERENCE_COUNT,
# REFERENCE_SETUP_FLOOR and REFERENCE_HOLD_FLOOR override the script's 200
# registers and floors of 5.0 and 2.8 ps.
check-tile-references:
	@mkdir -p $(CHECKS)
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  echo "== tile references $$mode $$corner"; \
	  $(REFERENCE_INPUTS) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS) \
	    $(REFERENCES_TIMER) scripts/tile_references.tcl | tee $(CHECKS)/tile_references_$${mode}_$$corner.log || status=1; \
	done; done; \
	grep -h '^FIGURE tile_reference_' $(CHECKS)/tile_references_{func,shift}_{SS,FF}.log; exit $$status

# Bad inputs: the flat check's two-register tile under an input budget that
# sign-off passes and the floors do not, at SS for setup and at FF for hold.
# Its one SPEF serves both corners, as the kit has one set of wire values.
REFERENCE_CASE = TILE_NETLIST=$(CASES)/check_flat/port_tile/final.v TILE_SPEF=$(CASES)/check_flat/port_tile/SS.spef \
  TILE_SDC=$(CASES)/check_references/port_tile.sdc REFERENCE_SIGNOFF_TIMING=none REFERENCE_COUNT=2 \
  CHECK_OUT=$(CASE_OUT)/references
check-cases-references:
	$(call expect_failure,references_setup,$(REFERENCE_CASE) CHECK_CORNER=SS $(REFERENCES_TIMER) scripts/tile_references.tcl,FAIL: tile setup floor of 5.0 ps missed under 2 of 2)
	$(call expect_failure,references_hold,$(REFERENCE_CASE) CHECK_CORNER=FF $(REFERENCES_TIMER) scripts/tile_references.tcl,FAIL: tile hold floor of 2.8 ps missed under 2 of 2)
	@echo "check-cases-references: the check failed on each bad input"

.PHONY: check-tile-references check-cases-references
