# Essexite-RTR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR
BUILD ?= build
STAMPS := $(BUILD)/stamps

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

# Write a hash of a stage's inputs, touching the file only when the hash changes,
# so a stage reruns when the content of its inputs changes and never on time alone
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo 'settings: $(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

FORCE:
.PHONY: FORCE

# RTL of each level. Release 1.0 is frozen in rtl_1_0/ and make rebuilds its
# layouts from it, as the start of release 1.1's ECO.
TILE_SOURCES := router_pkg.sv clock_gate.sv input_unit.sv route_unit.sv output_unit.sv port_tile.sv
ROUTER_SOURCES := $(TILE_SOURCES) vc_allocator.sv switch_allocator.sv config_decoder.sv \
  port_counters.sv spine.sv router.sv
TILE_1_0_RTL := $(addprefix rtl_1_0/,$(TILE_SOURCES))
ROUTER_1_0_RTL := $(addprefix rtl_1_0/,$(ROUTER_SOURCES))

# Release 1.4's RTL in rtl/, release 1.3's function with the patches of
# releases 1.1 and 1.3 written in, read without a patch
TILE_RTL := $(addprefix rtl/,$(TILE_SOURCES))
ROUTER_RTL := $(addprefix rtl/,$(ROUTER_SOURCES))

# RTL and fault patches of releases 1.1 to 1.3 are copies of rtl_1_0/ and
# tests/faults_1_0/ with patches from eco/ applied, since both stay as release
# 1.0 was built and tested from them. Releases 1.1 and 1.2 take the tile's
# patches alone (release 1.2 changed no function), release 1.3 every patch in
# eco/. The patches name the files as rtl/ and tests/faults/, which is where
# the copies are patched. A copy is rewritten only when the content of the
# RTL, of a fault patch or of one of its patches changes.
ECO_SOURCES := $(sort $(wildcard rtl_1_0/*.sv tests/faults_1_0/*.patch))
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_1_2_PATCHES := $(sort $(wildcard eco/port_tile_*.patch))
ECO_1_3_RTL_DIR := $(BUILD)/eco/rtl_1_3
ECO_1_3_TESTS_DIR := $(BUILD)/eco/tests_1_3
ECO_1_2_RTL_DIR := $(BUILD)/eco/rtl_1_2
ECO_1_2_TESTS_DIR := $(BUILD)/eco/tests_1_2
ECO_1_3_RTL := $(patsubst rtl_1_0/%,$(ECO_1_3_RTL_DIR)/%,$(filter rtl_1_0/%,$(ECO_SOURCES)))
ECO_1_3_FAULTS := $(patsubst tests/faults_1_0/%,$(ECO_1_3_TESTS_DIR)/faults/%,$(filter tests/%,$(ECO_SOURCES)))
ECO_1_2_RTL := $(patsubst rtl_1_0/%,$(ECO_1_2_RTL_DIR)/%,$(filter rtl_1_0/%,$(ECO_SOURCES)))
ECO_1_2_FAULTS := $(patsubst tests/faults_1_0/%,$(ECO_1_2_TESTS_DIR)/faults/%,$(filter tests/%,$(ECO_SOURCES)))

# Patch fresh copies in a folder of their own and swap them in only when
# every patch applies exactly, so that a failed patch stops make and leaves
# nothing half patched
#   $(call eco_copy,RELEASE,PATCHES,WORK,RTL_FOLDER,TESTS_FOLDER)
define eco_copy
	rm -rf $(3)
	mkdir -p $(3)/rtl $(3)/tests/faults
	cp rtl_1_0/*.sv $(3)/rtl/
	cp tests/faults_1_0/*.patch $(3)/tests/faults/
	for patch in $(2); do \
	  files=$$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $$patch); \
	  for file in $$files; do \
	    [ -f $(3)/$$file ] && [[ $$file == rtl/*.sv || $$file == tests/faults/*.patch ]] \
	      || { echo "eco: $$patch patches $$file, which is neither release 1.0's RTL nor a fault patch"; exit 1; }; \
	  done; \
	  echo "eco: applying $$patch to release $(1)'s $$(echo $$files)"; \
	  (cd $(3) && patch -p1 -f -s --fuzz=0 --no-backup-if-mismatch -r - < $(CURDIR)/$$patch) \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	rm -rf $(4) $(5)
	mv $(3)/rtl $(4)
	mv $(3)/tests $(5)
	rmdir $(3)
endef

$(STAMPS)/eco_rtl_1_3.hash: FORCE
	$(call hash_inputs,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO_1_3_RTL) $(ECO_1_3_FAULTS) &: $(STAMPS)/eco_rtl_1_3.hash
	$(call eco_copy,1.3,$(ECO_PATCHES),$(BUILD)/eco/new_1_3,$(ECO_1_3_RTL_DIR),$(ECO_1_3_TESTS_DIR))

$(STAMPS)/eco_rtl_1_2.hash: FORCE
	$(call hash_inputs,$(ECO_SOURCES) $(ECO_1_2_PATCHES),)

$(ECO_1_2_RTL) $(ECO_1_2_FAULTS) &: $(STAMPS)/eco_rtl_1_2.hash
	$(call eco_copy,1.2,$(ECO_1_2_PATCHES),$(BUILD)/eco/new_1_2,$(ECO_1_2_RTL_DIR),$(ECO_1_2_TESTS_DIR))

eco-rtl: $(ECO_1_3_RTL) $(ECO_1_3_FAULTS) $(ECO_1_2_RTL) $(ECO_1_2_FAULTS)
.PHONY: eco-rtl

# The tile's RTL of releases 1.1 to 1.3, which the tile's patches alone
# change, is read from release 1.3's copy. A trial FIFO depth builds from a
# copy of its package in build/, under its own name.
ECO_PACKAGE := $(ECO_1_3_RTL_DIR)/router_pkg.sv
ifneq ($(DEPTH),)
VARIANT := _depth$(DEPTH)
ECO_PACKAGE := $(BUILD)/variants/depth$(DEPTH)/router_pkg.sv
$(ECO_PACKAGE): $(ECO_1_3_RTL_DIR)/router_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(localparam int DEPTH = )[0-9]+;/\1$(DEPTH);/' $< > $@
	grep -q 'localparam int DEPTH = $(DEPTH);' $@
endif
ECO_TILE_RTL := $(ECO_PACKAGE) $(addprefix $(ECO_1_3_RTL_DIR)/,$(filter-out router_pkg.sv,$(TILE_SOURCES)))

ECO_ROUTER_RTL := $(addprefix $(ECO_1_3_RTL_DIR)/,$(ROUTER_SOURCES))

# Synthesis of release 1.0's tile and top, of release 1.1's tile, which
# releases 1.2 and 1.3 keep, of release 1.3's top, and of release 1.4's tile
# and top. Releases 1.1 and 1.2 keep release 1.0's top logic. Release 1.3's
# top is synthesized only as the reference that its metal-only change is
# proved against, and is never laid out.
TILE_1_0_SYNTH := $(BUILD)/synth/port_tile_1_0
ROUTER_1_0_SYNTH := $(BUILD)/synth/router_1_0
TILE_1_1_SYNTH := $(BUILD)/synth/port_tile_1_1$(VARIANT)
ROUTER_1_3_SYNTH := $(BUILD)/synth/router_1_3
TILE_SYNTH := $(BUILD)/synth/port_tile
ROUTER_SYNTH := $(BUILD)/synth/router
SYNTH_SOURCES := tools/synth.tcl flow/common/cells.tcl

$(STAMPS)/port_tile_1_0.synth.hash: FORCE
	$(call hash_inputs,$(TILE_1_0_RTL) $(SYNTH_SOURCES) constraints/port_tile.sdc,)

$(TILE_1_0_SYNTH)/synth.v: $(STAMPS)/port_tile_1_0.synth.hash
	$(call synthesize,port_tile,$(TILE_1_0_SYNTH),$(TILE_1_0_RTL),constraints/port_tile.sdc,)

$(STAMPS)/router_1_0.synth.hash: FORCE
	$(call hash_inputs,$(ROUTER_1_0_RTL) $(SYNTH_SOURCES) constraints/router.sdc,)

$(ROUTER_1_0_SYNTH)/synth.v: $(STAMPS)/router_1_0.synth.hash
	$(call synthesize,router,$(ROUTER_1_0_SYNTH),$(ROUTER_1_0_RTL),constraints/router.sdc,port_tile)

$(STAMPS)/port_tile_1_1$(VARIANT).synth.hash: FORCE | $(ECO_TILE_RTL)
	$(call hash_inputs,$(ECO_TILE_RTL) $(SYNTH_SOURCES) constraints/port_tile.sdc,$(DEPTH))

$(TILE_1_1_SYNTH)/synth.v: $(STAMPS)/port_tile_1_1$(VARIANT).synth.hash
	$(call synthesize,port_tile,$(TILE_1_1_SYNTH),$(ECO_TILE_RTL),constraints/port_tile.sdc,)

$(STAMPS)/router_1_3.synth.hash: FORCE | $(ECO_ROUTER_RTL)
	$(call hash_inputs,$(ECO_ROUTER_RTL) $(SYNTH_SOURCES) constraints/router.sdc,)

$(ROUTER_1_3_SYNTH)/synth.v: $(STAMPS)/router_1_3.synth.hash
	$(call synthesize,router,$(ROUTER_1_3_SYNTH),$(ECO_ROUTER_RTL),constraints/router.sdc,port_tile)

$(STAMPS)/port_tile.synth.hash: FORCE
	$(call hash_inputs,$(TILE_RTL) $(SYNTH_SOURCES) constraints/port_tile.sdc,)

$(TILE_SYNTH)/synth.v: $(STAMPS)/port_tile.synth.hash
	$(call synthesize,port_tile,$(TILE_SYNTH),$(TILE_RTL),constraints/port_tile.sdc,)

$(STAMPS)/router.synth.hash: FORCE
	$(call hash_inputs,$(ROUTER_RTL) $(SYNTH_SOURCES) constraints/router.sdc,)

$(ROUTER_SYNTH)/synth.v: $(STAMPS)/router.synth.hash
	$(call synthesize,router,$(ROUTER_SYNTH),$(ROUTER_RTL),constraints/router.sdc,port_tile)

port_tile_1_0-synth: $(TILE_1_0_SYNTH)/synth.v
router_1_0-synth: $(ROUTER_1_0_SYNTH)/synth.v
port_tile_1_1-synth: $(TILE_1_1_SYNTH)/synth.v
router_1_3-synth: $(ROUTER_1_3_SYNTH)/synth.v
port_tile-synth: $(TILE_SYNTH)/synth.v
router-synth: $(ROUTER_SYNTH)/synth.v
.PHONY: port_tile_1_0-synth router_1_0-synth port_tile_1_1-synth router_1_3-synth port_tile-synth router-synth

# Layout stages, one Tcl script each, with a database and DEF checkpoint after each
LAYOUT_STAGES := floorplan scan pdn global_place stitch place cts route eco finish
# Levels whose routed database gets an ECO stage ahead of finish
ECO_LEVELS := router
COMMON_FLOW := flow/common/load.tcl flow/common/cells.tcl $(LAYOUT_TOOL_FILES)

# Settings of a level: its Tcl files other than the stage scripts. A change of
# release 1.1's own stage scripts must leave release 1.0's stages as they are.
STAGE_SCRIPTS := $(LAYOUT_STAGES) tile_eco eco_finish spares metal_eco metal_finish views
level_settings = $(filter-out $(foreach stage,$(STAGE_SCRIPTS),flow/$(1)/$(stage).tcl),$(wildcard flow/$(1)/*.tcl))

# $(call layout_stage,LEVEL,STAGE,INPUT,FOLDER[,SCRIPT[,MORE_INPUTS[,SDC]]])
define layout_stage
$(STAMPS)/$(notdir $(4)).$(2).hash: FORCE | $(3) $(6)
	$$(call hash_inputs,$(3) $(6) $(COMMON_FLOW) $$(call level_settings,$(1)) $(or $(5),flow/$(1)/$(2).tcl) $(or $(7),constraints/$(1).sdc),)

$(4)/$(2).odb: export DESIGN = $(1)
$(4)/$(2).odb: export STAGE_INPUT = $(3)
$(4)/$(2).odb: export STAGE_OUTPUT = $(4)/$(2)
$(4)/$(2).odb: export SDC = $(or $(7),constraints/$(1).sdc)
$(4)/$(2).odb: export FLOW_DIR = flow
$(4)/$(2).odb: $(STAMPS)/$(notdir $(4)).$(2).hash
	@echo "layout: $(notdir $(4)) $(2)"
	$$(call layout,$(or $(5),flow/$(1)/$(2).tcl),$(4)/$(2).log)

# The stage writes its DEF beside its database
$(4)/$(2).def: $(4)/$(2).odb
	@test -s $$@ || { echo "layout: $$@ was not written by the $(2) stage"; exit 1; }

$(notdir $(4))-$(2): $(4)/$(2).odb
.PHONY: $(notdir $(4))-$(2)
endef

# $(call layout_level,LEVEL,NETLIST,FOLDER)
define layout_level
$(call layout_stage,$(1),floorplan,$(2),$(3))
$(call layout_stage,$(1),scan,$(3)/floorplan.odb,$(3))
$(call layout_stage,$(1),pdn,$(3)/scan.odb,$(3))
$(call layout_stage,$(1),global_place,$(3)/pdn.odb,$(3))
$(call layout_stage,$(1),stitch,$(3)/global_place.odb,$(3))
$(call layout_stage,$(1),place,$(3)/stitch.odb,$(3))
$(call layout_stage,$(1),cts,$(3)/place.odb,$(3))
$(call layout_stage,$(1),route,$(3)/cts.odb,$(3))
$(if $(filter $(1),$(ECO_LEVELS)),$(call layout_stage,$(1),eco,$(3)/route.odb,$(3)))
$(call layout_stage,$(1),finish,$(3)/$(if $(filter $(1),$(ECO_LEVELS)),eco,route).odb,$(3))
endef

# Release 1.0, every stage from its netlist
TILE_1_0_FLOW := $(BUILD)/flow/port_tile_1_0
ROUTER_1_0_FLOW := $(BUILD)/flow/router_1_0
$(eval $(call layout_level,port_tile,$(TILE_1_0_SYNTH)/synth.v,$(TILE_1_0_FLOW)))
$(eval $(call layout_level,router,$(ROUTER_1_0_SYNTH)/synth.v,$(ROUTER_1_0_FLOW)))

# Release 1.1, an ECO stage on release 1.0's final database of each level,
# then fill and the final checks. The top is timed again against the new
# tile's views.
TILE_1_1_FLOW := $(BUILD)/flow/port_tile_1_1
ROUTER_1_1_FLOW := $(BUILD)/flow/router_1_1
$(eval $(call layout_stage,port_tile,eco,$(TILE_1_0_FLOW)/finish.odb,$(TILE_1_1_FLOW)))
$(eval $(call layout_stage,port_tile,finish,$(TILE_1_1_FLOW)/eco.odb,$(TILE_1_1_FLOW),flow/port_tile/eco_finish.tcl))
$(eval $(call layout_stage,router,eco,$(ROUTER_1_0_FLOW)/finish.odb,$(ROUTER_1_1_FLOW),flow/router/tile_eco.tcl,$(ROUTER_1_1_TILE_LEF) $(ROUTER_1_1_TILE_LIBS)))
$(eval $(call layout_stage,router,finish,$(ROUTER_1_1_FLOW)/eco.odb,$(ROUTER_1_1_FLOW)))

# Release 1.2, spare cells on release 1.1's final database of each level,
# then fill and the final checks. The top is timed against the tile's views
# with its spares. Release 1.3 keeps this tile as it is.
SPARE_FLOW := flow/common/spares.tcl
TILE_1_2_FLOW := $(BUILD)/flow/port_tile_1_2
ROUTER_1_2_FLOW := $(BUILD)/flow/router_1_2
$(eval $(call layout_stage,port_tile,spares,$(TILE_1_1_FLOW)/finish.odb,$(TILE_1_2_FLOW),,$(SPARE_FLOW)))
$(eval $(call layout_stage,port_tile,finish,$(TILE_1_2_FLOW)/spares.odb,$(TILE_1_2_FLOW),flow/port_tile/eco_finish.tcl))
$(eval $(call layout_stage,router,spares,$(ROUTER_1_1_FLOW)/finish.odb,$(ROUTER_1_2_FLOW),,$(SPARE_FLOW) $(ROUTER_1_2_TILE_LEF) $(ROUTER_1_2_TILE_LIBS)))
$(eval $(call layout_stage,router,finish,$(ROUTER_1_2_FLOW)/spares.odb,$(ROUTER_1_2_FLOW)))

# Release 1.3, a metal-only change on release 1.2's final top that wires
# spare cells in, from the list of spares that it uses, then the final
# checks, with the fill left as release 1.2 placed it
ROUTER_1_3_FLOW := $(BUILD)/flow/router_1_3
$(eval $(call layout_stage,router,metal_eco,$(ROUTER_1_2_FLOW)/finish.odb,$(ROUTER_1_3_FLOW),,flow/router/metal_eco_spares.tsv))
$(eval $(call layout_stage,router,finish,$(ROUTER_1_3_FLOW)/metal_eco.odb,$(ROUTER_1_3_FLOW),flow/router/metal_finish.tcl))

# Release 1.4, a new build of both levels from rtl/ on release 1.3's
# floorplans: every stage from the netlist, a resize stage between the clock
# tree and routing, spare cells on the routed database as in release 1.2,
# and in the tile a stage for the paths inside it, by threshold swaps alone.
# Each stage's script is a variable. Release 1.4's own scripts are under
# flow/release_1_4/, where no earlier release reads them, and the other
# stages run the earlier releases' scripts unchanged.
TILE_1_4_FLOORPLAN_SCRIPT ?= flow/release_1_4/port_tile/floorplan.tcl
TILE_1_4_SCAN_SCRIPT ?= flow/port_tile/scan.tcl
TILE_1_4_PDN_SCRIPT ?= flow/port_tile/pdn.tcl
TILE_1_4_GLOBAL_PLACE_SCRIPT ?= flow/port_tile/global_place.tcl
TILE_1_4_STITCH_SCRIPT ?= flow/port_tile/stitch.tcl
TILE_1_4_PLACE_SCRIPT ?= flow/port_tile/place.tcl
TILE_1_4_CTS_SCRIPT ?= flow/release_1_4/port_tile/cts.tcl
TILE_1_4_RESIZE_SCRIPT ?= flow/release_1_4/port_tile/resize.tcl
TILE_1_4_ROUTE_SCRIPT ?= flow/release_1_4/port_tile/route.tcl
TILE_1_4_ECO_SCRIPT ?= flow/release_1_4/port_tile/eco.tcl
TILE_1_4_SPARES_SCRIPT ?= flow/release_1_4/port_tile/spares.tcl
TILE_1_4_INSIDE_SCRIPT ?= flow/release_1_4/port_tile/inside.tcl
TILE_1_4_FINISH_SCRIPT ?= flow/port_tile/eco_finish.tcl

ROUTER_1_4_FLOORPLAN_SCRIPT ?= flow/router/floorplan.tcl
ROUTER_1_4_SCAN_SCRIPT ?= flow/router/scan.tcl
ROUTER_1_4_PDN_SCRIPT ?= flow/router/pdn.tcl
ROUTER_1_4_GLOBAL_PLACE_SCRIPT ?= flow/router/global_place.tcl
ROUTER_1_4_STITCH_SCRIPT ?= flow/router/stitch.tcl
ROUTER_1_4_PLACE_SCRIPT ?= flow/release_1_4/router/place.tcl
ROUTER_1_4_CTS_SCRIPT ?= flow/release_1_4/router/cts.tcl
ROUTER_1_4_RESIZE_SCRIPT ?= flow/release_1_4/router/resize.tcl
ROUTER_1_4_ROUTE_SCRIPT ?= flow/release_1_4/router/route.tcl
ROUTER_1_4_ECO_SCRIPT ?= flow/release_1_4/router/eco.tcl
ROUTER_1_4_SPARES_SCRIPT ?= flow/release_1_4/router/spares.tcl
ROUTER_1_4_FINISH_SCRIPT ?= flow/router/finish.tcl

# Settings of a level in release 1.4: the Tcl files under flow/release_1_4/
# other than stage scripts, which every stage of the level hashes
RELEASE_1_4_STAGES := $(STAGE_SCRIPTS) resize inside pass_through
release_1_4_settings = $(filter-out $(foreach folder,common $(1),$(foreach stage,$(RELEASE_1_4_STAGES),flow/release_1_4/$(folder)/$(stage).tcl)), \
  $(wildcard flow/release_1_4/common/*.tcl flow/release_1_4/$(1)/*.tcl)) $(SPARE_FLOW)

# Levels whose routed database gets an ECO stage ahead of the spares in
# release 1.4: the top's hold ECO and the tile's loop balance
ECO_LEVELS_1_4 := router port_tile

# Levels whose database with its spares gets the stage for the paths inside
# the level, ahead of the fill: the tile, whose paths inside are held to the
# router's flat floors
INSIDE_LEVELS_1_4 := port_tile

# $(call layout_level_1_4,LEVEL,PREFIX,NETLIST,FOLDER,MORE_INPUTS)
define layout_level_1_4
$(call layout_stage,$(1),floorplan,$(3),$(4),$($(2)_FLOORPLAN_SCRIPT),$(5) $(call release_1_4_settings,$(1)))
$(call layout_stage,$(1),scan,$(4)/floorplan.odb,$(4),$($(2)_SCAN_SCRIPT),$(call release_1_4_settings,$(1)))
$(call layout_stage,$(1),pdn,$(4)/scan.odb,$(4),$($(2)_PDN_SCRIPT),$(call release_1_4_settings,$(1)))
$(call layout_stage,$(1),global_place,$(4)/pdn.odb,$(4),$($(2)_GLOBAL_PLACE_SCRIPT),$(call release_1_4_settings,$(1)))
$(call layout_stage,$(1),stitch,$(4)/global_place.odb,$(4),$($(2)_STITCH_SCRIPT),$(call release_1_4_settings,$(1)))
$(call layout_stage,$(1),place,$(4)/stitch.odb,$(4),$($(2)_PLACE_SCRIPT),$(call release_1_4_settings,$(1)))
$(call layout_stage,$(1),cts,$(4)/place.odb,$(4),$($(2)_CTS_SCRIPT),$(call release_1_4_settings,$(1)))
$(call layout_stage,$(1),resize,$(4)/cts.odb,$(4),$($(2)_RESIZE_SCRIPT),$(call release_1_4_settings,$(1)))
$(call layout_stage,$(1),route,$(4)/resize.odb,$(4),$($(2)_ROUTE_SCRIPT),$(call release_1_4_settings,$(1)))
$(if $(filter $(1),$(ECO_LEVELS_1_4)),$(call layout_stage,$(1),eco,$(4)/route.odb,$(4),$($(2)_ECO_SCRIPT),$(call release_1_4_settings,$(1))))
$(call layout_stage,$(1),spares,$(4)/$(if $(filter $(1),$(ECO_LEVELS_1_4)),eco,route).odb,$(4),$($(2)_SPARES_SCRIPT),$(SPARE_FLOW) $(5) $(call release_1_4_settings,$(1)))
$(if $(filter $(1),$(INSIDE_LEVELS_1_4)),$(call layout_stage,$(1),inside,$(4)/spares.odb,$(4),$($(2)_INSIDE_SCRIPT),$(call release_1_4_settings,$(1))))
$(call layout_stage,$(1),finish,$(4)/$(if $(filter $(1),$(INSIDE_LEVELS_1_4)),inside,spares).odb,$(4),$($(2)_FINISH_SCRIPT),$(call release_1_4_settings,$(1)))
endef

TILE_FLOW := $(BUILD)/flow/port_tile
ROUTER_FLOW := $(BUILD)/flow/router
$(eval $(call layout_level_1_4,port_tile,TILE_1_4,$(TILE_SYNTH)/synth.v,$(TILE_FLOW)))
$(eval $(call layout_level_1_4,router,ROUTER_1_4,$(ROUTER_SYNTH)/synth.v,$(ROUTER_FLOW),$(ROUTER_LAYOUT_TILE_LEF) $(ROUTER_LAYOUT_TILE_LIBS)))

# The tile as its loop stage balanced it, with its spares and fill but
# before the stage for its paths inside: the top is synthesized and laid out
# against this tile's views, and signed off against the final tile's views.
# The stage for the paths inside changed the views' port arcs by 0.01 ps at
# most (their minimum period by 28 ps), and the top, which is laid out again
# whenever the views change, is then the top that was closed against the
# balanced tile.
TILE_BALANCED_FLOW := $(BUILD)/flow/port_tile_balanced
$(eval $(call layout_stage,port_tile,finish,$(TILE_FLOW)/spares.odb,$(TILE_BALANCED_FLOW),$(TILE_1_4_FINISH_SCRIPT),$(call release_1_4_settings,port_tile)))

# A trial in no release: the tile of release 1.4 with hold pads on its chain
# links, placed and routed with every other cell and net held, then filled
# (run record port_tile_31). make port_tile_link_pads-finish builds it.
TILE_LINK_PADS_FLOW := $(BUILD)/flow/port_tile_link_pads
$(eval $(call layout_stage,port_tile,link_pads,$(TILE_FLOW)/inside.odb,$(TILE_LINK_PADS_FLOW),flow/release_1_4/port_tile/trials/link_pads.tcl,$(call release_1_4_settings,port_tile)))
$(eval $(call layout_stage,port_tile,finish,$(TILE_LINK_PADS_FLOW)/link_pads.odb,$(TILE_LINK_PADS_FLOW),$(TILE_1_4_FINISH_SCRIPT),$(call release_1_4_settings,port_tile)))

# Trials in no release: four clock trees on the tile's placed database,
# each read for its insertion, the spread of the registers nearest the mean
# and the loop ends' windows before any balance (run record port_tile_33).
# make port_tile_tree_NAME-tree_probe, for NAME in release, wide,
# wide_clusters and large, builds each; the log beside each database holds
# the figures.
TILE_TREE_PROBES := release wide wide_clusters large
$(foreach tree,$(TILE_TREE_PROBES),$(eval $(call layout_stage,port_tile,tree_probe,$(TILE_FLOW)/place.odb,$(BUILD)/flow/port_tile_tree_$(tree),flow/release_1_4/port_tile/trials/tree_probe.tcl,$(call release_1_4_settings,port_tile))))

# Release 1.5, both levels built anew from rtl/ with release 1.4's stages,
# but for the tile's budgets, refined from the top's measured arrivals,
# which only release 1.5 reads, the top's clock tree, whose gated branches
# are trimmed to the tile registers, and a stage that pads the tile's chain
# links to the flat hold floor after the stage for the paths inside. The top
# is synthesized, laid out and signed off against the final tile's views.
# Release 1.5's own scripts are under flow/release_1_5/.
TILE_1_5_SDC ?= constraints/port_tile_1_5.sdc
TILE_1_5_ECO_SCRIPT ?= flow/release_1_5/port_tile/eco.tcl
TILE_1_5_SPARES_SCRIPT ?= flow/release_1_5/port_tile/spares.tcl
TILE_1_5_LINKS_SCRIPT ?= flow/release_1_5/port_tile/links.tcl
ROUTER_1_5_CTS_SCRIPT ?= flow/release_1_5/router/cts.tcl
ROUTER_1_5_ECO_SCRIPT ?= flow/release_1_5/router/eco.tcl
TILE_1_5_SYNTH := $(BUILD)/synth/port_tile_1_5
ROUTER_1_5_SYNTH := $(BUILD)/synth/router_1_5
TILE_1_5_FLOW := $(BUILD)/flow/port_tile_1_5
ROUTER_1_5_FLOW := $(BUILD)/flow/router_1_5
TILE_1_5_VIEWS := $(BUILD)/views/port_tile_1_5

$(STAMPS)/port_tile_1_5.synth.hash: FORCE
	$(call hash_inputs,$(TILE_RTL) $(SYNTH_SOURCES) $(TILE_1_5_SDC),)

$(TILE_1_5_SYNTH)/synth.v: $(STAMPS)/port_tile_1_5.synth.hash
	$(call synthesize,port_tile,$(TILE_1_5_SYNTH),$(TILE_RTL),$(TILE_1_5_SDC),)

$(STAMPS)/router_1_5.synth.hash: FORCE | $(ROUTER_1_5_TILE_VIEWS)/port_tile_SS.lib
	$(call hash_inputs,$(ROUTER_RTL) $(SYNTH_SOURCES) constraints/router.sdc $(ROUTER_1_5_TILE_VIEWS)/port_tile_SS.lib,)

$(ROUTER_1_5_SYNTH)/synth.v: $(STAMPS)/router_1_5.synth.hash
	$(call synthesize,router,$(ROUTER_1_5_SYNTH),$(ROUTER_RTL),constraints/router.sdc,port_tile)

port_tile_1_5-synth: $(TILE_1_5_SYNTH)/synth.v
router_1_5-synth: $(ROUTER_1_5_SYNTH)/synth.v
.PHONY: port_tile_1_5-synth router_1_5-synth

# Settings of a level in release 1.5: release 1.4's and the Tcl files under
# flow/release_1_5/ other than stage scripts
release_1_5_settings = $(call release_1_4_settings,$(1)) $(filter-out $(foreach stage,$(RELEASE_1_4_STAGES) links,flow/release_1_5/$(1)/$(stage).tcl), \
  $(wildcard flow/release_1_5/$(1)/*.tcl))

# The tile: release 1.4's stages on its own constraints but for the loop
# stage's setup aim and a spare stage that balances only loop ends near the
# aims, then the chain links' pads ahead of the fill
S15 = $(call release_1_5_settings,port_tile)
$(eval $(call layout_stage,port_tile,floorplan,$(TILE_1_5_SYNTH)/synth.v,$(TILE_1_5_FLOW),$(TILE_1_4_FLOORPLAN_SCRIPT),$(S15),$(TILE_1_5_SDC)))
$(eval $(call layout_stage,port_tile,scan,$(TILE_1_5_FLOW)/floorplan.odb,$(TILE_1_5_FLOW),$(TILE_1_4_SCAN_SCRIPT),$(S15),$(TILE_1_5_SDC)))
$(eval $(call layout_stage,port_tile,pdn,$(TILE_1_5_FLOW)/scan.odb,$(TILE_1_5_FLOW),$(TILE_1_4_PDN_SCRIPT),$(S15),$(TILE_1_5_SDC)))
$(eval $(call layout_stage,port_tile,global_place,$(TILE_1_5_FLOW)/pdn.odb,$(TILE_1_5_FLOW),$(TILE_1_4_GLOBAL_PLACE_SCRIPT),$(S15),$(TILE_1_5_SDC)))
$(eval $(call layout_stage,port_tile,stitch,$(TILE_1_5_FLOW)/global_place.odb,$(TILE_1_5_FLOW),$(TILE_1_4_STITCH_SCRIPT),$(S15),$(TILE_1_5_SDC)))
$(eval $(call layout_stage,port_tile,place,$(TILE_1_5_FLOW)/stitch.odb,$(TILE_1_5_FLOW),$(TILE_1_4_PLACE_SCRIPT),$(S15),$(TILE_1_5_SDC)))
$(eval $(call layout_stage,port_tile,cts,$(TILE_1_5_FLOW)/place.odb,$(TILE_1_5_FLOW),$(TILE_1_4_CTS_SCRIPT),$(S15),$(TILE_1_5_SDC)))
$(eval $(call layout_stage,port_tile,resize,$(TILE_1_5_FLOW)/cts.odb,$(TILE_1_5_FLOW),$(TILE_1_4_RESIZE_SCRIPT),$(S15),$(TILE_1_5_SDC)))
$(eval $(call layout_stage,port_tile,route,$(TILE_1_5_FLOW)/resize.odb,$(TILE_1_5_FLOW),$(TILE_1_4_ROUTE_SCRIPT),$(S15),$(TILE_1_5_SDC)))
$(eval $(call layout_stage,port_tile,eco,$(TILE_1_5_FLOW)/route.odb,$(TILE_1_5_FLOW),$(TILE_1_5_ECO_SCRIPT),$(S15),$(TILE_1_5_SDC)))
$(eval $(call layout_stage,port_tile,spares,$(TILE_1_5_FLOW)/eco.odb,$(TILE_1_5_FLOW),$(TILE_1_5_SPARES_SCRIPT),$(SPARE_FLOW) $(S15),$(TILE_1_5_SDC)))
$(eval $(call layout_stage,port_tile,inside,$(TILE_1_5_FLOW)/spares.odb,$(TILE_1_5_FLOW),$(TILE_1_4_INSIDE_SCRIPT),$(S15),$(TILE_1_5_SDC)))
$(eval $(call layout_stage,port_tile,links,$(TILE_1_5_FLOW)/inside.odb,$(TILE_1_5_FLOW),$(TILE_1_5_LINKS_SCRIPT),$(S15),$(TILE_1_5_SDC)))
$(eval $(call layout_stage,port_tile,finish,$(TILE_1_5_FLOW)/links.odb,$(TILE_1_5_FLOW),$(TILE_1_4_FINISH_SCRIPT),$(S15),$(TILE_1_5_SDC)))

# The top: release 1.4's stages but for the clock tree and the hold ECO
R15 = $(call release_1_5_settings,router) $(ROUTER_1_5_TILE_LEF) $(ROUTER_1_5_TILE_LIBS)
$(eval $(call layout_stage,router,floorplan,$(ROUTER_1_5_SYNTH)/synth.v,$(ROUTER_1_5_FLOW),$(ROUTER_1_4_FLOORPLAN_SCRIPT),$(R15)))
$(eval $(call layout_stage,router,scan,$(ROUTER_1_5_FLOW)/floorplan.odb,$(ROUTER_1_5_FLOW),$(ROUTER_1_4_SCAN_SCRIPT),$(R15)))
$(eval $(call layout_stage,router,pdn,$(ROUTER_1_5_FLOW)/scan.odb,$(ROUTER_1_5_FLOW),$(ROUTER_1_4_PDN_SCRIPT),$(R15)))
$(eval $(call layout_stage,router,global_place,$(ROUTER_1_5_FLOW)/pdn.odb,$(ROUTER_1_5_FLOW),$(ROUTER_1_4_GLOBAL_PLACE_SCRIPT),$(R15)))
$(eval $(call layout_stage,router,stitch,$(ROUTER_1_5_FLOW)/global_place.odb,$(ROUTER_1_5_FLOW),$(ROUTER_1_4_STITCH_SCRIPT),$(R15)))
$(eval $(call layout_stage,router,place,$(ROUTER_1_5_FLOW)/stitch.odb,$(ROUTER_1_5_FLOW),$(ROUTER_1_4_PLACE_SCRIPT),$(R15)))
$(eval $(call layout_stage,router,cts,$(ROUTER_1_5_FLOW)/place.odb,$(ROUTER_1_5_FLOW),$(ROUTER_1_5_CTS_SCRIPT),$(R15)))
$(eval $(call layout_stage,router,resize,$(ROUTER_1_5_FLOW)/cts.odb,$(ROUTER_1_5_FLOW),$(ROUTER_1_4_RESIZE_SCRIPT),$(R15)))
$(eval $(call layout_stage,router,route,$(ROUTER_1_5_FLOW)/resize.odb,$(ROUTER_1_5_FLOW),$(ROUTER_1_4_ROUTE_SCRIPT),$(R15)))
$(eval $(call layout_stage,router,eco,$(ROUTER_1_5_FLOW)/route.odb,$(ROUTER_1_5_FLOW),$(ROUTER_1_5_ECO_SCRIPT),$(R15)))
$(eval $(call layout_stage,router,spares,$(ROUTER_1_5_FLOW)/eco.odb,$(ROUTER_1_5_FLOW),$(ROUTER_1_4_SPARES_SCRIPT),$(SPARE_FLOW) $(R15)))
$(eval $(call layout_stage,router,finish,$(ROUTER_1_5_FLOW)/spares.odb,$(ROUTER_1_5_FLOW),$(ROUTER_1_4_FINISH_SCRIPT),$(R15)))

# GDS, merged from the final DEF and the cells' GDS by KLayout. The kit's
# technology file names only the technology LEF, by a path relative to the
# flow's folder. A run-time copy for each level names every LEF by its full
# path, because without the cells' LEFs the DEF reader makes empty stand-ins
# and draws every flipped cell one row too low.
GDS_CELLS = $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

$(BUILD)/flow/%/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(@D)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(GDS_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' $< > $@
	test $$(grep -o '<lef-files>' $@ | wc -l) -eq $(words $(GDS_LEFS))

$(BUILD)/flow/%/final.gds: $(BUILD)/flow/%/finish.odb $(BUILD)/flow/%/klayout.lyt
	cd $(@D) && klayout -zz -rd design_name=$(firstword $(subst _1_, ,$*)) -rd in_def=finish.def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= -rd out_file=final.gds -rd tech_file=$(abspath $(@D)/klayout.lyt) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	if grep -q 'Macro not found in LEF' $(@D)/gds.log; then grep -m 5 'Macro not found' $(@D)/gds.log; exit 1; fi

# Views of a tile: LEF, Liberty at SS, TT and FF, each corner in a session of its own, and netlist
#   $(call tile_views,FLOW,VIEWS[,SDC])
define tile_views
$(foreach corner,SS TT FF,$(2)/port_tile_$(corner).lib): export DESIGN = port_tile
$(foreach corner,SS TT FF,$(2)/port_tile_$(corner).lib): export STAGE_INPUT = $(1)/finish.odb
$(foreach corner,SS TT FF,$(2)/port_tile_$(corner).lib): export SDC = $(or $(3),constraints/port_tile.sdc)
$(foreach corner,SS TT FF,$(2)/port_tile_$(corner).lib): export FLOW_DIR = flow
$(foreach corner,SS TT FF,$(2)/port_tile_$(corner).lib): export VIEW_DIR = $(2)
$(2)/port_tile_%.lib: $(1)/finish.odb flow/port_tile/views.tcl $(or $(3),constraints/port_tile.sdc)
	$$(call layout,flow/port_tile/views.tcl,$(2)/views_$$*.log,CORNER=$$*)

# The abstract and netlist come from the slow corner's session
$(2)/port_tile.lef $(2)/port_tile.v: $(2)/port_tile_SS.lib
	@test -s $$@ || { echo "views: $$@ was not written by the slow corner's view session"; exit 1; }

$(notdir $(2))-views: $(foreach corner,SS TT FF,$(2)/port_tile_$(corner).lib) $(2)/port_tile.lef $(2)/port_tile.v
.PHONY: $(notdir $(2))-views
endef

TILE_1_0_VIEWS := $(BUILD)/views/port_tile_1_0
TILE_1_1_VIEWS := $(BUILD)/views/port_tile_1_1
TILE_1_2_VIEWS := $(BUILD)/views/port_tile_1_2
TILE_VIEWS := $(BUILD)/views/port_tile
TILE_BALANCED_VIEWS := $(BUILD)/views/port_tile_balanced
$(eval $(call tile_views,$(TILE_1_0_FLOW),$(TILE_1_0_VIEWS)))
$(eval $(call tile_views,$(TILE_1_1_FLOW),$(TILE_1_1_VIEWS)))
$(eval $(call tile_views,$(TILE_1_2_FLOW),$(TILE_1_2_VIEWS)))
$(eval $(call tile_views,$(TILE_FLOW),$(TILE_VIEWS)))
$(eval $(call tile_views,$(TILE_BALANCED_FLOW),$(TILE_BALANCED_VIEWS)))
$(eval $(call tile_views,$(TILE_1_5_FLOW),$(TILE_1_5_VIEWS),$(TILE_1_5_SDC)))

port_tile_1_0-gds: $(TILE_1_0_FLOW)/final.gds
router_1_0-gds: $(ROUTER_1_0_FLOW)/final.gds
port_tile_1_1-gds: $(TILE_1_1_FLOW)/final.gds
router_1_1-gds: $(ROUTER_1_1_FLOW)/final.gds
port_tile_1_2-gds: $(TILE_1_2_FLOW)/final.gds
router_1_2-gds: $(ROUTER_1_2_FLOW)/final.gds
router_1_3-gds: $(ROUTER_1_3_FLOW)/final.gds
port_tile-gds: $(TILE_FLOW)/final.gds
router-gds: $(ROUTER_FLOW)/final.gds
port_tile_1_5-gds: $(TILE_1_5_FLOW)/final.gds
router_1_5-gds: $(ROUTER_1_5_FLOW)/final.gds
.PHONY: port_tile_1_0-gds router_1_0-gds port_tile_1_1-gds router_1_1-gds port_tile_1_2-gds router_1_2-gds router_1_3-gds \
  port_tile-gds router-gds port_tile_1_5-gds router_1_5-gds

# Release 1.0 as built and signed off, the start of release 1.1
release_1_0: port_tile_1_0-gds port_tile_1_0-views router_1_0-gds
.PHONY: release_1_0

# Release 1.1 as built and signed off, the start of release 1.2
release_1_1: port_tile_1_1-synth port_tile_1_1-gds port_tile_1_1-views router_1_1-gds
.PHONY: release_1_1

# Release 1.2 as built and signed off, the start of release 1.3, whose tile
# it is too
release_1_2: port_tile_1_1-synth port_tile_1_2-gds port_tile_1_2-views router_1_2-gds
.PHONY: release_1_2

# Release 1.3 as built and signed off, release 1.2's tile under the top's
# metal-only change
release_1_3: port_tile_1_1-synth port_tile_1_2-gds port_tile_1_2-views router_1_3-synth router_1_3-gds
.PHONY: release_1_3

# Release 1.4, both levels built anew from rtl/
release_1_4: port_tile-synth port_tile-gds port_tile-views router-synth router-gds
.PHONY: release_1_4

# Release 1.5, both levels built anew from rtl/ on the tile's refined budgets
release_1_5: port_tile_1_5-synth port_tile_1_5-gds port_tile_1_5-views router_1_5-synth router_1_5-gds
.PHONY: release_1_5

# Picture of a layout
%.png: export FLOW_DIR = flow
%.png: %.def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(call picture,flow/common/picture.tcl,$*.picture.log)

PICTURE_RESOLUTION ?= 0.1
$(BUILD)/flow/router/%.png: PICTURE_LEFS = $(abspath $(TILE_VIEWS)/port_tile.lef)
$(BUILD)/flow/router_1_5/%.png: PICTURE_LEFS = $(abspath $(TILE_1_5_VIEWS)/port_tile.lef)
$(BUILD)/flow/router_1_3/%.png: PICTURE_LEFS = $(abspath $(TILE_1_2_VIEWS)/port_tile.lef)
$(BUILD)/flow/router_1_2/%.png: PICTURE_LEFS = $(abspath $(TILE_1_2_VIEWS)/port_tile.lef)
$(BUILD)/flow/router_1_0/%.png: PICTURE_LEFS = $(abspath $(TILE_1_0_VIEWS)/port_tile.lef)
$(BUILD)/flow/router_1_1/%.png: PICTURE_LEFS = $(abspath $(TILE_1_1_VIEWS)/port_tile.lef)
$(BUILD)/flow/router%.png: PICTURE_RESOLUTION = 0.25

# CI: release 1.0's tile through its first global placement and chains, held
# to its constraints and supplies, then proved equal to the frozen RTL that its
# netlist was synthesized from
EQ_DIR = $(realpath $(BUILD))/eq/port_tile_1_0

ci-flow: export DESIGN = port_tile
ci-flow: export STAGE_INPUT = $(TILE_1_0_FLOW)/stitch.odb
ci-flow: export SDC = constraints/port_tile.sdc
ci-flow: export STAGE_OUTPUT = $(TILE_1_0_FLOW)/check
ci-flow: export FLOW_DIR = flow
ci-flow: $(TILE_1_0_FLOW)/stitch.odb
	$(call layout,flow/common/check_stage.tcl,$(TILE_1_0_FLOW)/check_stage.log)
	grep -E '^check:' $(TILE_1_0_FLOW)/check_stage.log
	if grep -E 'STA-[0-9]+\] .* not found' $(TILE_1_0_FLOW)/check_stage.log; then \
	  echo "check: sdc FAIL a constraint matches nothing"; exit 1; fi
	echo "check: sdc pass every constraint matches"
	$(call equivalence,port_tile,$(EQ_DIR),$(abspath $<),$(TILE_1_0_RTL),,$(TILE_1_0_SYNTH)/stages)
.PHONY: ci-flow

# Sign-off: releases 1.0 to 1.4 rebuilt as they were signed off, since
# release 1.4's layouts are the frozen starts, and release 1.5 built anew
# from rtl/. Releases 1.3 and 1.4 are first compared byte for byte with
# their signed-off builds, then each level of release 1.5 is judged one at a
# time, then the project's own checks and the hand-off views.
SIGNOFF_CHECKS ?=
SIGNOFF_FLAGS ?=
signoff: release_1_0 release_1_1 release_1_2 release_1_3 $(TILE_1_2_FLOW)/finish.def $(ROUTER_1_3_FLOW)/finish.def \
    release_1_4 $(TILE_FLOW)/finish.def $(ROUTER_FLOW)/finish.def release_1_5 $(SIGNOFF_CHECKS)
	@failed=""; \
	$(MAKE) --no-print-directory check-release-1-3 || failed="$$failed check-release-1-3"; \
	$(MAKE) --no-print-directory check-release-1-4 || failed="$$failed check-release-1-4"; \
	signoff run signoff/port_tile.toml $(SIGNOFF_FLAGS) || failed="$$failed port_tile"; \
	signoff run signoff/router.toml $(SIGNOFF_FLAGS) || failed="$$failed router"; \
	$(MAKE) --no-print-directory -k router-checks || failed="$$failed router-checks"; \
	$(MAKE) --no-print-directory -k mask-checks || failed="$$failed mask-checks"; \
	$(MAKE) --no-print-directory check-bumps || failed="$$failed check-bumps"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: both levels, the checks and the hand-off views pass"
.PHONY: signoff

help:
	@echo "release 1.0, rebuilt from rtl_1_0/ as the start of release 1.1's ECO:"
	@echo "         release_1_0 port_tile_1_0-synth router_1_0-synth port_tile_1_0-views port_tile_1_0-gds router_1_0-gds,"
	@echo "         port_tile_1_0-STAGE for STAGE in $(filter-out eco,$(LAYOUT_STAGES)), router_1_0-STAGE for STAGE in $(LAYOUT_STAGES)"
	@echo "eco-rtl: rtl_1_0/ and tests/faults_1_0/ with the tile's patches in eco/ to $(ECO_1_2_RTL_DIR) and $(ECO_1_2_TESTS_DIR)"
	@echo "         (releases 1.1 and 1.2), and with every patch in eco/ to $(ECO_1_3_RTL_DIR) and $(ECO_1_3_TESTS_DIR) (release 1.3)"
	@echo "release 1.1, the start of release 1.2:"
	@echo "         release_1_1 port_tile_1_1-synth port_tile_1_1-eco port_tile_1_1-finish port_tile_1_1-views port_tile_1_1-gds"
	@echo "         router_1_1-eco router_1_1-finish router_1_1-gds"
	@echo "release 1.2, the start of release 1.3:"
	@echo "         release_1_2 port_tile_1_2-spares port_tile_1_2-finish port_tile_1_2-views port_tile_1_2-gds"
	@echo "         router_1_2-spares router_1_2-finish router_1_2-gds"
	@echo "release 1.3, with release 1.2's tile:"
	@echo "         release_1_3 router_1_3-synth router_1_3-metal_eco router_1_3-finish router_1_3-gds"
	@echo "         check-release-1-3 (byte for byte against runs/router_28.sha256)"
	@echo "release 1.4, from rtl/: release_1_4 port_tile-synth router-synth port_tile-views port_tile-gds router-gds,"
	@echo "         port_tile-STAGE for STAGE in floorplan scan pdn global_place stitch place cts resize route eco spares inside finish,"
	@echo "         port_tile_balanced-finish port_tile_balanced-views (the tile before its inside stage, whose views the top is laid out against),"
	@echo "         router-STAGE for STAGE in floorplan scan pdn global_place stitch place cts resize route eco spares finish"
	@echo "         (each stage's script is TILE_1_4_STAGE_SCRIPT or ROUTER_1_4_STAGE_SCRIPT, such as TILE_1_4_CTS_SCRIPT)"
	@echo "         router-abstract grid-report handoff signoff"
	@echo "         check-release-1-4 (byte for byte against runs/router_35.sha256)"
	@echo "         port_tile_link_pads-finish (a trial in no release: hold pads on the tile's chain links, every other net held)"
	@echo "         port_tile_tree_NAME-tree_probe for NAME in release wide wide_clusters large"
	@echo "         (trials in no release: clock trees on the placed tile, read against the loop ends' windows)"
	@echo "release 1.5, from rtl/ on the tile's refined budgets: release_1_5 port_tile_1_5-synth router_1_5-synth port_tile_1_5-views"
	@echo "         port_tile_1_5-gds router_1_5-gds, port_tile_1_5-STAGE and router_1_5-STAGE as for release 1.4 (the tile with links"
	@echo "         between inside and finish), check-release-1-4 (byte for byte against runs/router_35.sha256),"
	@echo "         check-tile-budgets check-tile-references (in router-checks)"
	@echo "other:   ci-flow tool-versions model model-cycle model-fabric bench bench-fault (BENCH_RELEASE=1.0 to 1.4, 1.4 by default)"
	@echo "         bench-extra (the bench of the registers behind release 1.4's gates, and its bad cases)"
	@echo "         DEPTH=N port_tile_1_1-synth builds a trial FIFO depth of release 1.1's tile"
	@echo "power:   power-breakdown power-breakdown-bad, on this build's sign-off netlists or on POWER_BUILD=DIR's"
.PHONY: help
