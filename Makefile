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

# RTL of each level
RTL_PACKAGE ?= rtl/router_pkg.sv
TILE_RTL = $(RTL_PACKAGE) rtl/clock_gate.sv rtl/input_unit.sv rtl/route_unit.sv rtl/output_unit.sv rtl/port_tile.sv
ROUTER_RTL = $(TILE_RTL) rtl/vc_allocator.sv rtl/switch_allocator.sv rtl/config_decoder.sv \
  rtl/port_counters.sv rtl/spine.sv rtl/router.sv

# A trial FIFO depth builds from a copy of the package in build/, under its own name
ifneq ($(DEPTH),)
VARIANT := _depth$(DEPTH)
RTL_PACKAGE := $(BUILD)/variants/depth$(DEPTH)/router_pkg.sv
$(RTL_PACKAGE): rtl/router_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(localparam int DEPTH = )[0-9]+;/\1$(DEPTH);/' $< > $@
	grep -q 'localparam int DEPTH = $(DEPTH);' $@
endif

# Write a hash of a stage's inputs, touching the file only when the hash changes,
# so a stage reruns when the content of its inputs changes and never on time alone
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo 'settings: $(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

FORCE:
.PHONY: FORCE

# Release 1.1's RTL is a copy of rtl/ with the patches in eco/ applied, since
# rtl/ stays as release 1.0 was built from it. The copy is rewritten only when
# the content of the RTL or of a patch changes.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_DIR := $(BUILD)/eco/rtl
ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(sort $(wildcard rtl/*.sv)))

$(STAMPS)/eco_rtl.hash: FORCE
	$(call hash_inputs,$(sort $(wildcard rtl/*.sv)) $(ECO_PATCHES),)

# Patch a fresh copy beside the old one and swap it in only when every patch
# applies exactly, so that a failed patch stops make and leaves no half-patched RTL
$(ECO_RTL) &: $(STAMPS)/eco_rtl.hash
	rm -rf $(BUILD)/eco/new
	mkdir -p $(BUILD)/eco/new/rtl
	cp rtl/*.sv $(BUILD)/eco/new/rtl/
	for patch in $(ECO_PATCHES); do \
	  files=$$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $$patch); \
	  for file in $$files; do \
	    [ -f $$file ] && [[ $$file == rtl/*.sv ]] || { echo "eco: $$patch patches $$file, which is not in rtl/"; exit 1; }; \
	  done; \
	  echo "eco: applying $$patch to $$(echo $$files)"; \
	  (cd $(BUILD)/eco/new && patch -p1 -f -s --fuzz=0 --no-backup-if-mismatch -r - < $(CURDIR)/$$patch) \
	    || { echo "eco: $$patch does not apply to rtl/"; exit 1; }; \
	done
	rm -rf $(ECO_RTL_DIR)
	mv $(BUILD)/eco/new/rtl $(ECO_RTL_DIR)
	rmdir $(BUILD)/eco/new

eco-rtl: $(ECO_RTL)
.PHONY: eco-rtl

# Synthesis
TILE_SYNTH := $(BUILD)/synth/port_tile$(VARIANT)
ROUTER_SYNTH := $(BUILD)/synth/router
SYNTH_SOURCES := tools/synth.tcl flow/common/cells.tcl

$(STAMPS)/port_tile$(VARIANT).synth.hash: FORCE | $(RTL_PACKAGE)
	$(call hash_inputs,$(TILE_RTL) $(SYNTH_SOURCES) constraints/port_tile.sdc,$(DEPTH))

$(TILE_SYNTH)/synth.v: $(STAMPS)/port_tile$(VARIANT).synth.hash
	$(call synthesize,port_tile,$(TILE_SYNTH),$(TILE_RTL),constraints/port_tile.sdc,)

$(STAMPS)/router.synth.hash: FORCE
	$(call hash_inputs,$(ROUTER_RTL) $(SYNTH_SOURCES) constraints/router.sdc,)

$(ROUTER_SYNTH)/synth.v: $(STAMPS)/router.synth.hash
	$(call synthesize,router,$(ROUTER_SYNTH),$(ROUTER_RTL),constraints/router.sdc,port_tile)

port_tile-synth: $(TILE_SYNTH)/synth.v
router-synth: $(ROUTER_SYNTH)/synth.v
.PHONY: port_tile-synth router-synth

# Layout stages, one Tcl script each, with a database and DEF checkpoint after each
LAYOUT_STAGES := floorplan scan pdn global_place stitch place cts route eco finish
# Levels whose routed database gets an ECO stage ahead of finish
ECO_LEVELS := router
COMMON_FLOW := flow/common/load.tcl flow/common/cells.tcl $(LAYOUT_TOOL_FILES)

# Settings of a level: its Tcl files other than the stage scripts
level_settings = $(filter-out $(foreach stage,$(LAYOUT_STAGES) views,flow/$(1)/$(stage).tcl),$(wildcard flow/$(1)/*.tcl))

# $(call layout_stage,LEVEL,STAGE,INPUT,FOLDER)
define layout_stage
$(STAMPS)/$(notdir $(4)).$(2).hash: FORCE | $(3)
	$$(call hash_inputs,$(3) $(COMMON_FLOW) $$(call level_settings,$(1)) flow/$(1)/$(2).tcl constraints/$(1).sdc,)

$(4)/$(2).odb: export DESIGN = $(1)
$(4)/$(2).odb: export STAGE_INPUT = $(3)
$(4)/$(2).odb: export STAGE_OUTPUT = $(4)/$(2)
$(4)/$(2).odb: export SDC = constraints/$(1).sdc
$(4)/$(2).odb: export FLOW_DIR = flow
$(4)/$(2).odb: $(STAMPS)/$(notdir $(4)).$(2).hash
	@echo "layout: $(notdir $(4)) $(2)"
	$$(call layout,flow/$(1)/$(2).tcl,$(4)/$(2).log)

$(1)-$(2): $(4)/$(2).odb
.PHONY: $(1)-$(2)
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

TILE_FLOW := $(BUILD)/flow/port_tile$(VARIANT)
ROUTER_FLOW := $(BUILD)/flow/router
$(eval $(call layout_level,port_tile,$(TILE_SYNTH)/synth.v,$(TILE_FLOW)))
$(eval $(call layout_level,router,$(ROUTER_SYNTH)/synth.v,$(ROUTER_FLOW)))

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
	cd $(@D) && klayout -zz -rd design_name=$(firstword $(subst _depth, ,$*)) -rd in_def=finish.def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= -rd out_file=final.gds -rd tech_file=$(abspath $(@D)/klayout.lyt) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	if grep -q 'Macro not found in LEF' $(@D)/gds.log; then grep -m 5 'Macro not found' $(@D)/gds.log; exit 1; fi

# Views of the tile: LEF, Liberty at SS, TT and FF, each corner in a session of its own, and netlist
VIEW_DIR := $(BUILD)/views/port_tile$(VARIANT)
TILE_VIEWS := $(foreach corner,SS TT FF,$(VIEW_DIR)/port_tile_$(corner).lib)

$(TILE_VIEWS): export DESIGN = port_tile
$(TILE_VIEWS): export STAGE_INPUT = $(TILE_FLOW)/finish.odb
$(TILE_VIEWS): export SDC = constraints/port_tile.sdc
$(TILE_VIEWS): export FLOW_DIR = flow
$(TILE_VIEWS): export VIEW_DIR := $(VIEW_DIR)
$(VIEW_DIR)/port_tile_%.lib: $(TILE_FLOW)/finish.odb flow/port_tile/views.tcl constraints/port_tile.sdc
	$(call layout,flow/port_tile/views.tcl,$(VIEW_DIR)/views_$*.log,CORNER=$*)

port_tile-views: $(TILE_VIEWS)
port_tile-gds: $(TILE_FLOW)/final.gds
router-gds: $(ROUTER_FLOW)/final.gds
.PHONY: port_tile-views port_tile-gds router-gds

# Picture of a layout
%.png: export FLOW_DIR = flow
%.png: %.def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(call picture,flow/common/picture.tcl,$*.picture.log)

PICTURE_RESOLUTION ?= 0.1
$(BUILD)/flow/router/%.png: PICTURE_LEFS = $(abspath $(BUILD)/views/port_tile/port_tile.lef)
$(BUILD)/flow/router/%.png: PICTURE_RESOLUTION = 0.25

# CI: the tile through its first global placement and chains, held to its
# constraints and supplies, then proved equal to the RTL
EQ_DIR = $(realpath $(BUILD))/eq/port_tile$(VARIANT)

ci-flow: export DESIGN = port_tile
ci-flow: export STAGE_INPUT = $(TILE_FLOW)/stitch.odb
ci-flow: export SDC = constraints/port_tile.sdc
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

# Sign-off: every level built to GDS and views, judged one at a time, then
# the project's own checks and the hand-off views
SIGNOFF_CHECKS ?=
SIGNOFF_FLAGS ?=
signoff: port_tile-gds port_tile-views router-gds $(SIGNOFF_CHECKS)
	@failed=""; \
	signoff run signoff/port_tile.toml $(SIGNOFF_FLAGS) || failed="$$failed port_tile"; \
	signoff run signoff/router.toml $(SIGNOFF_FLAGS) || failed="$$failed router"; \
	$(MAKE) --no-print-directory -k router-checks || failed="$$failed router-checks"; \
	$(MAKE) --no-print-directory check-bumps || failed="$$failed check-bumps"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: both levels, the checks and the hand-off views pass"
.PHONY: signoff

help:
	@echo "targets: port_tile-synth router-synth, LEVEL-STAGE for STAGE in $(LAYOUT_STAGES),"
	@echo "         port_tile-views port_tile-gds router-gds router-abstract grid-report handoff"
	@echo "         ci-flow signoff tool-versions model model-cycle model-fabric bench"
	@echo "         eco-rtl writes release 1.1's RTL, rtl/ with the patches in eco/, to $(ECO_RTL_DIR)"
	@echo "         DEPTH=N port_tile-synth builds a trial FIFO depth"
	@echo "         loop-trials loop-bench loop-request synthesize, size, simulate and place the credit loop trials"
.PHONY: help
