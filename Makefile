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

# Release that make signoff builds, signs off and hands off, as it names its
# folders. Releases 1.0 to 1.5 are built and signed off at commit eeb4149,
# where their targets are. Their scripts and patches stay in the tree.
RELEASE := 1_6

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

# RTL of each level
TILE_SOURCES := router_pkg.sv clock_gate.sv input_unit.sv route_unit.sv output_unit.sv port_tile.sv
ROUTER_SOURCES := $(TILE_SOURCES) vc_allocator.sv switch_allocator.sv config_decoder.sv \
  port_counters.sv spine.sv router.sv
TILE_RTL := $(addprefix rtl/,$(TILE_SOURCES))
ROUTER_RTL := $(addprefix rtl/,$(ROUTER_SOURCES))

# A trial FIFO depth builds the tile from a copy of its package in build/,
# under its own name
TILE_PACKAGE := rtl/router_pkg.sv
ifneq ($(DEPTH),)
VARIANT := _depth$(DEPTH)
TILE_PACKAGE := $(BUILD)/variants/depth$(DEPTH)/router_pkg.sv
$(TILE_PACKAGE): rtl/router_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(localparam int DEPTH = )[0-9]+;/\1$(DEPTH);/' $< > $@
	grep -q 'localparam int DEPTH = $(DEPTH);' $@
endif
TILE_SYNTH_RTL := $(TILE_PACKAGE) $(addprefix rtl/,$(filter-out router_pkg.sv,$(TILE_SOURCES)))
SYNTH_SOURCES := tools/synth.tcl flow/common/cells.tcl

# Layout stages, one Tcl script each, with a database and DEF checkpoint after each
COMMON_FLOW := flow/common/load.tcl flow/common/cells.tcl $(LAYOUT_TOOL_FILES)

# Settings of a level: its Tcl files other than the stage scripts
STAGE_SCRIPTS := floorplan scan pdn global_place stitch place cts route eco finish \
  tile_eco eco_finish spares metal_eco metal_finish views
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

# Stage scripts of each level. The stages that releases 1.4 and 1.5 added
# keep their scripts under flow/release_1_4/ and flow/release_1_5/, and
# release 1.6's own are under flow/release_1_6/. Each is a variable, such as
# TILE_CTS_SCRIPT, so that a trial can run another script in its place.
TILE_FLOORPLAN_SCRIPT ?= flow/release_1_4/port_tile/floorplan.tcl
TILE_SCAN_SCRIPT ?= flow/port_tile/scan.tcl
TILE_PDN_SCRIPT ?= flow/port_tile/pdn.tcl
TILE_GLOBAL_PLACE_SCRIPT ?= flow/port_tile/global_place.tcl
TILE_STITCH_SCRIPT ?= flow/port_tile/stitch.tcl
TILE_PLACE_SCRIPT ?= flow/port_tile/place.tcl
TILE_CTS_SCRIPT ?= flow/release_1_6/port_tile/cts.tcl
TILE_RESIZE_SCRIPT ?= flow/release_1_4/port_tile/resize.tcl
TILE_ROUTE_SCRIPT ?= flow/release_1_6/port_tile/route.tcl
TILE_ECO_SCRIPT ?= flow/release_1_6/port_tile/eco.tcl
TILE_SPARES_SCRIPT ?= flow/release_1_5/port_tile/spares.tcl
TILE_INSIDE_SCRIPT ?= flow/release_1_4/port_tile/inside.tcl
TILE_LINKS_SCRIPT ?= flow/release_1_6/port_tile/links.tcl
TILE_FINISH_SCRIPT ?= flow/port_tile/eco_finish.tcl

ROUTER_FLOORPLAN_SCRIPT ?= flow/router/floorplan.tcl
ROUTER_SCAN_SCRIPT ?= flow/router/scan.tcl
ROUTER_PDN_SCRIPT ?= flow/router/pdn.tcl
ROUTER_GLOBAL_PLACE_SCRIPT ?= flow/router/global_place.tcl
ROUTER_STITCH_SCRIPT ?= flow/router/stitch.tcl
ROUTER_PLACE_SCRIPT ?= flow/release_1_4/router/place.tcl
ROUTER_CTS_SCRIPT ?= flow/release_1_5/router/cts.tcl
ROUTER_RESIZE_SCRIPT ?= flow/release_1_4/router/resize.tcl
ROUTER_SCAN_HOLD_SCRIPT ?= flow/release_1_6/router/scan_hold.tcl
ROUTER_ROUTE_SCRIPT ?= flow/release_1_4/router/route.tcl
ROUTER_ECO_SCRIPT ?= flow/release_1_6/router/eco.tcl
ROUTER_BUDGETS_SCRIPT ?= flow/release_1_6/router/budgets.tcl
ROUTER_SPARES_SCRIPT ?= flow/release_1_4/router/spares.tcl
ROUTER_FINISH_SCRIPT ?= flow/router/finish.tcl

# Settings of a level: the Tcl files under the release folders other than
# stage scripts, which every stage of the level hashes
SPARE_FLOW := flow/common/spares.tcl
RELEASE_STAGES := $(STAGE_SCRIPTS) resize inside pass_through links scan_hold budgets
release_settings = $(filter-out $(foreach release,1_4 1_5 1_6,$(foreach folder,common $(1),$(foreach stage,$(RELEASE_STAGES), \
  flow/release_$(release)/$(folder)/$(stage).tcl))), $(wildcard $(foreach release,1_4 1_5 1_6, \
  flow/release_$(release)/common/*.tcl flow/release_$(release)/$(1)/*.tcl))) $(SPARE_FLOW)

# Release 1.6, both levels built from rtl/. The tile is hardened on the
# budgets of constraints/port_tile_1_6.sdc, with its scan chains stitched
# again by clock leaf behind the tree, a loop stage that balances its loop
# ends, spare cells, a stage for its paths inside and one that pads its
# chain links to the flat hold floor. The top is synthesized, laid out
# and signed off against the final tile's views, with its gated clock
# branches trimmed to the tile registers, a stage that delays scan_en into
# the registers beside its pin for hold in shift mode, a hold stage on its
# routed database, and a stage that holds the top's side of every tile
# budget.
TILE_SDC_FILE ?= constraints/port_tile_$(RELEASE).sdc
TILE_SYNTH := $(BUILD)/synth/port_tile_$(RELEASE)$(VARIANT)
ROUTER_SYNTH := $(BUILD)/synth/router_$(RELEASE)
TILE_FLOW := $(BUILD)/flow/port_tile_$(RELEASE)
ROUTER_FLOW := $(BUILD)/flow/router_$(RELEASE)
TILE_VIEWS := $(BUILD)/views/port_tile_$(RELEASE)

$(STAMPS)/port_tile_$(RELEASE)$(VARIANT).synth.hash: FORCE | $(TILE_SYNTH_RTL)
	$(call hash_inputs,$(TILE_SYNTH_RTL) $(SYNTH_SOURCES) $(TILE_SDC_FILE),$(DEPTH))

$(TILE_SYNTH)/synth.v: $(STAMPS)/port_tile_$(RELEASE)$(VARIANT).synth.hash
	$(call synthesize,port_tile,$(TILE_SYNTH),$(TILE_SYNTH_RTL),$(TILE_SDC_FILE),)

$(STAMPS)/router_$(RELEASE).synth.hash: FORCE | $(TILE_VIEWS)/port_tile_SS.lib
	$(call hash_inputs,$(ROUTER_RTL) $(SYNTH_SOURCES) constraints/router.sdc $(TILE_VIEWS)/port_tile_SS.lib,)

$(ROUTER_SYNTH)/synth.v: $(STAMPS)/router_$(RELEASE).synth.hash
	$(call synthesize,router,$(ROUTER_SYNTH),$(ROUTER_RTL),constraints/router.sdc,port_tile)

port_tile-synth: $(TILE_SYNTH)/synth.v
router-synth: $(ROUTER_SYNTH)/synth.v
.PHONY: port_tile-synth router-synth

# The tile
TILE_SETTINGS = $(call release_settings,port_tile)
$(eval $(call layout_stage,port_tile,floorplan,$(TILE_SYNTH)/synth.v,$(TILE_FLOW),$(TILE_FLOORPLAN_SCRIPT),$(TILE_SETTINGS),$(TILE_SDC_FILE)))
$(eval $(call layout_stage,port_tile,scan,$(TILE_FLOW)/floorplan.odb,$(TILE_FLOW),$(TILE_SCAN_SCRIPT),$(TILE_SETTINGS),$(TILE_SDC_FILE)))
$(eval $(call layout_stage,port_tile,pdn,$(TILE_FLOW)/scan.odb,$(TILE_FLOW),$(TILE_PDN_SCRIPT),$(TILE_SETTINGS),$(TILE_SDC_FILE)))
$(eval $(call layout_stage,port_tile,global_place,$(TILE_FLOW)/pdn.odb,$(TILE_FLOW),$(TILE_GLOBAL_PLACE_SCRIPT),$(TILE_SETTINGS),$(TILE_SDC_FILE)))
$(eval $(call layout_stage,port_tile,stitch,$(TILE_FLOW)/global_place.odb,$(TILE_FLOW),$(TILE_STITCH_SCRIPT),$(TILE_SETTINGS),$(TILE_SDC_FILE)))
$(eval $(call layout_stage,port_tile,place,$(TILE_FLOW)/stitch.odb,$(TILE_FLOW),$(TILE_PLACE_SCRIPT),$(TILE_SETTINGS),$(TILE_SDC_FILE)))
$(eval $(call layout_stage,port_tile,cts,$(TILE_FLOW)/place.odb,$(TILE_FLOW),$(TILE_CTS_SCRIPT),$(TILE_SETTINGS),$(TILE_SDC_FILE)))
$(eval $(call layout_stage,port_tile,resize,$(TILE_FLOW)/cts.odb,$(TILE_FLOW),$(TILE_RESIZE_SCRIPT),$(TILE_SETTINGS),$(TILE_SDC_FILE)))
$(eval $(call layout_stage,port_tile,route,$(TILE_FLOW)/resize.odb,$(TILE_FLOW),$(TILE_ROUTE_SCRIPT),$(TILE_SETTINGS),$(TILE_SDC_FILE)))
$(eval $(call layout_stage,port_tile,eco,$(TILE_FLOW)/route.odb,$(TILE_FLOW),$(TILE_ECO_SCRIPT),$(TILE_SETTINGS),$(TILE_SDC_FILE)))
$(eval $(call layout_stage,port_tile,spares,$(TILE_FLOW)/eco.odb,$(TILE_FLOW),$(TILE_SPARES_SCRIPT),$(SPARE_FLOW) $(TILE_SETTINGS),$(TILE_SDC_FILE)))
$(eval $(call layout_stage,port_tile,inside,$(TILE_FLOW)/spares.odb,$(TILE_FLOW),$(TILE_INSIDE_SCRIPT),$(TILE_SETTINGS),$(TILE_SDC_FILE)))
$(eval $(call layout_stage,port_tile,links,$(TILE_FLOW)/inside.odb,$(TILE_FLOW),$(TILE_LINKS_SCRIPT),$(TILE_SETTINGS),$(TILE_SDC_FILE)))
$(eval $(call layout_stage,port_tile,finish,$(TILE_FLOW)/links.odb,$(TILE_FLOW),$(TILE_FINISH_SCRIPT),$(TILE_SETTINGS),$(TILE_SDC_FILE)))

# The top
ROUTER_SETTINGS = $(call release_settings,router) $(ROUTER_TILE_LEF) $(ROUTER_TILE_LIBS)
$(eval $(call layout_stage,router,floorplan,$(ROUTER_SYNTH)/synth.v,$(ROUTER_FLOW),$(ROUTER_FLOORPLAN_SCRIPT),$(ROUTER_SETTINGS)))
$(eval $(call layout_stage,router,scan,$(ROUTER_FLOW)/floorplan.odb,$(ROUTER_FLOW),$(ROUTER_SCAN_SCRIPT),$(ROUTER_SETTINGS)))
$(eval $(call layout_stage,router,pdn,$(ROUTER_FLOW)/scan.odb,$(ROUTER_FLOW),$(ROUTER_PDN_SCRIPT),$(ROUTER_SETTINGS)))
$(eval $(call layout_stage,router,global_place,$(ROUTER_FLOW)/pdn.odb,$(ROUTER_FLOW),$(ROUTER_GLOBAL_PLACE_SCRIPT),$(ROUTER_SETTINGS)))
$(eval $(call layout_stage,router,stitch,$(ROUTER_FLOW)/global_place.odb,$(ROUTER_FLOW),$(ROUTER_STITCH_SCRIPT),$(ROUTER_SETTINGS)))
$(eval $(call layout_stage,router,place,$(ROUTER_FLOW)/stitch.odb,$(ROUTER_FLOW),$(ROUTER_PLACE_SCRIPT),$(ROUTER_SETTINGS)))
$(eval $(call layout_stage,router,cts,$(ROUTER_FLOW)/place.odb,$(ROUTER_FLOW),$(ROUTER_CTS_SCRIPT),$(ROUTER_SETTINGS)))
$(eval $(call layout_stage,router,resize,$(ROUTER_FLOW)/cts.odb,$(ROUTER_FLOW),$(ROUTER_RESIZE_SCRIPT),$(ROUTER_SETTINGS)))
$(eval $(call layout_stage,router,scan_hold,$(ROUTER_FLOW)/resize.odb,$(ROUTER_FLOW),$(ROUTER_SCAN_HOLD_SCRIPT),$(ROUTER_SETTINGS)))
$(eval $(call layout_stage,router,route,$(ROUTER_FLOW)/scan_hold.odb,$(ROUTER_FLOW),$(ROUTER_ROUTE_SCRIPT),$(ROUTER_SETTINGS)))
$(eval $(call layout_stage,router,eco,$(ROUTER_FLOW)/route.odb,$(ROUTER_FLOW),$(ROUTER_ECO_SCRIPT),$(ROUTER_SETTINGS)))
$(ROUTER_FLOW)/budgets.odb: export TILE_SDC = $(TILE_SDC_FILE)
$(eval $(call layout_stage,router,budgets,$(ROUTER_FLOW)/eco.odb,$(ROUTER_FLOW),$(ROUTER_BUDGETS_SCRIPT),$(ROUTER_SETTINGS) $(TILE_SDC_FILE)))
$(eval $(call layout_stage,router,spares,$(ROUTER_FLOW)/budgets.odb,$(ROUTER_FLOW),$(ROUTER_SPARES_SCRIPT),$(SPARE_FLOW) $(ROUTER_SETTINGS)))
$(eval $(call layout_stage,router,finish,$(ROUTER_FLOW)/spares.odb,$(ROUTER_FLOW),$(ROUTER_FINISH_SCRIPT),$(ROUTER_SETTINGS)))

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

# Views of the tile: LEF, Liberty at SS, TT and FF, each corner in a session of its own, and netlist
TILE_VIEW_LIBS := $(foreach corner,SS TT FF,$(TILE_VIEWS)/port_tile_$(corner).lib)
$(TILE_VIEW_LIBS): export DESIGN = port_tile
$(TILE_VIEW_LIBS): export STAGE_INPUT = $(TILE_FLOW)/finish.odb
$(TILE_VIEW_LIBS): export SDC = $(TILE_SDC_FILE)
$(TILE_VIEW_LIBS): export FLOW_DIR = flow
$(TILE_VIEW_LIBS): export VIEW_DIR = $(TILE_VIEWS)
$(TILE_VIEWS)/port_tile_%.lib: $(TILE_FLOW)/finish.odb flow/port_tile/views.tcl $(TILE_SDC_FILE)
	$(call layout,flow/port_tile/views.tcl,$(TILE_VIEWS)/views_$*.log,CORNER=$*)

# The abstract and netlist come from the slow corner's session
$(TILE_VIEWS)/port_tile.lef $(TILE_VIEWS)/port_tile.v: $(TILE_VIEWS)/port_tile_SS.lib
	@test -s $@ || { echo "views: $@ was not written by the slow corner's view session"; exit 1; }

port_tile-views: $(TILE_VIEW_LIBS) $(TILE_VIEWS)/port_tile.lef $(TILE_VIEWS)/port_tile.v
port_tile-gds: $(TILE_FLOW)/final.gds
router-gds: $(ROUTER_FLOW)/final.gds
release: port_tile-synth port_tile-gds port_tile-views router-synth router-gds
.PHONY: port_tile-views port_tile-gds router-gds release

# Picture of a layout
%.png: export FLOW_DIR = flow
%.png: %.def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(call picture,flow/common/picture.tcl,$*.picture.log)

PICTURE_RESOLUTION ?= 0.1
$(ROUTER_FLOW)/%.png: PICTURE_LEFS = $(abspath $(TILE_VIEWS)/port_tile.lef)
$(ROUTER_FLOW)/%.png: PICTURE_RESOLUTION = 0.25

# CI: the tile of the release through its first global placement and
# chains, held to its constraints and supplies, then proved equal to rtl/
EQ_DIR = $(realpath $(BUILD))/eq/port_tile

ci-flow: export DESIGN = port_tile
ci-flow: export STAGE_INPUT = $(TILE_FLOW)/stitch.odb
ci-flow: export SDC = $(TILE_SDC_FILE)
ci-flow: export STAGE_OUTPUT = $(TILE_FLOW)/check
ci-flow: export FLOW_DIR = flow
ci-flow: $(TILE_FLOW)/stitch.odb
	$(call layout,flow/common/check_stage.tcl,$(TILE_FLOW)/check_stage.log)
	grep -E '^check:' $(TILE_FLOW)/check_stage.log
	if grep -E 'STA-[0-9]+\] .* not found' $(TILE_FLOW)/check_stage.log; then \
	  echo "check: sdc FAIL a constraint matches nothing"; exit 1; fi
	echo "check: sdc pass every constraint matches"
	$(call equivalence,port_tile,$(EQ_DIR),$(abspath $<),$(TILE_RTL),,$(TILE_SYNTH)/stages)
.PHONY: ci-flow

# Sign-off: both levels built from rtl/, each judged one at a time, then the
# project's own checks and the hand-off views
SIGNOFF_CHECKS ?=
SIGNOFF_FLAGS ?=
signoff: release $(TILE_FLOW)/finish.def $(ROUTER_FLOW)/finish.def $(SIGNOFF_CHECKS)
	@failed=""; \
	signoff run signoff/port_tile.toml $(SIGNOFF_FLAGS) || failed="$$failed port_tile"; \
	signoff run signoff/router.toml $(SIGNOFF_FLAGS) || failed="$$failed router"; \
	$(MAKE) --no-print-directory -k router-checks || failed="$$failed router-checks"; \
	$(MAKE) --no-print-directory bench-host-cycle || failed="$$failed bench-host-cycle"; \
	$(MAKE) --no-print-directory check-bumps || failed="$$failed check-bumps"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: both levels, the checks and the hand-off views pass"
.PHONY: signoff

help:
	@echo "release $(subst _,.,$(RELEASE)), from rtl/: release port_tile-synth router-synth port_tile-views port_tile-gds router-gds,"
	@echo "         port_tile-STAGE for STAGE in floorplan scan pdn global_place stitch place cts resize route eco spares inside links finish,"
	@echo "         router-STAGE for STAGE in floorplan scan pdn global_place stitch place cts resize scan_hold route eco budgets spares finish"
	@echo "         (each stage's script is TILE_STAGE_SCRIPT or ROUTER_STAGE_SCRIPT, such as TILE_CTS_SCRIPT)"
	@echo "         router-abstract grid-report handoff signoff"
	@echo "checks:  router-checks (check-flat-timing check-clock check-slvt check-floorplan check-ir check-scan check-reset"
	@echo "         check-tile-budgets check-tile-references), check-cases, check-bumps"
	@echo "other:   ci-flow tool-versions model model-cycle model-fabric bench bench-fault bench-extra"
	@echo "         bench-levels (the bench of the router's own ready level at DEPTH 6 and 3, and its bad cases),"
	@echo "         bench-host-cycle (its host_cycle run, the host cycle of one router, run by signoff)"
	@echo "         bench-seeds (the link-rate workload on seeds 1 to 200, BENCH_SEED_JOBS at a time, summary in $(SEED_SUMMARY))"
	@echo "         DEPTH=N port_tile-synth builds a trial FIFO depth of the tile"
	@echo "power:   power-breakdown power-breakdown-bad, on this build's sign-off netlists or on POWER_BUILD=DIR's"
.PHONY: help
