# Continuous integration steps

CI_OUT := $(BUILD)/ci

# Synthesize the router with the tile as a box that has no views yet, so CI
# needs no routed tile
$(CI_OUT)/synth/router/synth.v: $(ROUTER_RTL) constraints/router.sdc tools/synth.tcl flow/common/cells.tcl
	$(call synthesize,router,$(@D),$(ROUTER_RTL),constraints/router.sdc,port_tile)

ci-router-synth: $(CI_OUT)/synth/router/synth.v

# Hold the placed tile to its floorplan, pins, layers and chains
ci-floorplan-check: $(BUILD)/flow/port_tile/stitch.odb
	CHECK_LEVEL=port_tile CHECK_STAGE=placed CHECK_DEF=$(BUILD)/flow/port_tile/stitch.def \
	  CHECK_CHAINS=4 CHECK_LAYERS=flow/port_tile/layers.tcl $(ROUTER_TCL) scripts/floorplan_check.tcl

# See the floorplan check reject a plain flop, a tile without chains and
# signal layers above M6
CI_CASES := tests/cases/check_floorplan
ci-check-cases:
	@mkdir -p $(CI_OUT)
	@if CHECK_LEVEL=port_tile CHECK_STAGE=placed CHECK_DEF=$(CI_CASES)/port_tile.def CHECK_CHAINS=4 \
	  CHECK_LAYERS=$(CI_CASES)/layers_m7.tcl $(ROUTER_TCL) scripts/floorplan_check.tcl > $(CI_OUT)/case_floorplan.log 2>&1; then \
	  echo "case floorplan: passed a bad input"; exit 1; fi
	grep 'is not a scan flop' $(CI_OUT)/case_floorplan.log
	grep 'stops after 0 flops' $(CI_OUT)/case_floorplan.log || grep 'no port scan_in' $(CI_OUT)/case_floorplan.log
	grep 'reach M7, above M6' $(CI_OUT)/case_floorplan.log

# Early sign-off of each level
ci-early-port_tile: $(BUILD)/flow/port_tile/stitch.odb
	signoff run signoff/port_tile.toml --early $(BUILD)/flow/port_tile/stitch.def --out $(CI_OUT)/port_tile.early

ci-early-router: $(CI_OUT)/synth/router/synth.v
	signoff run signoff/router.toml --early $< -D tile_views=$(CI_OUT)/no_views --out $(CI_OUT)/router.early

.PHONY: ci-router-synth ci-check-cases ci-floorplan-check ci-early-port_tile ci-early-router
