# Port traces of two RTLs on every bench run

# Runs of the sign-off bench at both levels, as the design descriptions give
# them, that BENCH_RUNS does not hold
TRACE_SIGNOFF_RUNS := test=link_dips test=link_dips,responses test=link_dips,delay=1,responses

# Release 1.5's RTL, taken from its release commit, is the reference, and
# the RTL in TRACE_RTL must give the same trace at every port in every cycle
# of every run.
TRACE_REFERENCE_COMMIT ?= eeb4149
TRACE_REFERENCE_DIR ?= $(BUILD)/trace_reference
TRACE_REFERENCE_RTL ?= $(TRACE_REFERENCE_DIR)/rtl
TRACE_RTL           ?= rtl
TRACE_RUNS          ?= $(BENCH_RUNS) $(TRACE_SIGNOFF_RUNS)
TRACE_DIR           ?= $(BUILD)/trace
TRACE_JOBS          ?= 4
TRACE_BENCH         := scripts/port_trace.sv
TRACE_SCRIPT        := scripts/trace_compare.py

trace_name = $(subst =,-,$(subst $(comma),_,$(1)))
trace_run = $(strip $(foreach run,$(TRACE_RUNS),$(if $(filter $(1),$(call trace_name,$(run))),$(run))))
TRACE_NAMES := $(foreach run,$(TRACE_RUNS),$(call trace_name,$(run)))

# File list of the bench with the trace bound in, package first
#   $(call trace_list,LIST,RTL_FOLDER)
define trace_list
	@[ -f $(2)/router.sv ] && [ -f $(2)/router_pkg.sv ] || { echo "trace: $(2) holds no router RTL"; exit 1; }
	@printf '%s\n' $(BENCH_CELLS) +incdir+tb $(2)/router_pkg.sv $$(ls $(2)/*.sv | grep -v '/router_pkg\.sv$$') \
	  $(BENCH_PIPELINE) $(BENCH_SOURCES) $(BENCH_CHECKS) $(BENCH_TOP_FILE) $(TRACE_BENCH) > $(1)
endef

# Run one entry with the trace, and keep the simulator's exit status and
# seconds in STEM.status, which is written last
#   $(call trace_simulate,LIST,NAME,STEM)
define trace_simulate
	@start=$$(date +%s.%N); status=0; \
	$(call simulate,$(1),router_tb,+$(subst $(comma), +,$(call trace_run,$(2))) +period_ns=$(BENCH_PERIOD) +trace_file=$(3).trace,$(3).log) \
	  || status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	printf '%-9s %-32s exit %s  %6.1f s\n' $(notdir $(patsubst %/,%,$(dir $(3)))) '$(call trace_run,$(2))' $$status $$seconds; \
	echo "$$status $$seconds" > $(3).status
endef

$(TRACE_DIR)/reference/%.status:
	$(call trace_simulate,$(TRACE_DIR)/reference.f,$*,$(basename $@))

$(TRACE_DIR)/revised/%.status:
	$(call trace_simulate,$(TRACE_DIR)/revised.f,$*,$(basename $@))

# Keep every run's status for the table, though make takes them as intermediate
.PRECIOUS: $(TRACE_DIR)/reference/%.status $(TRACE_DIR)/revised/%.status

# Compare one run's verdicts, FIGURE lines and traces
$(TRACE_DIR)/%.done: $(TRACE_DIR)/reference/%.status $(TRACE_DIR)/revised/%.status
	@if $(PYTHON) $(TRACE_SCRIPT) --run '$(call trace_run,$*)' $(TRACE_DIR)/reference/$* $(TRACE_DIR)/revised/$* \
	  > $(TRACE_DIR)/$*.compare 2>&1; then cat $(TRACE_DIR)/$*.compare; touch $@; \
	  else cat $(TRACE_DIR)/$*.compare; exit 1; fi

# Take the reference RTL out of the repository's history
trace-reference:
	@rm -rf $(TRACE_REFERENCE_DIR) && mkdir -p $(TRACE_REFERENCE_DIR)
	git archive $(TRACE_REFERENCE_COMMIT) rtl | tar -x -C $(TRACE_REFERENCE_DIR)
	@echo "trace: reference RTL of commit $(TRACE_REFERENCE_COMMIT) in $(TRACE_REFERENCE_RTL)"
.PHONY: trace-reference

# Every run on both RTLs, TRACE_JOBS simulations at a time, then a table of
# the runs. A run that fails still lets the others finish.
trace-compare: trace-reference
	@[ -n "$(TRACE_NAMES)" ] || { echo "trace: TRACE_RUNS names no run"; exit 1; }
	@rm -rf $(TRACE_DIR)
	@mkdir -p $(TRACE_DIR)/reference $(TRACE_DIR)/revised
	$(call trace_list,$(TRACE_DIR)/reference.f,$(TRACE_REFERENCE_RTL))
	$(call trace_list,$(TRACE_DIR)/revised.f,$(TRACE_RTL))
	@echo "trace: $(words $(TRACE_NAMES)) runs on $(TRACE_REFERENCE_RTL) (reference) and $(TRACE_RTL) (revised), $(TRACE_JOBS) at a time"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(TRACE_JOBS) --output-sync=target \
	  $(foreach name,$(TRACE_NAMES),$(TRACE_DIR)/$(name).done) || true; \
	echo; \
	printf '%-32s %11s %11s  %s\n' run reference revised result; \
	failed=0; \
	for name in $(TRACE_NAMES); do \
	  run=$$(sed -n '1s/^run \(.*\): comparing.*/\1/p' $(TRACE_DIR)/$$name.compare 2>/dev/null || true); \
	  times=$$(cat $(TRACE_DIR)/reference/$$name.status $(TRACE_DIR)/revised/$$name.status 2>/dev/null \
	    | awk '{printf " %9.1f s", $$2}' || true); \
	  if [ -f $(TRACE_DIR)/$$name.done ]; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-32s%s  %s\n' "$${run:-$$name}" "$$times" $$result; \
	done; \
	echo "trace: $$failed of $(words $(TRACE_NAMES)) runs failed, $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]
.PHONY: trace-compare

# A copy of TRACE_RTL in which tile 2 sends its first flit one cycle late
# must fail the comparison, at the cycle in which that flit was due
TRACE_LATE_DIR   := $(BUILD)/trace_late
TRACE_LATE_PATCH := tests/cases/trace_late/late_flit.patch
TRACE_LATE_RUN   := test=routing
TRACE_LATE_ERROR := first difference in cycle 521 port 2: tx_valid 0 (reference 1)

check-trace-late: trace-reference
	@rm -rf $(TRACE_LATE_DIR)
	@mkdir -p $(TRACE_LATE_DIR)/rtl
	@cp $(TRACE_RTL)/*.sv $(TRACE_LATE_DIR)/rtl/
	@cd $(TRACE_LATE_DIR) && patch -p1 -f -s --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(TRACE_LATE_PATCH) \
	  || { echo "trace: $(TRACE_LATE_PATCH) does not apply to $(TRACE_RTL)"; exit 1; }
	$(call expect_failure,trace_late,$(MAKE) --no-print-directory trace-compare TRACE_RTL=$(TRACE_LATE_DIR)/rtl \
	  TRACE_DIR=$(TRACE_LATE_DIR)/runs TRACE_RUNS=$(TRACE_LATE_RUN),$(TRACE_LATE_ERROR))
.PHONY: check-trace-late
