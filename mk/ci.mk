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
	  $(ROUTER_TCL) scripts/floorplan_check.tcl

# Early sign-off of each level
ci-early-port_tile: $(BUILD)/flow/port_tile/stitch.odb
	signoff run signoff/port_tile.toml --early $(BUILD)/flow/port_tile/stitch.def --out $(CI_OUT)/port_tile.early

ci-early-router: $(CI_OUT)/synth/router/synth.v
	signoff run signoff/router.toml --early $< -D tile_views=$(CI_OUT)/no_views --out $(CI_OUT)/router.early

.PHONY: ci-router-synth ci-floorplan-check ci-early-port_tile ci-early-router
