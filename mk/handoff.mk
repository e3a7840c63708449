# Hand-off views of both levels

# This file is read before the Makefile's own folders and before router.mk,
# so its rule lines name their folders from BUILD alone.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LEVELS := port_tile router
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_RAILS := VDD VSS
HANDOFF_SIGNOFF := $(BUILD)/signoff
HANDOFF_CHECKS := $(BUILD)/checks

# Layouts and tile views of the release that is handed off
HANDOFF_FLOW_port_tile := $(BUILD)/flow/port_tile_$(RELEASE)
HANDOFF_FLOW_router := $(BUILD)/flow/router_$(RELEASE)
TILE_VIEW_DIR := $(BUILD)/views/port_tile_$(RELEASE)
HANDOFF_SDC_port_tile := constraints/port_tile_$(RELEASE).sdc
HANDOFF_SDC_router := constraints/router.sdc
ROUTER_VIEW_DIR ?= $(BUILD)/views/router

# Router abstract, timing models and netlist, each corner in a session of its own
ROUTER_OWN_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(ROUTER_VIEW_DIR)/router_$(corner).lib)

$(ROUTER_OWN_LIBS): export DESIGN = router
$(ROUTER_OWN_LIBS): export STAGE_INPUT = $(HANDOFF_FLOW_router)/finish.odb
$(ROUTER_OWN_LIBS): export SDC = constraints/router.sdc
$(ROUTER_OWN_LIBS): export FLOW_DIR = flow
$(ROUTER_OWN_LIBS): export TILE_LIB_DIR = $(TILE_VIEW_DIR)
$(ROUTER_OWN_LIBS): export VIEW_DIR = $(ROUTER_VIEW_DIR)
$(ROUTER_VIEW_DIR)/router_%.lib: $(HANDOFF_FLOW_router)/finish.odb $(TILE_VIEW_DIR)/port_tile_%.lib \
    flow/router/views.tcl flow/router/load.tcl flow/router/settings.tcl constraints/router.sdc
	$(call layout,flow/router/views.tcl,$(ROUTER_VIEW_DIR)/views_$*.log,CORNER=$*)

# The abstract and netlist come from the slow corner's session
$(ROUTER_VIEW_DIR)/router.lef $(ROUTER_VIEW_DIR)/router.v: $(ROUTER_VIEW_DIR)/router_SS.lib
	@test -s $@ || { echo "handoff: $@ was not written by the slow corner's view session"; exit 1; }

router-abstract: $(ROUTER_OWN_LIBS) $(ROUTER_VIEW_DIR)/router.lef $(ROUTER_VIEW_DIR)/router.v
.PHONY: router-abstract

# The bumps are those that the power grid stage of the handed-off top writes
$(HANDOFF_FLOW_router)/bumps.csv: $(HANDOFF_FLOW_router)/pdn.odb
	@test -s $@ || { echo "handoff: $@ was not written by the power grid stage"; exit 1; }

# Sign-off's netlist, parasitics, mode-resolved constraints and drop files.
# No rule makes them but a whole sign-off run, so a missing file, or one
# older than the layout it was judged on, stops the hand-off here.
signoff_products = layout/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),parasitics/$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),timing/$(mode)/$(corner)/effective.sdc)) \
  $(foreach rail,$(HANDOFF_RAILS),ir/$(rail).voltage.csv)

define signoff_product_rule
$(addprefix $(HANDOFF_SIGNOFF)/$(1)/,$(signoff_products)): $(HANDOFF_FLOW_$(1))/finish.def
	@if [ -f $$@ ]; then echo "handoff: $$@ is older than $$<, so sign-off has not judged this layout of $(1) (make signoff)"; \
	  else echo "handoff: $$@ is missing, so no whole sign-off run of $(1) has finished (make signoff)"; fi; exit 1
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call signoff_product_rule,$(level))))

# Grid report of each level, read from its final database
GRID_REPORTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CHECKS)/grid/$(level).rpt)

$(HANDOFF_CHECKS)/grid/router.rpt: $(HANDOFF_FLOW_router)/bumps.csv
$(HANDOFF_CHECKS)/grid/router.rpt: export GRID_BUMPS = $(HANDOFF_FLOW_router)/bumps.csv
$(HANDOFF_CHECKS)/grid/port_tile.rpt: $(HANDOFF_FLOW_port_tile)/finish.odb
$(HANDOFF_CHECKS)/grid/router.rpt: $(HANDOFF_FLOW_router)/finish.odb
$(HANDOFF_CHECKS)/grid/%.rpt: scripts/grid_report.tcl
	@mkdir -p $(@D)
	GRID_LEVEL=$* GRID_DATABASE=$(HANDOFF_FLOW_$*)/finish.odb GRID_REPORT=$@ $(ROUTER_TCL) scripts/grid_report.tcl > $(@:.rpt=.log) 2>&1 \
	  || { tail -20 $(@:.rpt=.log); exit 1; }
	grep '^grid:' $(@:.rpt=.log)

grid-report: $(GRID_REPORTS)
.PHONY: grid-report

# IR maps of both levels, drawn by the drop check from sign-off's drop files
HANDOFF_IR_MAPS := $(foreach level,$(HANDOFF_LEVELS),$(foreach rail,$(HANDOFF_RAILS),$(HANDOFF_CHECKS)/ir/$(level)_$(rail).png))

$(HANDOFF_IR_MAPS) &: $(foreach level,$(HANDOFF_LEVELS),$(foreach rail,$(HANDOFF_RAILS),$(HANDOFF_SIGNOFF)/$(level)/ir/$(rail).voltage.csv)) \
    scripts/ir_maps.py
	$(MAKE) --no-print-directory check-ir CHECKS=$(HANDOFF_CHECKS)

# Copy one file into a level's hand-off folder
#   $(call handoff_copy,LEVEL,NAME,SOURCE)
define handoff_copy
$(HANDOFF_DIR)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES_$(1) += $(HANDOFF_DIR)/$(1)/$(2)
HANDOFF_SOURCES += $(1)|$(2)|$(3)
endef

handoff_view_dir = $(if $(filter router,$(1)),$(ROUTER_VIEW_DIR),$(TILE_VIEW_DIR))

define handoff_level
$(call handoff_copy,$(1),$(1).gds,$(HANDOFF_FLOW_$(1))/final.gds)
$(call handoff_copy,$(1),$(1).lef,$(call handoff_view_dir,$(1))/$(1).lef)
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(1),$(1)_$(corner).lib,$(call handoff_view_dir,$(1))/$(1)_$(corner).lib)
$(call handoff_copy,$(1),$(1)_$(corner).spef,$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(corner).spef)
)
$(call handoff_copy,$(1),$(1).v,$(HANDOFF_SIGNOFF)/$(1)/layout/final.v)
$(call handoff_copy,$(1),$(1).sdc,$(HANDOFF_SDC_$(1)))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(1),$(1)_$(mode)_$(corner).sdc,$(HANDOFF_SIGNOFF)/$(1)/timing/$(mode)/$(corner)/effective.sdc)
))
$(call handoff_copy,$(1),grid.rst,doc/grid.rst)
$(call handoff_copy,$(1),$(1)_grid.rpt,$(HANDOFF_CHECKS)/grid/$(1).rpt)
$(foreach rail,$(HANDOFF_RAILS),$(call handoff_copy,$(1),$(1)_$(rail)_ir.png,$(HANDOFF_CHECKS)/ir/$(1)_$(rail).png)
)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# List every file of a level with its checksum, once all are in place
define handoff_sums
$(HANDOFF_DIR)/$(1)/SHA256SUMS: $$(HANDOFF_FILES_$(1))
	cd $$(@D) && sha256sum $$(notdir $$^) > $$(@F)
	@echo "handoff: $$(words $$^) files of $(1) in $$(@D)"
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sums,$(level))))

# The sign-off run of a level is the last one that runs/runs.csv records,
# unless HANDOFF_RUN_port_tile or HANDOFF_RUN_router names it
handoff_run = $(or $(HANDOFF_RUN_$(1)),$(shell awk -F, '$$3 == "$(1)" && $$4 ~ /^signoff/ && $$4 !~ /stopped/ {run = $$1} END {print run}' runs/runs.csv))

# List every hand-off file with its size and what made it: the sign-off run
# for sign-off's products, the last commit of a committed file, and the
# checked-out commit for what make built from it. A missing or empty file,
# or a level without a sign-off run or verdict, stops the hand-off.
HANDOFF_MANIFEST := $(HANDOFF_DIR)/MANIFEST
$(HANDOFF_MANIFEST): $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/SHA256SUMS) runs/runs.csv
	@commit=$$(git rev-parse --short HEAD) || { echo "handoff: no commit to name, not a checkout"; exit 1; }; \
	if ! git diff --quiet HEAD --; then commit="$$commit+changes"; fi; \
	$(foreach level,$(HANDOFF_LEVELS),run_$(level)="$(call handoff_run,$(level))"; \
	verdict_$(level)=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(HANDOFF_SIGNOFF)/$(level)/report.json); \
	if [ -z "$$run_$(level)" ] || [ -z "$$verdict_$(level)" ]; then \
	  echo "handoff: no sign-off run or verdict of $(level) (runs/runs.csv, $(HANDOFF_SIGNOFF)/$(level)/report.json)"; exit 1; fi;) \
	{ echo "# Hand-off files of Essexite-RTR, written by make handoff at commit $$commit"; \
	  echo "# sign-off runs:$(foreach level,$(HANDOFF_LEVELS), $(level) $$run_$(level) ($$verdict_$(level)))"; \
	  printf '%-32s %12s  %s\n' file bytes "made by"; \
	  for entry in $(foreach entry,$(HANDOFF_SOURCES),'$(entry)') $(foreach level,$(HANDOFF_LEVELS),'$(level)|SHA256SUMS|make handoff'); do \
	    IFS='|' read -r level name source <<< "$$entry"; \
	    file=$(HANDOFF_DIR)/$$level/$$name; \
	    if [ ! -s $$file ]; then echo "handoff: $$file is missing or empty" >&2; exit 1; fi; \
	    run=run_$$level; \
	    case $$source in \
	      $(HANDOFF_SIGNOFF)/*) made="sign-off run $${!run}, $$source";; \
	      "make handoff") made="make handoff at $$commit";; \
	      *) if git ls-files --error-unmatch $$source > /dev/null 2>&1; then \
	           made="commit $$(git log -1 --format=%h -- $$source)$$(git diff --quiet HEAD -- $$source || echo +changes), $$source"; \
	         else made="build at $$commit, $$source"; fi;; \
	    esac; \
	    printf '%-32s %12d  %s\n' $$level/$$name $$(stat -c %s $$file) "$$made"; \
	  done; } > $@
	@echo "handoff: $$(($$(wc -l < $@) - 3)) files listed in $@"

handoff: $(HANDOFF_MANIFEST)
.PHONY: handoff

# Committed layout pictures of both levels, for the README and the documents
doc/images/port_tile.png: $(HANDOFF_FLOW_port_tile)/finish.def flow/common/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=0.15 \
	  $(call picture,flow/common/picture.tcl,$(HANDOFF_FLOW_port_tile)/doc_picture.log)

doc/images/router.png: $(HANDOFF_FLOW_router)/finish.def flow/common/picture.tcl $(TILE_VIEW_DIR)/port_tile.lef
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=0.5 PICTURE_LEFS=$(abspath $(TILE_VIEW_DIR)/port_tile.lef) \
	  $(call picture,flow/common/picture.tcl,$(HANDOFF_FLOW_router)/doc_picture.log)

pictures: doc/images/port_tile.png doc/images/router.png
.PHONY: pictures

# Committed copies of the IR maps that make check-ir draws
ir-pictures:
	mkdir -p doc/images/ir
	cp $(BUILD)/checks/ir/port_tile_VDD.png $(BUILD)/checks/ir/port_tile_VSS.png \
	  $(BUILD)/checks/ir/router_VDD.png $(BUILD)/checks/ir/router_VSS.png doc/images/ir/
.PHONY: ir-pictures
