# Credit loop trials

LOOP_DIR := $(BUILD)/loop
LOOP_BENCH_PATCHES := $(sort $(wildcard model/loop/bench_*.patch))
LOOP_PATCHES := $(filter-out $(LOOP_BENCH_PATCHES),$(sort $(wildcard model/loop/*.patch)))
LOOP_TRIALS := baseline $(basename $(notdir $(LOOP_PATCHES)))

# Trials that change the switch allocator, which is also synthesized alone
LOOP_ALLOCATOR_TRIALS := baseline \
  $(if $(LOOP_PATCHES),$(basename $(notdir $(shell grep -l '^+++ b/rtl/switch_allocator.sv' $(LOOP_PATCHES)))))

# The allocator's share of the loop, and that share less the 10 ps margin
# that a design needs to go forward
LOOP_SHARES := 330 320

LOOP_INPUTS := va_gnt sa_gnt xb_valid xb_sel xb_vc cfg_cmd_ready

.PHONY: loop-trials loop-bench loop-request

# Copy the RTL and the pipeline cycles and apply the trial's patch, which
# must apply exactly and may touch only these files
$(LOOP_DIR)/baseline/copy.stamp: $(wildcard rtl/*.sv) $(BENCH_PIPELINE)
	rm -rf $@ $(@D)/rtl $(@D)/tb
	mkdir -p $(@D)/rtl $(@D)/tb
	cp rtl/*.sv $(@D)/rtl/
	cp $(BENCH_PIPELINE) $(@D)/tb/
	touch $@

$(LOOP_DIR)/%/copy.stamp: model/loop/%.patch $(wildcard rtl/*.sv) $(BENCH_PIPELINE)
	rm -rf $@ $(@D)/rtl $(@D)/tb
	mkdir -p $(@D)/rtl $(@D)/tb
	cp rtl/*.sv $(@D)/rtl/
	cp $(BENCH_PIPELINE) $(@D)/tb/
	files=$$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $<); \
	test -n "$$files" || { echo "$<: no files to patch"; exit 1; }; \
	for file in $$files; do \
	  case $$file in \
	    rtl/*.sv|$(BENCH_PIPELINE)) ;; \
	    *) echo "$<: patches $$file, outside rtl/ and $(BENCH_PIPELINE)"; exit 1 ;; \
	  esac; \
	done
	cd $(@D) && patch -p1 -s --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$<
	touch $@

# Hash the trial's RTL, so that a change of the pipeline cycles alone
# leaves its synthesis as it is
$(LOOP_DIR)/%/rtl.hash: $(LOOP_DIR)/%/copy.stamp
	$(call hash_inputs,$(LOOP_DIR)/$*/rtl/*.sv,)

# Synthesize the port tile as port_tile-synth does
$(LOOP_DIR)/%/tile/synth.v: $(LOOP_DIR)/%/rtl.hash constraints/port_tile.sdc
	$(call synthesize,port_tile,$(LOOP_DIR)/$*/tile,$(addprefix $(LOOP_DIR)/$*/rtl/,$(notdir $(TILE_RTL))),constraints/port_tile.sdc,)

$(LOOP_DIR)/%/tile/figures.txt: $(LOOP_DIR)/%/tile/synth.v
	$(call synthesis_figures,$(@D),$(LOOP_INPUTS))

# Layout settings of the trials' tiles
$(LOOP_DIR)/%.odb $(LOOP_DIR)/%.request: LAYOUT_THREADS = $(THREADS)
$(LOOP_DIR)/%.odb $(LOOP_DIR)/%.request: export DESIGN = port_tile
$(LOOP_DIR)/%.odb $(LOOP_DIR)/%.request: export SDC = constraints/port_tile.sdc
$(LOOP_DIR)/%.odb $(LOOP_DIR)/%.request: export FLOW_DIR = flow

# Size the tile with the floorplan stage itself and keep its outline
$(LOOP_DIR)/%/floorplan.odb: $(LOOP_DIR)/%/tile/synth.v flow/port_tile/floorplan.tcl
	$(call layout,flow/port_tile/floorplan.tcl,$(LOOP_DIR)/$*/floorplan.log,STAGE_INPUT=$< STAGE_OUTPUT=$(LOOP_DIR)/$*/floorplan)

$(LOOP_DIR)/%/outline.txt: $(LOOP_DIR)/%/floorplan.odb
	sed -nE 's/^cells .* die ([0-9.]+) x ([0-9.]+) um$$/die \1 \2/p' $(LOOP_DIR)/$*/floorplan.log > $@
	test "$$(wc -l < $@)" -eq 1 || { echo "no die line in $(LOOP_DIR)/$*/floorplan.log"; exit 1; }

# Synthesize the switch allocator alone under each share
define loop_allocator
$(LOOP_DIR)/%/allocator$(1)/synth.v: export LOOP_SHARE = $(1)
$(LOOP_DIR)/%/allocator$(1)/synth.v: $(LOOP_DIR)/%/rtl.hash model/loop/switch_allocator.sdc
	$$(call synthesize,switch_allocator,$(LOOP_DIR)/$$*/allocator$(1),$(LOOP_DIR)/$$*/rtl/router_pkg.sv $(LOOP_DIR)/$$*/rtl/switch_allocator.sv,model/loop/switch_allocator.sdc,)

$(LOOP_DIR)/%/allocator$(1)/figures.txt: $(LOOP_DIR)/%/allocator$(1)/synth.v
	$$(call synthesis_figures,$$(@D),)
endef

$(foreach share,$(LOOP_SHARES),$(eval $(call loop_allocator,$(share))))

LOOP_RESULTS := $(foreach trial,$(LOOP_TRIALS),$(LOOP_DIR)/$(trial)/tile/figures.txt $(LOOP_DIR)/$(trial)/outline.txt) \
  $(foreach trial,$(LOOP_ALLOCATOR_TRIALS),$(foreach share,$(LOOP_SHARES),$(LOOP_DIR)/$(trial)/allocator$(share)/figures.txt))

# Keep the copies, netlists and layouts, which make would take for
# intermediate files of the pattern rules
.SECONDARY: $(foreach trial,$(LOOP_TRIALS),$(addprefix $(LOOP_DIR)/$(trial)/,copy.stamp rtl.hash tile/synth.v \
    $(addsuffix .odb,floorplan scan pdn global_place stitch place))) \
  $(foreach trial,$(LOOP_ALLOCATOR_TRIALS),$(foreach share,$(LOOP_SHARES),$(LOOP_DIR)/$(trial)/allocator$(share)/synth.v))

loop-trials: $(LOOP_RESULTS) model/loop/table.tcl
	tclsh model/loop/table.tcl $(LOOP_DIR) "$(LOOP_TRIALS)" "$(LOOP_ALLOCATOR_TRIALS)" "$(LOOP_SHARES)" | tee $(LOOP_DIR)/table.txt

# Take each trial through the layout stages up to placement
define loop_stage
$(LOOP_DIR)/%/$(1).odb: $(LOOP_DIR)/%/$(2).odb flow/port_tile/$(1).tcl
	$$(call layout,flow/port_tile/$(1).tcl,$(LOOP_DIR)/$$*/$(1).log,STAGE_INPUT=$$< STAGE_OUTPUT=$(LOOP_DIR)/$$*/$(1))
endef

$(eval $(call loop_stage,scan,floorplan))
$(eval $(call loop_stage,pdn,scan))
$(eval $(call loop_stage,global_place,pdn))
$(eval $(call loop_stage,stitch,global_place))
$(eval $(call loop_stage,place,stitch))

# Worst paths into the switch request registers: after the first placement
# with port buffers and design repair, before any timing repair, and after
# the place stage
$(LOOP_DIR)/%/buffered.request: $(LOOP_DIR)/%/stitch.odb model/loop/request_paths.tcl
	$(call layout,model/loop/request_paths.tcl,$(LOOP_DIR)/$*/buffered.log,STAGE_INPUT=$< REQUEST_BUFFER=1)
	sed -n 's/^request_slack //p' $(LOOP_DIR)/$*/buffered.log > $@
	test "$$(wc -l < $@)" -eq 3 || { echo "no request slacks in $(LOOP_DIR)/$*/buffered.log"; exit 1; }

$(LOOP_DIR)/%/placed.request: $(LOOP_DIR)/%/place.odb model/loop/request_paths.tcl
	$(call layout,model/loop/request_paths.tcl,$(LOOP_DIR)/$*/placed.log,STAGE_INPUT=$< REQUEST_BUFFER=0)
	sed -n 's/^request_slack //p' $(LOOP_DIR)/$*/placed.log > $@
	test "$$(wc -l < $@)" -eq 3 || { echo "no request slacks in $(LOOP_DIR)/$*/placed.log"; exit 1; }

LOOP_REQUEST_RESULTS := $(foreach trial,$(LOOP_TRIALS),$(LOOP_DIR)/$(trial)/buffered.request $(LOOP_DIR)/$(trial)/placed.request)

loop-request: $(LOOP_REQUEST_RESULTS)
	@printf '%-26s %-9s %-12s %8s  %s\n' trial layout from slack path
	@for trial in $(LOOP_TRIALS); do \
	  for stage in buffered placed; do \
	    while read -r from slack start end; do \
	      printf '%-26s %-9s %-12s %8.1f  %s to %s\n' $$trial $$stage $$from $$slack "$$start" "$$end"; \
	    done < $(LOOP_DIR)/$$trial/$$stage.request; \
	  done; \
	done | tee $(LOOP_DIR)/request.txt
	@printf '\n%-26s %12s %12s\n' trial "place worst" "place total" | tee -a $(LOOP_DIR)/request.txt
	@for trial in $(LOOP_TRIALS); do \
	  log=$(LOOP_DIR)/$$trial/place.log; \
	  worst=$$(sed -n 's/^worst slack max //p' $$log | tail -n 1); \
	  total=$$(sed -n 's/^tns max //p' $$log | tail -n 1); \
	  [ -n "$$worst" ] && [ -n "$$total" ] || { echo "no worst or total slack in $$log"; exit 1; }; \
	  printf '%-26s %12.1f %12.1f\n' $$trial $$worst $$total; \
	done | tee -a $(LOOP_DIR)/request.txt

# Testbench of a trial. The trial's RTL and pipeline cycles come from its
# copy, and the files that the bench patches touch from copies in bench/tb.
# The patches add checks that know of the credit mask, which change nothing
# where every request has a credit as in the RTL, and a test of one input VC
# held back by another.
LOOP_BENCH_FILES := $(if $(LOOP_BENCH_PATCHES),$(sort $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(LOOP_BENCH_PATCHES))))
LOOP_BENCH_LIST = $(BENCH_RTL) $(BENCH_PIPELINE) $(BENCH_SOURCES) $(BENCH_CHECKS) $(BENCH_TOP_FILE)

$(LOOP_DIR)/%/router_tb.f: $(LOOP_DIR)/%/copy.stamp $(LOOP_BENCH_LIST) $(BENCH_INCLUDES) $(LOOP_BENCH_PATCHES)
	rm -rf $(@D)/bench
	mkdir -p $(@D)/bench
	cp --parents $(LOOP_BENCH_FILES) $(@D)/bench/
	for patch in $(LOOP_BENCH_PATCHES); do \
	  (cd $(@D)/bench && patch -p1 -s --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done
	printf '%s\n' $(BENCH_CELLS) +incdir+$(@D)/bench/tb +incdir+tb \
	  $(foreach file,$(LOOP_BENCH_LIST),$(if $(filter $(LOOP_BENCH_FILES),$(file)),$(@D)/bench/$(file),$(if $(filter rtl/% $(BENCH_PIPELINE),$(file)),$(@D)/$(file),$(file)))) > $@

# Every bench entry and the blocked VC test, on every trial
LOOP_BENCH_RUNS ?= $(BENCH_RUNS) test=blocked_vc

# Runs that show a known flaw must fail with this error and no other. A pick
# that ignores credits holds back the other VCs of its input behind a VC
# without credits.
LOOP_BENCH_FLAWS ?= credit_at_grant_only/test=blocked_vc
LOOP_FLAW_ERROR := behind a VC without credits

# Run every entry on every trial, each to its end, with one line a run, and
# fail unless each passes or shows its flaw. Figures and last lines are read
# with sed, whose status does not depend on a match, since a grep that finds
# nothing would end the loop under -e and pipefail.
loop-bench: $(foreach trial,$(LOOP_TRIALS),$(LOOP_DIR)/$(trial)/router_tb.f)
	@failed=0; \
	for trial in $(LOOP_TRIALS); do \
	  for run in $(LOOP_BENCH_RUNS); do \
	    name=$$(echo $$run | tr ',=' '_-'); \
	    log=$(LOOP_DIR)/$$trial/bench/$$name.log; \
	    status=0; \
	    $(call simulate,$(LOOP_DIR)/$$trial/router_tb.f,router_tb,$$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=$(BENCH_PERIOD),$$log) || status=$$?; \
	    last=$$(sed -n '/^- /!h; $${x;p}' $$log); \
	    figures=$$(sed -n 's/^FIGURE //p' $$log | paste -s -d ' '); \
	    flaw_errors=$$(sed -n '/^ERROR.*$(LOOP_FLAW_ERROR)/p' $$log | wc -l); \
	    other_errors=$$(sed -n '/^ERROR/{/$(LOOP_FLAW_ERROR)/!p}' $$log | wc -l); \
	    if [[ " $(LOOP_BENCH_FLAWS) " == *" $$trial/$$run "* ]]; then \
	      if [ "$$last" = "BENCH FAIL" ] && [ $$flaw_errors -gt 0 ] && [ $$other_errors -eq 0 ]; then \
	        verdict="fail, as expected"; \
	      elif [ "$$last" = "BENCH PASS" ]; then \
	        verdict="PASS, where the flaw must fail"; failed=1; \
	      else \
	        verdict="FAIL, not by the flaw alone"; failed=1; \
	      fi; \
	    elif [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ $$flaw_errors -eq 0 ] && [ $$other_errors -eq 0 ]; then \
	      verdict="pass"; \
	    else \
	      verdict="FAIL"; failed=1; \
	    fi; \
	    printf '%-26s %-26s %-30s %s\n' $$trial $$run "$$verdict" "$$figures"; \
	    case $$verdict in \
	      pass|"fail, as expected") ;; \
	      *) echo "  log $$log, simulator exit $$status, last line '$$last'"; \
	         sed -n '/^ERROR/p' $$log | head -n 3 || true; \
	         sed -n '/[Ww]arning/!p' $$log.messages | head -n 3 || true ;; \
	    esac; \
	  done; \
	done; \
	exit $$failed
