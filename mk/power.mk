# Power breakdown at the workload

# A release's final netlists and parasitics are sign-off's copies in its build.
# POWER_BUILD=FOLDER reads another release's build, which is never written.
POWER_BUILD ?= $(BUILD)
POWER_SIGNOFF ?= $(POWER_BUILD)/signoff
POWER_TILE_NETLIST ?= $(POWER_SIGNOFF)/port_tile/layout/final.v
POWER_ROUTER_NETLIST ?= $(POWER_SIGNOFF)/router/layout/final.v
POWER_TILE_SPEF ?= $(POWER_SIGNOFF)/port_tile/parasitics/TT.spef
POWER_ROUTER_SPEF ?= $(POWER_SIGNOFF)/router/parasitics/TT.spef
POWER_TILE_LIB ?= $(POWER_BUILD)/views/port_tile_$(RELEASE)/port_tile_TT.lib
POWER_RTL ?= rtl
POWER_DIR ?= $(BUILD)/power
POWER_THREADS ?= 4

POWER_INPUTS := $(POWER_TILE_NETLIST) $(POWER_ROUTER_NETLIST) $(POWER_TILE_SPEF) $(POWER_ROUTER_SPEF) \
  $(POWER_TILE_LIB) $(POWER_RTL)/router_pkg.sv constraints/port_tile_$(RELEASE).sdc constraints/router.sdc \
  designs/port_tile.json scripts/power_breakdown.py scripts/power.tcl scripts/power_dump.sv \
  model/router_model.sv $(sort $(wildcard tb/*.sv))

POWER_ARGS = --tile-netlist $(POWER_TILE_NETLIST) --router-netlist $(POWER_ROUTER_NETLIST) \
  --tile-spef $(POWER_TILE_SPEF) --router-spef $(POWER_ROUTER_SPEF) --tile-lib $(POWER_TILE_LIB) \
  --rtl $(POWER_RTL) --design designs/port_tile.json --threads $(POWER_THREADS) \
  $(if $(wildcard $(POWER_SIGNOFF)/router/report.json),--signoff $(POWER_SIGNOFF))

$(STAMPS)/power.hash: FORCE
	$(call hash_inputs,$(POWER_INPUTS),$(POWER_ARGS))

$(POWER_DIR)/breakdown.json: $(STAMPS)/power.hash
	python3 scripts/power_breakdown.py $(POWER_ARGS) --out $(POWER_DIR)

power-breakdown: $(POWER_DIR)/breakdown.json
.PHONY: power-breakdown

# Show that activity with a missing instance, or read for a tile instance that
# the run has not got, stops the breakdown instead of counting as no power
POWER_BAD_DIR := $(POWER_DIR)/bad

power-breakdown-bad: $(POWER_DIR)/breakdown.json tests/cases/power_bad_activity.txt
	@grep -v '^#' tests/cases/power_bad_activity.txt | while read -r kind value; do \
	  [ -n "$$kind" ] || continue; \
	  rm -rf $(POWER_BAD_DIR); \
	  echo "power-breakdown-bad: $$kind $$value"; \
	  if [ "$$kind" = cut ]; then \
	    python3 scripts/power_breakdown.py --cut "$$value" --saif $(POWER_DIR)/sim/workload_router_tb.saif \
	      --out $(POWER_BAD_DIR) || exit 1; \
	    saif=$(POWER_BAD_DIR)/cut.saif; instance=; \
	  else \
	    saif=$(POWER_DIR)/sim/workload_router_tb.saif; instance="--instance $$value"; \
	  fi; \
	  if python3 scripts/power_breakdown.py $(POWER_ARGS) $$instance --saif $$saif --step power \
	      --out $(POWER_BAD_DIR) > $(POWER_BAD_DIR).log 2>&1; then \
	    echo "power-breakdown-bad: FAIL the breakdown accepted $$kind $$value"; exit 1; \
	  fi; \
	  grep -m 1 'without workload activity' $(POWER_BAD_DIR).log \
	    || { echo "power-breakdown-bad: FAIL refused for another reason, see $(POWER_BAD_DIR).log"; exit 1; }; \
	done
	@echo "power-breakdown-bad: every bad activity input was refused"
.PHONY: power-breakdown-bad
