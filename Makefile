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

# RTL of each level. Release 1.0 is frozen in rtl/ and make rebuilds its
# layouts from it, as the start of release 1.1's ECO.
TILE_SOURCES := router_pkg.sv clock_gate.sv input_unit.sv route_unit.sv output_unit.sv port_tile.sv
ROUTER_SOURCES := $(TILE_SOURCES) vc_allocator.sv switch_allocator.sv config_decoder.sv \
  port_counters.sv spine.sv router.sv
TILE_RTL := $(addprefix rtl/,$(TILE_SOURCES))
ROUTER_RTL := $(addprefix rtl/,$(ROUTER_SOURCES))

# RTL and fault patches of the later releases are copies of rtl/ and
# tests/faults/ with patches from eco/ applied, since both stay as release 1.0
# was built and tested from them. Releases 1.1 and 1.2 take the tile's patches
# alone (release 1.2 changed no function), release 1.3 every patch in eco/.
# A copy is rewritten only when the content of the RTL, of a fault patch or of
# one of its patches changes.
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tests/faults/*.patch))
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_1_2_PATCHES := $(sort $(wildcard eco/port_tile_*.patch))
ECO_RTL_DIR := $(BUILD)/eco/rtl
ECO_TESTS_DIR := $(BUILD)/eco/tests
ECO_1_2_RTL_DIR := $(BUILD)/eco/rtl_1_2
ECO_1_2_TESTS_DIR := $(BUILD)/eco/tests_1_2
ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(filter rtl/%,$(ECO_SOURCES)))
ECO_FAULTS := $(patsubst tests/%,$(ECO_TESTS_DIR)/%,$(filter tests/%,$(ECO_SOURCES)))
ECO_1_2_RTL := $(patsubst rtl/%,$(ECO_1_2_RTL_DIR)/%,$(filter rtl/%,$(ECO_SOURCES)))
ECO_1_2_FAULTS := $(patsubst tests/%,$(ECO_1_2_TESTS_DIR)/%,$(filter tests/%,$(ECO_SOURCES)))

# Patch fresh copies in a folder of their own and swap them in only when
# every patch applies exactly, so that a failed patch stops make and leaves
# nothing half patched
#   $(call eco_copy,RELEASE,PATCHES,WORK,RTL_FOLDER,TESTS_FOLDER)
define eco_copy
	rm -rf $(3)
	mkdir -p $(3)/rtl $(3)/tests/faults
	cp rtl/*.sv $(3)/rtl/
	cp tests/faults/*.patch $(3)/tests/faults/
	for patch in $(2); do \
	  files=$$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $$patch); \
	  for file in $$files; do \
	    [ -f $$file ] && [[ $$file == rtl/*.sv || $$file == tests/faults/*.patch ]] \
	      || { echo "eco: $$patch patches $$file, which is neither in rtl/ nor a fault patch"; exit 1; }; \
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

$(STAMPS)/eco_rtl.hash: FORCE
	$(call hash_inputs,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO_RTL) $(ECO_FAULTS) &: $(STAMPS)/eco_rtl.hash
	$(call eco_copy,1.3,$(ECO_PATCHES),$(BUILD)/eco/new,$(ECO_RTL_DIR),$(ECO_TESTS_DIR))

$(STAMPS)/eco_rtl_1_2.hash: FORCE
	$(call hash_inputs,$(ECO_SOURCES) $(ECO_1_2_PATCHES),)

$(ECO_1_2_RTL) $(ECO_1_2_FAULTS) &: $(STAMPS)/eco_rtl_1_2.hash
	$(call eco_copy,1.2,$(ECO_1_2_PATCHES),$(BUILD)/eco/new_1_2,$(ECO_1_2_RTL_DIR),$(ECO_1_2_TESTS_DIR))

eco-rtl: $(ECO_RTL) $(ECO_FAULTS) $(ECO_1_2_RTL) $(ECO_1_2_FAULTS)
.PHONY: eco-rtl

# The tile's RTL of releases 1.1 to 1.3, which the tile's patches alone
# change, is read from release 1.3's copy, the one that the design files name.
# A trial FIFO depth builds from a copy of its package in build/, under its
# own name.
ECO_PACKAGE := $(ECO_RTL_DIR)/router_pkg.sv
ifneq ($(DEPTH),)
VARIANT := _depth$(DEPTH)
ECO_PACKAGE := $(BUILD)/variants/depth$(DEPTH)/router_pkg.sv
$(ECO_PACKAGE): $(ECO_RTL_DIR)/router_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(localparam int DEPTH = )[0-9]+;/\1$(DEPTH);/' $< > $@
	grep -q 'localparam int DEPTH = $(DEPTH);' $@
endif
ECO_TILE_RTL := $(ECO_PACKAGE) $(addprefix $(ECO_RTL_DIR)/,$(filter-out router_pkg.sv,$(TILE_SOURCES)))

ECO_ROUTER_RTL := $(addprefix $(ECO_RTL_DIR)/,$(ROUTER_SOURCES))

# Synthesis of release 1.0's tile and top, of release 1.1's tile, which
# releases 1.2 and 1.3 keep, and of release 1.3's top. Releases 1.1 and 1.2
# keep release 1.0's top logic. Release 1.3's top is synthesized only as the
# reference that its metal-only change is proved against, and is never laid
# out.
TILE_1_0_SYNTH := $(BUILD)/synth/port_tile_1_0
ROUTER_1_0_SYNTH := $(BUILD)/synth/router_1_0
TILE_SYNTH := $(BUILD)/synth/port_tile$(VARIANT)
ROUTER_1_3_SYNTH := $(BUILD)/synth/router_1_3
SYNTH_SOURCES := tools/synth.tcl flow/common/cells.tcl

$(STAMPS)/port_tile_1_0.synth.hash: FORCE
	$(call hash_inputs,$(TILE_RTL) $(SYNTH_SOURCES) constraints/port_tile.sdc,)

$(TILE_1_0_SYNTH)/synth.v: $(STAMPS)/port_tile_1_0.synth.hash
	$(call synthesize,port_tile,$(TILE_1_0_SYNTH),$(TILE_RTL),constraints/port_tile.sdc,)

$(STAMPS)/router_1_0.synth.hash: FORCE
	$(call hash_inputs,$(ROUTER_RTL) $(SYNTH_SOURCES) constraints/router.sdc,)

$(ROUTER_1_0_SYNTH)/synth.v: $(STAMPS)/router_1_0.synth.hash
	$(call synthesize,router,$(ROUTER_1_0_SYNTH),$(ROUTER_RTL),constraints/router.sdc,port_tile)

$(STAMPS)/port_tile$(VARIANT).synth.hash: FORCE | $(ECO_TILE_RTL)
	$(call hash_inputs,$(ECO_TILE_RTL) $(SYNTH_SOURCES) constraints/port_tile.sdc,$(DEPTH))

$(TILE_SYNTH)/synth.v: $(STAMPS)/port_tile$(VARIANT).synth.hash
	$(call synthesize,port_tile,$(TILE_SYNTH),$(ECO_TILE_RTL),constraints/port_tile.sdc,)

$(STAMPS)/router_1_3.synth.hash: FORCE | $(ECO_ROUTER_RTL)
	$(call hash_inputs,$(ECO_ROUTER_RTL) $(SYNTH_SOURCES) constraints/router.sdc,)

$(ROUTER_1_3_SYNTH)/synth.v: $(STAMPS)/router_1_3.synth.hash
	$(call synthesize,router,$(ROUTER_1_3_SYNTH),$(ECO_ROUTER_RTL),constraints/router.sdc,port_tile)

port_tile_1_0-synth: $(TILE_1_0_SYNTH)/synth.v
router_1_0-synth: $(ROUTER_1_0_SYNTH)/synth.v
port_tile-synth: $(TILE_SYNTH)/synth.v
router_1_3-synth: $(ROUTER_1_3_SYNTH)/synth.v
.PHONY: port_tile_1_0-synth router_1_0-synth port_tile-synth router_1_3-synth

# Layout stages, one Tcl script each, with a database and DEF checkpoint after each
LAYOUT_STAGES := floorplan scan pdn global_place stitch place cts route eco finish
# Levels whose routed database gets an ECO stage ahead of finish
ECO_LEVELS := router
COMMON_FLOW := flow/common/load.tcl flow/common/cells.tcl $(LAYOUT_TOOL_FILES)

# Settings of a level: its Tcl files other than the stage scripts. A change of
# release 1.1's own stage scripts must leave release 1.0's stages as they are.
STAGE_SCRIPTS := $(LAYOUT_STAGES) tile_eco eco_finish spares metal_eco metal_finish views
level_settings = $(filter-out $(foreach stage,$(STAGE_SCRIPTS),flow/$(1)/$(stage).tcl),$(wildcard flow/$(1)/*.tcl))

# $(call layout_stage,LEVEL,STAGE,INPUT,FOLDER[,SCRIPT[,MORE_INPUTS]])
define layout_stage
$(STAMPS)/$(notdir $(4)).$(2).hash: FORCE | $(3) $(6)
	$$(call hash_inputs,$(3) $(6) $(COMMON_FLOW) $$(call level_settings,$(1)) $(or $(5),flow/$(1)/$(2).tcl) constraints/$(1).sdc,)

$(4)/$(2).odb: export DESIGN = $(1)
$(4)/$(2).odb: export STAGE_INPUT = $(3)
$(4)/$(2).odb: export STAGE_OUTPUT = $(4)/$(2)
$(4)/$(2).odb: export SDC = constraints/$(1).sdc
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
TILE_FLOW := $(BUILD)/flow/port_tile
ROUTER_1_2_FLOW := $(BUILD)/flow/router_1_2
$(eval $(call layout_stage,port_tile,spares,$(TILE_1_1_FLOW)/finish.odb,$(TILE_FLOW),,$(SPARE_FLOW)))
$(eval $(call layout_stage,port_tile,finish,$(TILE_FLOW)/spares.odb,$(TILE_FLOW),flow/port_tile/eco_finish.tcl))
$(eval $(call layout_stage,router,spares,$(ROUTER_1_1_FLOW)/finish.odb,$(ROUTER_1_2_FLOW),,$(SPARE_FLOW) $(ROUTER_TILE_LEF) $(ROUTER_TILE_LIBS)))
$(eval $(call layout_stage,router,finish,$(ROUTER_1_2_FLOW)/spares.odb,$(ROUTER_1_2_FLOW)))

# Release 1.3, a metal-only change on release 1.2's final top that wires
# spare cells in, from the list of spares that it uses, then the final
# checks, with the fill left as release 1.2 placed it
ROUTER_FLOW := $(BUILD)/flow/router
$(eval $(call layout_stage,router,metal_eco,$(ROUTER_1_2_FLOW)/finish.odb,$(ROUTER_FLOW),,flow/router/metal_eco_spares.tsv))
$(eval $(call layout_stage,router,finish,$(ROUTER_FLOW)/metal_eco.odb,$(ROUTER_FLOW),flow/router/metal_finish.tcl))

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
#   $(call tile_views,FLOW,VIEWS)
define tile_views
$(foreach corner,SS TT FF,$(2)/port_tile_$(corner).lib): export DESIGN = port_tile
$(foreach corner,SS TT FF,$(2)/port_tile_$(corner).lib): export STAGE_INPUT = $(1)/finish.odb
$(foreach corner,SS TT FF,$(2)/port_tile_$(corner).lib): export SDC = constraints/port_tile.sdc
$(foreach corner,SS TT FF,$(2)/port_tile_$(corner).lib): export FLOW_DIR = flow
$(foreach corner,SS TT FF,$(2)/port_tile_$(corner).lib): export VIEW_DIR = $(2)
$(2)/port_tile_%.lib: $(1)/finish.odb flow/port_tile/views.tcl constraints/port_tile.sdc
	$$(call layout,flow/port_tile/views.tcl,$(2)/views_$$*.log,CORNER=$$*)

# The abstract and netlist come from the slow corner's session
$(2)/port_tile.lef $(2)/port_tile.v: $(2)/port_tile_SS.lib
	@test -s $$@ || { echo "views: $$@ was not written by the slow corner's view session"; exit 1; }

$(notdir $(2))-views: $(foreach corner,SS TT FF,$(2)/port_tile_$(corner).lib) $(2)/port_tile.lef $(2)/port_tile.v
.PHONY: $(notdir $(2))-views
endef

TILE_1_0_VIEWS := $(BUILD)/views/port_tile_1_0
TILE_1_1_VIEWS := $(BUILD)/views/port_tile_1_1
VIEW_DIR := $(BUILD)/views/port_tile
$(eval $(call tile_views,$(TILE_1_0_FLOW),$(TILE_1_0_VIEWS)))
$(eval $(call tile_views,$(TILE_1_1_FLOW),$(TILE_1_1_VIEWS)))
$(eval $(call tile_views,$(TILE_FLOW),$(VIEW_DIR)))

port_tile_1_0-gds: $(TILE_1_0_FLOW)/final.gds
router_1_0-gds: $(ROUTER_1_0_FLOW)/final.gds
port_tile_1_1-gds: $(TILE_1_1_FLOW)/final.gds
router_1_1-gds: $(ROUTER_1_1_FLOW)/final.gds
port_tile-gds: $(TILE_FLOW)/final.gds
router_1_2-gds: $(ROUTER_1_2_FLOW)/final.gds
router-gds: $(ROUTER_FLOW)/final.gds
.PHONY: port_tile_1_0-gds router_1_0-gds port_tile_1_1-gds router_1_1-gds port_tile-gds router_1_2-gds router-gds

# Release 1.0 as built and signed off, the start of release 1.1
release_1_0: port_tile_1_0-gds port_tile_1_0-views router_1_0-gds
.PHONY: release_1_0

# Release 1.1 as built and signed off, the start of release 1.2
release_1_1: port_tile-synth port_tile_1_1-gds port_tile_1_1-views router_1_1-gds
.PHONY: release_1_1

# Release 1.2 as built and signed off, the start of release 1.3, whose tile
# it is too
release_1_2: port_tile-synth port_tile-gds port_tile-views router_1_2-gds
.PHONY: release_1_2

# Picture of a layout
%.png: export FLOW_DIR = flow
%.png: %.def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(call picture,flow/common/picture.tcl,$*.picture.log)

PICTURE_RESOLUTION ?= 0.1
$(BUILD)/flow/router/%.png: PICTURE_LEFS = $(abspath $(VIEW_DIR)/port_tile.lef)
$(BUILD)/flow/router_1_2/%.png: PICTURE_LEFS = $(abspath $(VIEW_DIR)/port_tile.lef)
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
	$(call equivalence,port_tile,$(EQ_DIR),$(abspath $<),$(TILE_RTL),,$(TILE_1_0_SYNTH)/stages)
.PHONY: ci-flow

# Sign-off: release 1.0 of both levels rebuilt, release 1.1's ECO stages on
# it, release 1.2's spare stages on that, and release 1.3's metal-only stage
# on release 1.2's top, with release 1.3's RTL and the top's synthesis from
# it. Each level of release 1.3 is judged one at a time (the tile is release
# 1.2's), then the project's own checks and the hand-off views.
SIGNOFF_CHECKS ?=
SIGNOFF_FLAGS ?=
signoff: release_1_0 release_1_1 release_1_2 $(TILE_1_1_FLOW)/finish.def $(ROUTER_1_2_FLOW)/finish.def $(ECO_RTL) \
    router_1_3-synth router-gds $(SIGNOFF_CHECKS)
	@failed=""; \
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
	@echo "release 1.0, rebuilt from rtl/ as the start of release 1.1's ECO:"
	@echo "         release_1_0 port_tile_1_0-synth router_1_0-synth port_tile_1_0-views port_tile_1_0-gds router_1_0-gds,"
	@echo "         port_tile_1_0-STAGE for STAGE in $(filter-out eco,$(LAYOUT_STAGES)), router_1_0-STAGE for STAGE in $(LAYOUT_STAGES)"
	@echo "eco-rtl: rtl/ and tests/faults/ with the tile's patches in eco/ to $(ECO_1_2_RTL_DIR) and $(ECO_1_2_TESTS_DIR)"
	@echo "         (releases 1.1 and 1.2), and with every patch in eco/ to $(ECO_RTL_DIR) and $(ECO_TESTS_DIR) (release 1.3)"
	@echo "release 1.1, the start of release 1.2:"
	@echo "         release_1_1 port_tile-synth port_tile_1_1-eco port_tile_1_1-finish port_tile_1_1-views port_tile_1_1-gds"
	@echo "         router_1_1-eco router_1_1-finish router_1_1-gds"
	@echo "release 1.2, the start of release 1.3: release_1_2 port_tile-spares port_tile-finish port_tile-views port_tile-gds"
	@echo "         router_1_2-spares router_1_2-finish router_1_2-gds"
	@echo "release 1.3, with release 1.2's tile: router_1_3-synth router-metal_eco router-finish router-gds"
	@echo "         router-abstract grid-report handoff signoff"
	@echo "other:   ci-flow tool-versions model model-cycle model-fabric bench bench-fault (BENCH_RELEASE=1.0, 1.2 or 1.3)"
	@echo "         DEPTH=N port_tile-synth builds a trial FIFO depth of release 1.1's tile"
	@echo "power:   power-breakdown power-breakdown-bad, on this build's sign-off netlists or on POWER_BUILD=DIR's"
.PHONY: help
