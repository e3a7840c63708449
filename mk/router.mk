# Router level and the project's own checks

include tools/router_tools.mk
PYTHON ?= python3

# The top is synthesized, laid out and signed off against the final tile's
# views, and its GDS takes the final tile's GDS
ROUTER_TILE_VIEWS := $(BUILD)/views/port_tile_$(RELEASE)
ROUTER_TILE_LEF := $(ROUTER_TILE_VIEWS)/port_tile.lef
ROUTER_TILE_LIBS := $(foreach corner,SS TT FF,$(ROUTER_TILE_VIEWS)/port_tile_$(corner).lib)
ROUTER_TILE_GDS := $(BUILD)/flow/port_tile_$(RELEASE)/final.gds

$(BUILD)/flow/router_$(RELEASE)/%.odb: export TILE_LEF = $(ROUTER_TILE_LEF)
$(BUILD)/flow/router_$(RELEASE)/%.odb: export TILE_LIB_DIR = $(ROUTER_TILE_VIEWS)
$(BUILD)/flow/router_$(RELEASE)/%.odb: export ROUTER_OUT = $(BUILD)/flow/router_$(RELEASE)
$(BUILD)/synth/router_$(RELEASE)/synth.v: private export SYNTH_BOX_LIBS = $(ROUTER_TILE_VIEWS)/port_tile_SS.lib

# Merge the tile's GDS into the top's
$(BUILD)/flow/router_$(RELEASE)/final.gds: $(ROUTER_TILE_GDS)
$(BUILD)/flow/router_$(RELEASE)/final.gds: private GDS_CELLS += $(abspath $(ROUTER_TILE_GDS))
$(BUILD)/flow/router_$(RELEASE)/klayout.lyt: $(ROUTER_TILE_LEF)
$(BUILD)/flow/router_$(RELEASE)/klayout.lyt: private GDS_LEFS += $(ROUTER_TILE_LEF)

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
# chain flops. The release uses none.
USED_SPARES ?= none

# Flat timing of both levels in each mode at the slow and fast corners,
# held to floors of 40 ps of setup at SS and 5 ps of hold at FF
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

# Floorplan and chains of each level, on the final layout or, with
# CHECK_STAGE=placed, on the placed one, which has no spares yet
CHECK_STAGE ?= final
CHECK_DEF_STAGE = $(if $(filter final,$(CHECK_STAGE)),finish,place)
CHECK_TILE_FLOW ?= $(BUILD)/flow/port_tile_$(RELEASE)
CHECK_ROUTER_FLOW ?= $(BUILD)/flow/router_$(RELEASE)
CHECK_TILE_VIEWS ?= $(BUILD)/views/port_tile_$(RELEASE)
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
# from unknowns leaves known. The RTL and its synthesis are the
# release's unless the variables name others.
RESET_RTL_DIR ?= rtl
RESET_TILE_SYNTH ?= $(BUILD)/synth/port_tile_$(RELEASE)/synth.v
RESET_TOP_SYNTH ?= $(BUILD)/synth/router_$(RELEASE)/synth.v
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
	@echo "check-cases: every check failed on its bad input"
.PHONY: check-cases
