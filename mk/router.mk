# Router level and the project's own checks

include tools/router_tools.mk
PYTHON ?= python3

# Tile views and GDS of each release of the top. Release 1.0's top is
# synthesized and laid out against release 1.0's tile, release 1.1's ECO
# stage times it again against release 1.1's tile, and release 1.2's spare
# stage against the tile with its spares, which release 1.3 keeps. Release
# 1.4's top is synthesized and laid out against release 1.4's tile as its
# loop stage balanced it, and signed off against the final tile's views.
#   $(call router_tiles,FOLDER,TILE_VIEWS,TILE_GDS)
define router_tiles
$(1)/%.odb: export TILE_LEF = $(2)/port_tile.lef
$(1)/%.odb: export TILE_LIB_DIR = $(2)
$(1)/%.odb: export ROUTER_OUT = $(1)

# Merge the tile's GDS into the top's
$(1)/final.gds: $(3)
$(1)/final.gds: private GDS_CELLS += $(abspath $(3))
$(1)/klayout.lyt: $(2)/port_tile.lef
$(1)/klayout.lyt: private GDS_LEFS += $(2)/port_tile.lef
endef

ROUTER_TILE_VIEWS := $(BUILD)/views/port_tile
ROUTER_TILE_LEF := $(ROUTER_TILE_VIEWS)/port_tile.lef
ROUTER_TILE_LIBS := $(foreach corner,SS TT FF,$(ROUTER_TILE_VIEWS)/port_tile_$(corner).lib)
ROUTER_LAYOUT_TILE_VIEWS := $(BUILD)/views/port_tile_balanced
ROUTER_LAYOUT_TILE_LEF := $(ROUTER_LAYOUT_TILE_VIEWS)/port_tile.lef
ROUTER_LAYOUT_TILE_LIBS := $(foreach corner,SS TT FF,$(ROUTER_LAYOUT_TILE_VIEWS)/port_tile_$(corner).lib)
ROUTER_1_2_TILE_VIEWS := $(BUILD)/views/port_tile_1_2
ROUTER_1_2_TILE_LEF := $(ROUTER_1_2_TILE_VIEWS)/port_tile.lef
ROUTER_1_2_TILE_LIBS := $(foreach corner,SS TT FF,$(ROUTER_1_2_TILE_VIEWS)/port_tile_$(corner).lib)
ROUTER_1_1_TILE_VIEWS := $(BUILD)/views/port_tile_1_1
ROUTER_1_1_TILE_LEF := $(ROUTER_1_1_TILE_VIEWS)/port_tile.lef
ROUTER_1_1_TILE_LIBS := $(foreach corner,SS TT FF,$(ROUTER_1_1_TILE_VIEWS)/port_tile_$(corner).lib)
ROUTER_1_0_TILE_VIEWS := $(BUILD)/views/port_tile_1_0
ROUTER_1_0_TILE_LEF := $(ROUTER_1_0_TILE_VIEWS)/port_tile.lef
ROUTER_1_0_TILE_LIBS := $(foreach corner,SS TT FF,$(ROUTER_1_0_TILE_VIEWS)/port_tile_$(corner).lib)

$(eval $(call router_tiles,$(BUILD)/flow/router_1_0,$(ROUTER_1_0_TILE_VIEWS),$(BUILD)/flow/port_tile_1_0/final.gds))
$(eval $(call router_tiles,$(BUILD)/flow/router_1_1,$(ROUTER_1_1_TILE_VIEWS),$(BUILD)/flow/port_tile_1_1/final.gds))
$(eval $(call router_tiles,$(BUILD)/flow/router_1_2,$(ROUTER_1_2_TILE_VIEWS),$(BUILD)/flow/port_tile_1_2/final.gds))
$(eval $(call router_tiles,$(BUILD)/flow/router_1_3,$(ROUTER_1_2_TILE_VIEWS),$(BUILD)/flow/port_tile_1_2/final.gds))

# Release 1.4's top is laid out against the views of the tile as its loop
# stage balanced it, and its GDS takes the final tile's GDS and abstract
$(BUILD)/flow/router/%.odb: export TILE_LEF = $(ROUTER_LAYOUT_TILE_LEF)
$(BUILD)/flow/router/%.odb: export TILE_LIB_DIR = $(ROUTER_LAYOUT_TILE_VIEWS)
$(BUILD)/flow/router/%.odb: export ROUTER_OUT = $(BUILD)/flow/router
$(BUILD)/flow/router/final.gds: $(BUILD)/flow/port_tile/final.gds
$(BUILD)/flow/router/final.gds: private GDS_CELLS += $(abspath $(BUILD)/flow/port_tile/final.gds)
$(BUILD)/flow/router/klayout.lyt: $(ROUTER_TILE_LEF)
$(BUILD)/flow/router/klayout.lyt: private GDS_LEFS += $(ROUTER_TILE_LEF)

$(BUILD)/synth/router_1_0/synth.v: $(ROUTER_1_0_TILE_VIEWS)/port_tile_SS.lib
$(BUILD)/synth/router_1_0/synth.v: private export SYNTH_BOX_LIBS = $(ROUTER_1_0_TILE_VIEWS)/port_tile_SS.lib
$(BUILD)/flow/router_1_0/floorplan.odb: $(ROUTER_1_0_TILE_LEF) $(ROUTER_1_0_TILE_LIBS)

# Release 1.3's top is synthesized against the tile that it keeps, release 1.2's
$(BUILD)/synth/router_1_3/synth.v: $(ROUTER_1_2_TILE_VIEWS)/port_tile_SS.lib
$(BUILD)/synth/router_1_3/synth.v: private export SYNTH_BOX_LIBS = $(ROUTER_1_2_TILE_VIEWS)/port_tile_SS.lib

$(BUILD)/synth/router/synth.v: $(ROUTER_LAYOUT_TILE_VIEWS)/port_tile_SS.lib
$(BUILD)/synth/router/synth.v: private export SYNTH_BOX_LIBS = $(ROUTER_LAYOUT_TILE_VIEWS)/port_tile_SS.lib

# Release 1.5's top is synthesized, laid out and signed off against the
# final tile's views, and its GDS takes the final tile's GDS
ROUTER_1_5_TILE_VIEWS := $(BUILD)/views/port_tile_1_5
ROUTER_1_5_TILE_LEF := $(ROUTER_1_5_TILE_VIEWS)/port_tile.lef
ROUTER_1_5_TILE_LIBS := $(foreach corner,SS TT FF,$(ROUTER_1_5_TILE_VIEWS)/port_tile_$(corner).lib)
$(eval $(call router_tiles,$(BUILD)/flow/router_1_5,$(ROUTER_1_5_TILE_VIEWS),$(BUILD)/flow/port_tile_1_5/final.gds))
$(BUILD)/synth/router_1_5/synth.v: private export SYNTH_BOX_LIBS = $(ROUTER_1_5_TILE_VIEWS)/port_tile_SS.lib

router-views: $(ROUTER_TILE_LEF) $(ROUTER_TILE_LIBS)
.PHONY: router-views

# Final netlists and parasitics of both levels, as sign-off writes them
SIGNOFF_OUT := $(BUILD)/signoff
CHECKS := $(BUILD)/checks
CHECK_INPUTS = TOP_NETLIST=$(SIGNOFF_OUT)/router/layout/final.v TILE_NETLIST=$(SIGNOFF_OUT)/port_tile/layout/final.v \
  TOP_SPEF_DIR=$(SIGNOFF_OUT)/router/parasitics TILE_SPEF_DIR=$(SIGNOFF_OUT)/port_tile/parasitics \
  ROUTER_SDC=constraints/router.sdc
NETLISTS = --top-netlist $(SIGNOFF_OUT)/router/layout/final.v --tile-netlist $(SIGNOFF_OUT)/port_tile/layout/final.v

# Spares that a metal-only change wires in, which the scan checks take as
# chain flops. Release 1.4 uses none. A run on release 1.3 passes
# USED_SPARES=flow/router/metal_eco_spares.tsv.
USED_SPARES ?= none

# Flat timing of both levels in each mode at the slow and fast corners,
# held to release 1.4's floors of 40 ps of setup at SS and 5 ps of hold at FF
FLAT_SETUP_FLOOR_SS := 40
FLAT_HOLD_FLOOR_FF := 5

check-flat-timing:
	@mkdir -p $(CHECKS)
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  echo "== flat timing $$mode $$corner"; \
	  setup_floor=0; hold_floor=0; \
	  if [ $$corner = SS ]; then setup_floor=$(FLAT_SETUP_FLOOR_SS); else hold_floor=$(FLAT_HOLD_FLOOR_FF); fi; \
	  $(CHECK_INPUTS) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS) \
	    CHECK_SETUP_FLOOR=$$setup_floor CHECK_HOLD_FLOOR=$$hold_floor \
	    $(ROUTER_TCL) scripts/flat_timing.tcl | tee $(CHECKS)/flat_timing_$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

# Clock insertion and skew over both levels at every corner
check-clock:
	@mkdir -p $(CHECKS)
	@status=0; for corner in SS TT FF; do \
	  echo "== clock $$corner"; \
	  $(CHECK_INPUTS) CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS) \
	    $(ROUTER_TCL) scripts/clock_tree.tcl | tee $(CHECKS)/clock_$$corner.log || status=1; \
	done; exit $$status

check-slvt:
	$(PYTHON) scripts/slvt_share.py port_tile=$(SIGNOFF_OUT)/port_tile/layout/final.v router=$(SIGNOFF_OUT)/router/layout/final.v

# Floorplan and chains of each level, on release 1.5's final layout or, with
# CHECK_STAGE=placed, on its placed one, which has no spares yet. Release
# 1.3's final layouts are checked with CHECK_TILE_FLOW=$(BUILD)/flow/port_tile_1_2
# CHECK_ROUTER_FLOW=$(BUILD)/flow/router_1_3 CHECK_TILE_VIEWS=$(BUILD)/views/port_tile_1_2
# and its USED_SPARES.
CHECK_STAGE ?= final
CHECK_DEF_STAGE = $(if $(filter final,$(CHECK_STAGE)),finish,place)
CHECK_TILE_FLOW ?= $(BUILD)/flow/port_tile_1_5
CHECK_ROUTER_FLOW ?= $(BUILD)/flow/router_1_5
CHECK_TILE_VIEWS ?= $(BUILD)/views/port_tile_1_5
CHECK_SPARES = $(if $(filter final,$(CHECK_STAGE)),$(USED_SPARES),none)
check-floorplan:
	@mkdir -p $(CHECKS)
	@status=0; for level in port_tile router; do \
	  echo "== floorplan $$level"; \
	  if [ $$level = router ]; then flow=$(CHECK_ROUTER_FLOW); chains=36; else flow=$(CHECK_TILE_FLOW); chains=4; fi; \
	  CHECK_LEVEL=$$level CHECK_STAGE=$(CHECK_STAGE) CHECK_DEF=$$flow/$(CHECK_DEF_STAGE).def \
	    TILE_LEF=$(CHECK_TILE_VIEWS)/port_tile.lef CHECK_CHAINS=$$chains CHECK_USED_SPARES=$(CHECK_SPARES) \
	    $(ROUTER_TCL) scripts/floorplan_check.tcl | tee $(CHECKS)/floorplan_$$level.log || status=1; \
	done; exit $$status

check-ir:
	$(PYTHON) scripts/ir_maps.py --tile $(SIGNOFF_OUT)/port_tile/ir --top $(SIGNOFF_OUT)/router/ir --out $(CHECKS)/ir

check-scan:
	$(PYTHON) scripts/scan_shift.py $(NETLISTS) --used-spares $(USED_SPARES) --out $(CHECKS)/scan

# Reset of the RTL and of the synthesis and final netlists of both levels,
# each from unknown and from random register values. Each netlist is held to
# the RTL's registers, and each random start to the values that the start
# from unknowns leaves known. The RTL and its synthesis are release 1.4's
# unless the variables name others.
RESET_RTL_DIR ?= rtl
RESET_TILE_SYNTH ?= $(BUILD)/synth/port_tile/synth.v
RESET_TOP_SYNTH ?= $(BUILD)/synth/router/synth.v
RESET_SEED := 1
RESET_TABLE := $(CHECKS)/reset_rtl/registers.tsv

#   $(call reset_runs,NAME,INPUTS,TABLE)
define reset_runs
	echo "== reset $(1) from unknown values"; \
	$(PYTHON) scripts/reset_check.py $(2) $(if $(3),--expect $(3)) --out $(CHECKS)/reset_$(1) || status=1; \
	echo "== reset $(1) from random values"; \
	$(PYTHON) scripts/reset_check.py $(2) --start random:$(RESET_SEED) --expect $(CHECKS)/reset_$(1)/registers.tsv \
	  --out $(CHECKS)/reset_$(1)_random || status=1;
endef

check-reset: $(patsubst rtl/%,$(RESET_RTL_DIR)/%,$(wildcard rtl/*.sv))
	@status=0; \
	$(call reset_runs,rtl,--rtl $(RESET_RTL_DIR),) \
	$(call reset_runs,synth,--tile-netlist $(RESET_TILE_SYNTH) --top-netlist $(RESET_TOP_SYNTH),$(RESET_TABLE)) \
	$(call reset_runs,final,$(NETLISTS),$(RESET_TABLE)) \
	exit $$status

router-checks: check-flat-timing check-clock check-slvt check-floorplan check-ir check-scan check-reset \
  check-tile-budgets check-tile-references
.PHONY: check-flat-timing check-clock check-slvt check-floorplan check-ir check-scan check-reset router-checks

# A testbench of the checks, from SIM_LIST, with SIM_TOP as its top
router-sim:
	$(ROUTER_SIM)
.PHONY: router-sim

# Run every check on its bad input under tests/cases, and fail unless each one fails with its own message
CASES := tests/cases
CASE_OUT := $(CHECKS)/cases
define expect_failure
	@echo "== case $(1)"
	@mkdir -p $(CASE_OUT)
	@if $(2) > $(CASE_OUT)/$(1).log 2>&1; then cat $(CASE_OUT)/$(1).log; echo "case $(1): passed a bad input"; exit 1; fi
	@grep -- '$(3)' $(CASE_OUT)/$(1).log || { cat $(CASE_OUT)/$(1).log; echo "case $(1): failed without '$(3)'"; exit 1; }
endef
FLAT_CASE = TOP_NETLIST=$(CASES)/check_flat/router/final.v TILE_NETLIST=$(CASES)/check_flat/port_tile/final.v \
  TOP_SPEF_DIR=$(CASES)/check_flat/router TILE_SPEF_DIR=$(CASES)/check_flat/port_tile \
  ROUTER_SDC=$(CASES)/check_flat/router.sdc CHECK_OUT=$(CASE_OUT)
FLOORPLAN_USED_CASE = CHECK_LEVEL=router CHECK_DEF=$(CASES)/check_floorplan_used/router.def \
  TILE_LEF=$(CASES)/check_floorplan_used/port_tile.lef CHECK_CHAINS=2 \
  CHECK_USED_SPARES=$(CASES)/check_floorplan_used/metal_eco_spares.tsv $(ROUTER_TCL) scripts/floorplan_check.tcl
SCAN_USED_CASE = $(PYTHON) scripts/scan_shift.py --top-netlist $(CASES)/check_scan_used/router.v \
  --tile-netlist $(CASES)/check_scan_spare/port_tile.v --used-spares $(CASES)/check_scan_used/metal_eco_spares.tsv \
  --out $(CASE_OUT)/scan_used

# A copy of the reset check's RTL with one bank's clock gate enable stripped
# of its reset term
#   $(call reset_case_rtl,NAME,PATCH)
define reset_case_rtl
	@rm -rf $(CASE_OUT)/$(1)/rtl
	@mkdir -p $(CASE_OUT)/$(1)/rtl
	@cp $(RESET_RTL_DIR)/*.sv $(CASE_OUT)/$(1)/rtl/
	@patch -d $(CASE_OUT)/$(1)/rtl -p1 -f -s --fuzz=0 --no-backup-if-mismatch -r - < $(2) \
	  || { echo "case $(1): $(2) does not apply to $(RESET_RTL_DIR)"; exit 1; }
endef

check-cases: $(patsubst rtl/%,$(RESET_RTL_DIR)/%,$(wildcard rtl/*.sv)) check-cases-budgets check-cases-references
	$(call expect_failure,flat_timing,$(FLAT_CASE) $(ROUTER_TCL) scripts/flat_timing.tcl,FAIL: flat timing misses)
	$(call expect_failure,clock_tree,$(FLAT_CASE) $(ROUTER_TCL) scripts/clock_tree.tcl,FAIL: tile clock pins spread)
	$(call expect_failure,slvt_share,$(PYTHON) scripts/slvt_share.py port_tile=$(CASES)/check_slvt/port_tile.v,FAIL: port_tile SLVT share)
	$(call expect_failure,floorplan_tile,CHECK_LEVEL=port_tile CHECK_DEF=$(CASES)/check_floorplan/port_tile.def \
	  $(ROUTER_TCL) scripts/floorplan_check.tcl,FAIL: link pin rx_data)
	$(call expect_failure,floorplan_top,CHECK_LEVEL=router CHECK_DEF=$(CASES)/check_floorplan/router.def \
	  TILE_LEF=$(CASES)/check_floorplan/port_tile.lef CHECK_USED_SPARES=none $(ROUTER_TCL) scripts/floorplan_check.tcl,FAIL: channel of 20.00 um)
	$(call expect_failure,floorplan_spare,CHECK_LEVEL=port_tile CHECK_STAGE=placed CHECK_CHAINS=1 \
	  CHECK_DEF=$(CASES)/check_floorplan/port_tile_spare.def $(ROUTER_TCL) scripts/floorplan_check.tcl,FAIL: spare spare_g01_00 has SE on scan_en)
	$(call expect_failure,floorplan_used_enable,$(FLOORPLAN_USED_CASE),FAIL: used spare spare_g15_00 has SE on spare_g15_tie)
	$(call expect_failure,floorplan_used_input,$(FLOORPLAN_USED_CASE),FAIL: used spare spare_g16_00 is on no chain)
	$(call expect_failure,ir_maps,$(PYTHON) scripts/ir_maps.py --tile $(CASES)/check_ir/port_tile --top $(CASES)/check_ir/router \
	  --out $(CASE_OUT)/ir,FAIL: VDD drops)
	$(call expect_failure,scan_shift,$(PYTHON) scripts/scan_shift.py --top-netlist $(CASES)/check_scan/router.v \
	  --tile-netlist $(CASES)/check_scan/port_tile.v --used-spares none --out $(CASE_OUT)/scan,FAIL: chain 3:)
	$(call expect_failure,scan_spare,$(PYTHON) scripts/scan_shift.py --top-netlist $(CASES)/check_scan_spare/router.v \
	  --tile-netlist $(CASES)/check_scan_spare/port_tile.v --used-spares none --out $(CASE_OUT)/scan_spare,FAIL: spare spare_g01_00 in router has SE on scan_en)
	$(call expect_failure,scan_used_enable,$(SCAN_USED_CASE),FAIL: used spare spare_g15_00 in router has SE on spare_g15_tie)
	$(call expect_failure,scan_used_input,$(SCAN_USED_CASE),FAIL: used spare spare_g16_00 in router has SI on spare_g16_tie)
	$(call expect_failure,reset,$(PYTHON) scripts/reset_check.py --top-netlist $(CASES)/check_reset/router.v \
	  --tile-netlist $(CASES)/check_reset/port_tile.v --out $(CASE_OUT)/reset,FAIL: a control output is unknown)
	$(call reset_case_rtl,reset_fifo_gate,$(CASES)/check_reset/fifo_gate_without_reset.patch)
	$(call expect_failure,reset_fifo_gate,$(PYTHON) scripts/reset_check.py --rtl $(CASE_OUT)/reset_fifo_gate/rtl \
	  --out $(CASE_OUT)/reset_fifo_gate,unknown u_tile\*\.u_input\.g_vc\[0\]\.g_entry\[0\]\.data_q:)
	$(call reset_case_rtl,reset_table_gate,$(CASES)/check_reset/table_gate_without_reset.patch)
	$(call expect_failure,reset_table_gate,$(PYTHON) scripts/reset_check.py --rtl $(CASE_OUT)/reset_table_gate/rtl \
	  --start random:$(RESET_SEED) --out $(CASE_OUT)/reset_table_gate,nonzero u_tile\*\.u_route\.g_row\[0\]\.row_q:)
	@$(MASK_PYTHON) tests/cases/check_masks/make_layouts.py $(CASE_OUT)/masks
	$(call expect_failure,masks,$(MASK_PYTHON) scripts/mask_diff.py $(CASE_OUT)/masks/start.gds $(CASE_OUT)/masks/base.gds,FAIL: base layer 7/0)
	@echo "== case masks_metal, a metal change alone that must pass"
	@$(MASK_PYTHON) scripts/mask_diff.py $(CASE_OUT)/masks/start.gds $(CASE_OUT)/masks/metal.gds > $(CASE_OUT)/masks_metal.log 2>&1 \
	  || { cat $(CASE_OUT)/masks_metal.log; echo "case masks_metal: failed a metal change"; exit 1; }
	@grep '^PASS' $(CASE_OUT)/masks_metal.log
	$(call expect_failure,release_changed,$(MAKE) --no-print-directory check-release-1-3 \
	  RELEASE_1_3_SUMS=$(CASES)/check_release/changed.sha256 RELEASE_1_3_ROOT=$(CASES)/check_release/files,router_1_3/finish.def: FAILED)
	$(call expect_failure,release_missing,$(MAKE) --no-print-directory check-release-1-3 \
	  RELEASE_1_3_SUMS=$(CASES)/check_release/missing.sha256 RELEASE_1_3_ROOT=$(CASES)/check_release/files,router_1_3/synth.v: FAILED open or read)
	@echo "== case release_same, equal files that must pass"
	@$(MAKE) --no-print-directory check-release-1-3 RELEASE_1_3_SUMS=$(CASES)/check_release/same.sha256 \
	  RELEASE_1_3_ROOT=$(CASES)/check_release/files > $(CASE_OUT)/release_same.log 2>&1 \
	  || { cat $(CASE_OUT)/release_same.log; echo "case release_same: failed equal files"; exit 1; }
	@grep '^release 1.3:' $(CASE_OUT)/release_same.log
	$(call expect_failure,release_1_4_changed,$(MAKE) --no-print-directory check-release-1-4 \
	  RELEASE_1_4_SUMS=$(CASES)/check_release/changed_1_4.sha256 RELEASE_1_4_ROOT=$(CASES)/check_release/files,port_tile_balanced/finish.def: FAILED)
	$(call expect_failure,release_1_4_missing,$(MAKE) --no-print-directory check-release-1-4 \
	  RELEASE_1_4_SUMS=$(CASES)/check_release/missing_1_4.sha256 RELEASE_1_4_ROOT=$(CASES)/check_release/files,synth/router/synth.v: FAILED open or read)
	@echo "== case release_1_4_same, equal files that must pass"
	@$(MAKE) --no-print-directory check-release-1-4 RELEASE_1_4_SUMS=$(CASES)/check_release/same_1_4.sha256 \
	  RELEASE_1_4_ROOT=$(CASES)/check_release/files > $(CASE_OUT)/release_1_4_same.log 2>&1 \
	  || { cat $(CASE_OUT)/release_1_4_same.log; echo "case release_1_4_same: failed equal files"; exit 1; }
	@grep '^release 1.4:' $(CASE_OUT)/release_1_4_same.log
	@echo "check-cases: every check failed on its bad input"
.PHONY: check-cases

# Masks that change from release 1.2 to release 1.3, which must be metal and
# via layers alone
MASK_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
check-masks:
	@mkdir -p $(CHECKS)
	$(MASK_PYTHON) scripts/mask_diff.py $(BUILD)/flow/router_1_2/final.gds $(BUILD)/flow/router_1_3/final.gds | tee $(CHECKS)/masks.log

# Release 1.1 against release 1.2, where cells were added, must fail on base layers
check-masks-1-1:
	$(call expect_failure,masks_1_1,$(MASK_PYTHON) scripts/mask_diff.py $(BUILD)/flow/router_1_1/final.gds \
	  $(BUILD)/flow/router_1_2/final.gds,FAIL: base layer)

mask-checks: check-masks check-masks-1-1
.PHONY: check-masks check-masks-1-1 mask-checks

# A release rebuilt byte for byte against the sums of its release build. The
# sums name build/, which stands for ROOT here. A missing file fails as a
# changed one does. Keep the checks free of prerequisites, because make must
# never rebuild the files that they compare.
#   $(call check_release,RELEASE,SUMS,ROOT)
define check_release
	@echo "== release $(1) against $(2)"
	@if grep -v '^#' $(2) | sed 's|  build/|  $(3)/|' | sha256sum --check --strict --quiet; then \
	  echo "release $(1): $$(grep -cv '^#' $(2)) files equal to $(2)"; \
	else echo "FAIL: release $(1) differs from $(2)"; exit 1; fi
endef

# Release 1.3: its netlists, final DEFs and tile views against those of run
# router_28
RELEASE_1_3_SUMS ?= runs/router_28.sha256
RELEASE_1_3_ROOT ?= $(BUILD)
check-release-1-3:
	$(call check_release,1.3,$(RELEASE_1_3_SUMS),$(RELEASE_1_3_ROOT))

# Write the sums from release 1.3's release build of commit 52a2663
RELEASE_1_3_BUILD ?=
release-1-3-sums:
	@test -n "$(RELEASE_1_3_BUILD)" || { echo "release-1-3-sums: RELEASE_1_3_BUILD names no build folder"; exit 1; }
	$(PYTHON) scripts/release_sums.py $(RELEASE_1_3_BUILD) --release 1.3 --out $(RELEASE_1_3_SUMS)

# Release 1.4: its netlists, final DEFs and tile views, the balanced tile's
# among them, against those of run router_35
RELEASE_1_4_SUMS ?= runs/router_35.sha256
RELEASE_1_4_ROOT ?= $(BUILD)
check-release-1-4:
	$(call check_release,1.4,$(RELEASE_1_4_SUMS),$(RELEASE_1_4_ROOT))

# Write the sums from release 1.4's release build of commit 0271701
RELEASE_1_4_BUILD ?=
release-1-4-sums:
	@test -n "$(RELEASE_1_4_BUILD)" || { echo "release-1-4-sums: RELEASE_1_4_BUILD names no build folder"; exit 1; }
	$(PYTHON) scripts/release_sums.py $(RELEASE_1_4_BUILD) --release 1.4 --out $(RELEASE_1_4_SUMS)

.PHONY: check-release-1-3 release-1-3-sums check-release-1-4 release-1-4-sums
