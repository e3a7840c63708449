# Testbench targets

BENCH_DIR      ?= build/bench
BENCH_PERIOD   ?= 1.0
FLOW_HOME      ?= /opt/orfs/flow

# The clock gate wrapper instantiates a library cell, so the kit's model of it is read too.
BENCH_CELLS    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The RTL and fault patches, read from rtl/ and tests/faults/
BENCH_RTL_DIR  ?= rtl
BENCH_RTL      ?= $(BENCH_RTL_DIR)/router_pkg.sv \
                  $(addprefix $(BENCH_RTL_DIR)/,$(filter-out router_pkg.sv,$(sort $(notdir $(wildcard rtl/*.sv)))))

# Workload, link partners and scoreboard, none of which depends on the router's pipeline
BENCH_SOURCES  := model/router_model.sv tb/bench_log.sv tb/random_stream.sv tb/workload_pkg.sv \
                  tb/link_source.sv tb/link_receiver.sv tb/expected_packet.sv tb/scoreboard.sv \
                  tb/traffic_generator.sv

# Cycles of the router's pipeline that the directed runs expect
BENCH_PIPELINE := tb/router_pipeline.sv

# Top, with the workload and response runs included from tb/
BENCH_TOP_FILE := tb/router_tb.sv
BENCH_INCLUDES := tb/workload_runs.svh tb/response_runs.svh

# White-box checks on the allocators, bound into the router here only, since
# the sign-off bench keeps to the ports and also runs on netlists
BENCH_CHECKS   ?= tb/router_checks.sv

# One entry a run, plusargs joined by commas
BENCH_RUNS     ?= test=workload test=saturation test=latency test=routing test=link_errors \
                  test=config test=starvation test=reset_transfer test=reset_minimum \
                  test=routing,seed=2 test=reset_minimum,seed=3 test=excess_credits \
                  test=link_dips,dip=1 test=link_dips,dip=2 test=link_dips,dip=3 test=link_dips,dip=4 \
                  test=link_dips,delay=1 test=response_dips test=response_dips,delay=1 test=response_resets \
                  test=response_model

# File list of the testbench, written on every call, since the RTL folder may
# change between calls while no file in it does
BENCH_LIST := $(BENCH_DIR)/router_tb.f

$(BENCH_LIST): FORCE $(BENCH_RTL) $(BENCH_PIPELINE) $(BENCH_SOURCES) $(BENCH_CHECKS) $(BENCH_TOP_FILE) $(BENCH_INCLUDES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_CELLS) +incdir+tb $(filter-out FORCE $(BENCH_INCLUDES),$^) > $@

# Run each entry of $(2) on file list $(1) and fail if any run ends with an
# error or its last line is not BENCH PASS
define run_bench
	@failed=0; \
	for run in $(2); do \
	  name=$$(echo $$run | tr ',=' '_-'); \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  start=$$(date +%s.%N); \
	  status=0; \
	  $(call simulate,$(1),router_tb,$$args +period_ns=$(BENCH_PERIOD),$(BENCH_DIR)/$$name.log) || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1 || true); \
	  grep '^FIGURE' $(BENCH_DIR)/$$name.log || true; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	    printf '%-32s pass  %6.2f s\n' "$$run" $$seconds; \
	  else \
	    printf '%-32s FAIL  %6.2f s  (%s)\n' "$$run" $$seconds $(BENCH_DIR)/$$name.log; \
	    grep -m 5 '^ERROR' $(BENCH_DIR)/$$name.log || true; \
	    grep -v -i 'warning' $(BENCH_DIR)/$$name.log.messages | head -n 5 || true; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

.PHONY: bench bench-one bench-source bench-fault

# Run every entry, or one with TEST= and SEED=
bench: $(BENCH_LIST)
	$(call run_bench,$(BENCH_LIST),$(BENCH_RUNS))

TEST ?= workload
SEED ?= 1

bench-one: $(BENCH_LIST)
	$(call run_bench,$(BENCH_LIST),test=$(TEST)$(if $(filter-out 1,$(SEED)),$(comma)seed=$(SEED)))

comma := ,

# Link-rate workload on several seeds, since each seed draws its own route
# table. Seeds spread by about 5,000 ppm, so 200 of them are run to bring
# the standard error of the mean well under 1,000 ppm. The summary keeps
# each seed's figure, the mean, the deviation, the error and the extremes.
BENCH_SEEDS     ?= $(shell seq 1 200)
BENCH_SEED_JOBS ?= 3
SEED_DIR        := $(BENCH_DIR)/seeds
SEED_SUMMARY    := $(BENCH_DIR)/seeds.txt

bench-seeds: $(BENCH_LIST)
	@rm -rf $(SEED_DIR) $(SEED_SUMMARY)
	@mkdir -p $(SEED_DIR)
	@running=0; \
	for seed in $(BENCH_SEEDS); do \
	  if [ $$running -ge $(BENCH_SEED_JOBS) ]; then wait -n || true; running=$$((running - 1)); fi; \
	  echo "seed $$seed: running the workload"; \
	  ( status=0; \
	    $(call simulate,$(BENCH_LIST),router_tb,+test=workload +seed=$$seed +period_ns=$(BENCH_PERIOD),$(SEED_DIR)/seed_$$seed.log) || status=$$?; \
	    echo $$status > $(SEED_DIR)/seed_$$seed.status ) & \
	  running=$$((running + 1)); \
	done; \
	wait
	@failed=0; \
	printf '%-8s %s\n' seed accepted_ppm > $(SEED_SUMMARY).new; \
	for seed in $(BENCH_SEEDS); do \
	  log=$(SEED_DIR)/seed_$$seed.log; \
	  status=$$(cat $(SEED_DIR)/seed_$$seed.status 2> /dev/null || echo missing); \
	  last=$$(grep -v '^- ' $$log 2> /dev/null | tail -n 1 || true); \
	  ppm=$$(sed -n 's/^FIGURE accepted_ppm \([0-9][0-9]*\)$$/\1/p' $$log 2> /dev/null | head -n 1); \
	  if [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log && [ -n "$$ppm" ]; then \
	    echo "seed $$seed: pass, accepted_ppm $$ppm"; \
	    printf '%-8s %s\n' $$seed $$ppm >> $(SEED_SUMMARY).new; \
	  else \
	    echo "seed $$seed: FAIL, exit $$status, accepted_ppm $${ppm:-missing} ($$log)"; \
	    grep -m 5 '^ERROR' $$log || true; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then rm -f $(SEED_SUMMARY).new; exit 1; fi; \
	awk 'NR > 1 { n++; ppm[n] = $$2; sum += $$2; if (n == 1 || $$2 < low) { low = $$2; lowseed = $$1 } \
	       if (n == 1 || $$2 > high) { high = $$2; highseed = $$1 } } \
	     END { mean = sum / n; for (i = 1; i <= n; i++) squares += (ppm[i] - mean) ^ 2; \
	           deviation = n > 1 ? sqrt(squares / (n - 1)) : 0; \
	           printf "mean     %.0f over %d seeds\ndeviation %.0f between seeds, error of the mean %.0f\n", \
	           mean, n, deviation, deviation / sqrt(n); \
	           printf "lowest   %d, seed %d\nhighest  %d, seed %d\n", low, lowseed, high, highseed }' \
	  $(SEED_SUMMARY).new >> $(SEED_SUMMARY).new; \
	mv $(SEED_SUMMARY).new $(SEED_SUMMARY); \
	cat $(SEED_SUMMARY)

.PHONY: bench-seeds

# Workload source check
SOURCE_LIST := $(BENCH_DIR)/source_check_tb.f

$(SOURCE_LIST): $(BENCH_RTL_DIR)/router_pkg.sv $(BENCH_SOURCES) tb/source_check_tb.sv
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $^ > $@

# Check 20 seeds, then show that each of these sources is caught: one flit
# short per frame, sending outside the link's slots, using a credit a cycle
# early, and giving fabric packets hop count 0
bench-source: $(SOURCE_LIST)
	@echo "checking the workload source over 20 seeds"
	@$(call simulate,$(SOURCE_LIST),source_check_tb,+seeds=20,$(BENCH_DIR)/source_run.log); \
	  grep -v '^- ' $(BENCH_DIR)/source_run.log | tee $(BENCH_DIR)/source_check.log
	@test "$$(tail -n 1 $(BENCH_DIR)/source_check.log)" = "BENCH PASS"
	@echo "checking that a short source fails"
	@$(call simulate,$(SOURCE_LIST),source_check_tb,+seeds=1 +frame_flits=780,$(BENCH_DIR)/source_short_run.log); \
	  grep -v '^- ' $(BENCH_DIR)/source_short_run.log | tee $(BENCH_DIR)/source_short.log
	@test "$$(tail -n 1 $(BENCH_DIR)/source_short.log)" = "BENCH FAIL"
	@echo "checking that a source outside the slots fails"
	@$(call simulate,$(SOURCE_LIST),source_check_tb,+seeds=1 +unpaced,$(BENCH_DIR)/source_unpaced_run.log); \
	  grep -v '^- ' $(BENCH_DIR)/source_unpaced_run.log > $(BENCH_DIR)/source_unpaced.log; \
	  grep -m 3 '^ERROR' $(BENCH_DIR)/source_unpaced.log; grep -v '^ERROR' $(BENCH_DIR)/source_unpaced.log
	@test "$$(tail -n 1 $(BENCH_DIR)/source_unpaced.log)" = "BENCH FAIL"
	@grep -q '^ERROR.*sent outside its slots' $(BENCH_DIR)/source_unpaced.log
	@echo "checking that a source with an early credit fails"
	@$(call simulate,$(SOURCE_LIST),source_check_tb,+seeds=1 +credit_to_flit=3,$(BENCH_DIR)/source_early_run.log); \
	  grep -v '^- ' $(BENCH_DIR)/source_early_run.log > $(BENCH_DIR)/source_early.log; \
	  grep -m 3 '^ERROR' $(BENCH_DIR)/source_early.log; grep -v '^ERROR' $(BENCH_DIR)/source_early.log
	@test "$$(tail -n 1 $(BENCH_DIR)/source_early.log)" = "BENCH FAIL"
	@grep -q '^ERROR.*on a credit of the last' $(BENCH_DIR)/source_early.log
	@echo "checking that a source with fabric hop count 0 fails"
	@$(call simulate,$(SOURCE_LIST),source_check_tb,+seeds=1 +fabric_hops_from=0,$(BENCH_DIR)/source_hop_run.log); \
	  grep -v '^- ' $(BENCH_DIR)/source_hop_run.log > $(BENCH_DIR)/source_hop.log; \
	  grep -m 3 '^ERROR' $(BENCH_DIR)/source_hop.log; grep -v '^ERROR' $(BENCH_DIR)/source_hop.log
	@test "$$(tail -n 1 $(BENCH_DIR)/source_hop.log)" = "BENCH FAIL"
	@grep -q '^ERROR.*sent a head with hops 0' $(BENCH_DIR)/source_hop.log

# Each patch in tests/faults is applied to a copy of the RTL and must make its
# run fail. A patch names its run on a line "run: test=..." above the diff.
# The simulator exits with an error when an assertion in the RTL fails, so
# its exit status is not read here; the log's last line decides.
# FAULT_RTL is the folder that BENCH_RTL lists.
FAULT_DIR     ?= tests/faults
FAULT_PATCHES ?= $(addprefix $(FAULT_DIR)/,$(sort $(notdir $(wildcard tests/faults/*.patch))))
FAULT_RUN     ?= test=routing
FAULT_RTL     ?= $(BENCH_RTL_DIR)

bench-fault: $(BENCH_RTL) $(FAULT_PATCHES)
	@missed=0; \
	for patch in $(FAULT_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  work=$(BENCH_DIR)/fault_$$name; \
	  run=$$(sed -n 's/^run: //p' $$patch | head -n 1); \
	  run=$${run:-$(FAULT_RUN)}; \
	  echo "fault $$name, run $$run"; \
	  rm -rf $$work && mkdir -p $$work/rtl && cp $(FAULT_RTL)/*.sv $$work/rtl/ || exit 1; \
	  (cd $$work && patch -s -p1 < $(CURDIR)/$$patch) || exit 1; \
	  printf '%s\n' $(BENCH_CELLS) +incdir+tb $(patsubst $(FAULT_RTL)/%,$$work/rtl/%,$(BENCH_RTL)) \
	    $(BENCH_PIPELINE) $(BENCH_SOURCES) $(BENCH_CHECKS) $(BENCH_TOP_FILE) > $$work/router_tb.f; \
	  $(call simulate,$$work/router_tb.f,router_tb,$$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=$(BENCH_PERIOD),$$work/run.log) || true; \
	  if [ ! -s $$work/run.log ]; then cat $$work/run.log.messages; echo "fault $$name: the testbench did not run"; exit 1; fi; \
	  grep -m 3 '^ERROR' $$work/run.log || true; \
	  if grep -v '^- ' $$work/run.log | tail -n 1 | grep -qx 'BENCH FAIL'; then \
	    echo "fault $$name caught"; \
	  else \
	    echo "fault $$name NOT caught"; missed=1; \
	  fi; \
	done; \
	exit $$missed

# A directed bench of the project's own beside the locked testbench, for the
# registers behind release 1.4's clock gates. Each run must pass on the RTL.
# Each patch in tests/cases/gated_state/ names its run on a line "run: ..."
# above the diff, like a fault patch, and that run must fail by the bench's
# own checks (ERROR cycle lines), not by the RTL's assertions, which
# sign-off's mutants leave out.
EXTRA_BENCH := tests/bench/gated_state_tb.sv
EXTRA_TOP   := gated_state_tb
EXTRA_RUNS  ?= test=counters test=held_route
EXTRA_CASES ?= $(sort $(wildcard tests/cases/gated_state/*.patch))
EXTRA_DIR   := $(BENCH_DIR)/gated_state

bench-extra: $(BENCH_RTL) $(EXTRA_BENCH) $(EXTRA_CASES)
	@failed=0; \
	rm -rf $(EXTRA_DIR) && mkdir -p $(EXTRA_DIR); \
	printf '%s\n' $(BENCH_CELLS) $(BENCH_RTL) $(EXTRA_BENCH) > $(EXTRA_DIR)/list.f; \
	for run in $(EXTRA_RUNS); do \
	  name=$$(echo $$run | tr ',=' '_-'); \
	  $(call simulate,$(EXTRA_DIR)/list.f,$(EXTRA_TOP),+$$run +period_ns=$(BENCH_PERIOD),$(EXTRA_DIR)/$$name.log) || true; \
	  if [ "$$(grep -v '^- ' $(EXTRA_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "$(EXTRA_TOP) $$run pass"; \
	  else \
	    echo "$(EXTRA_TOP) $$run FAIL ($(EXTRA_DIR)/$$name.log)"; grep -m 5 '^ERROR' $(EXTRA_DIR)/$$name.log; failed=1; \
	  fi; \
	done; \
	for patch in $(EXTRA_CASES); do \
	  name=$$(basename $$patch .patch); \
	  run=$$(sed -n 's/^run: //p' $$patch | head -n 1); \
	  work=$(EXTRA_DIR)/$$name; \
	  mkdir -p $$work/rtl && cp $(BENCH_RTL_DIR)/*.sv $$work/rtl/; \
	  patch -d $$work/rtl -p1 -s --fuzz=0 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	  printf '%s\n' $(BENCH_CELLS) $(patsubst $(BENCH_RTL_DIR)/%,$$work/rtl/%,$(BENCH_RTL)) $(EXTRA_BENCH) > $$work/list.f; \
	  echo "case $$name, run $$run"; \
	  $(call simulate,$$work/list.f,$(EXTRA_TOP),+$$run +period_ns=$(BENCH_PERIOD),$$work/run.log) || true; \
	  grep -m 3 '^ERROR cycle' $$work/run.log || true; \
	  if [ "$$(grep -v '^- ' $$work/run.log | tail -n 1)" = "BENCH FAIL" ] && grep -q '^ERROR cycle' $$work/run.log; then \
	    echo "case $$name caught"; \
	  else \
	    echo "case $$name NOT caught"; failed=1; \
	  fi; \
	done; \
	exit $$failed

.PHONY: bench-extra

# A directed bench of the router's own ready level, at the RTL's DEPTH of 6
# and at DEPTH 3 from a copy of the package. Every run must pass at both
# depths. Each patch in tests/cases/link_levels/ names its run on a line
# "run: ..." and may name a pattern on a line "error: ..." above the diff.
# The run on the patched RTL at DEPTH 6 must fail by the bench's own checks,
# with an ERROR cycle line that matches the pattern.
LEVELS_BENCH  := tests/bench/link_levels_tb.sv
LEVELS_TOP    := link_levels_tb
LEVELS_RUNS   ?= test=own_level test=crossing test=crossing_random test=crossing_random,seed=2 test=edge_sweep \
                 test=zero_tail_wait
LEVELS_CASES  ?= $(sort $(wildcard tests/cases/link_levels/*.patch))
LEVELS_DIR    := $(BENCH_DIR)/link_levels
LEVELS_PKG_3  := $(LEVELS_DIR)/depth_3/router_pkg.sv

bench-levels: $(BENCH_RTL) $(LEVELS_BENCH) $(LEVELS_CASES)
	@failed=0; \
	rm -rf $(LEVELS_DIR) && mkdir -p $(dir $(LEVELS_PKG_3)); \
	sed 's/^\( *localparam int DEPTH = \)[0-9]*;/\13;/' $(BENCH_RTL_DIR)/router_pkg.sv > $(LEVELS_PKG_3); \
	grep -q '^ *localparam int DEPTH = 3;' $(LEVELS_PKG_3) || { echo "$(LEVELS_PKG_3) does not set DEPTH 3"; exit 1; }; \
	printf '%s\n' $(BENCH_CELLS) $(BENCH_RTL) $(LEVELS_BENCH) > $(LEVELS_DIR)/depth_6.f; \
	printf '%s\n' $(BENCH_CELLS) $(LEVELS_PKG_3) $(filter-out %/router_pkg.sv,$(BENCH_RTL)) $(LEVELS_BENCH) > $(LEVELS_DIR)/depth_3.f; \
	for depth in 6 3; do \
	  for run in $(LEVELS_RUNS); do \
	    name=depth_$${depth}_$$(echo $$run | tr ',=' '_-'); \
	    log=$(LEVELS_DIR)/$$name.log; \
	    $(call simulate,$(LEVELS_DIR)/depth_$$depth.f,$(LEVELS_TOP),+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD),$$log) || true; \
	    if ! grep -q "DEPTH $$depth, reset done" $$log; then \
	      echo "$(LEVELS_TOP) DEPTH $$depth $$run FAIL, the bench did not report DEPTH $$depth ($$log)"; failed=1; \
	    elif [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	      echo "$(LEVELS_TOP) DEPTH $$depth $$run pass"; \
	    else \
	      echo "$(LEVELS_TOP) DEPTH $$depth $$run FAIL ($$log)"; grep -m 5 '^ERROR' $$log; failed=1; \
	    fi; \
	  done; \
	done; \
	for patch in $(LEVELS_CASES); do \
	  name=$$(basename $$patch .patch); \
	  run=$$(sed -n 's/^run: //p' $$patch | head -n 1); \
	  pattern=$$(sed -n 's/^error: //p' $$patch | head -n 1); \
	  work=$(LEVELS_DIR)/$$name; \
	  mkdir -p $$work/rtl && cp $(BENCH_RTL_DIR)/*.sv $$work/rtl/; \
	  patch -d $$work/rtl -p1 -s --fuzz=0 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	  printf '%s\n' $(BENCH_CELLS) $(patsubst $(BENCH_RTL_DIR)/%,$$work/rtl/%,$(BENCH_RTL)) $(LEVELS_BENCH) > $$work/list.f; \
	  echo "case $$name, run $$run"; \
	  $(call simulate,$$work/list.f,$(LEVELS_TOP),+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD),$$work/run.log) || true; \
	  grep -m 3 "^ERROR cycle [0-9]*: .*$$pattern" $$work/run.log || true; \
	  if [ "$$(grep -v '^- ' $$work/run.log | tail -n 1)" = "BENCH FAIL" ] && grep -q "^ERROR cycle [0-9]*: .*$$pattern" $$work/run.log; then \
	    echo "case $$name caught"; \
	  else \
	    echo "case $$name NOT caught"; failed=1; \
	  fi; \
	done; \
	exit $$failed

.PHONY: bench-levels

# The host's dip while a fabric partner returns its credits only as the host
# takes flits: input 0's zero tail on that port waits for a credit that only
# output 0 brings, and output 0 waits for input 0's level, which must rise
# once the wait for the zero tail's credit runs out. Outside CI.
bench-host-cycle:
	$(MAKE) --no-print-directory bench-levels LEVELS_RUNS=test=host_cycle LEVELS_CASES= BENCH_DIR=$(BENCH_DIR)/host_cycle
.PHONY: bench-host-cycle
