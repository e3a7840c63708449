# Testbench targets

BENCH_DIR      ?= build/bench
BENCH_JOBS     ?= 2
BENCH_PERIOD   ?= 1.0
VERILATOR      ?= verilator
FLOW_HOME      ?= /opt/orfs/flow

# The clock gate wrapper instantiates a library cell, so the kit's model of it is read too.
BENCH_CELLS    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_RTL      ?= rtl/router_pkg.sv $(filter-out rtl/router_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES  := model/router_model.sv tb/bench_log.sv tb/random_stream.sv tb/link_source.sv \
                  tb/expected_packet.sv tb/scoreboard.sv tb/traffic_generator.sv
BENCH_TOP_FILE := tb/router_tb.sv

# White-box checks on the allocators, bound into the router here only, since
# the sign-off bench keeps to the ports and also runs on netlists
BENCH_CHECKS   ?= tb/router_checks.sv

# one entry a run, plusargs joined by commas
BENCH_RUNS     ?= test=workload test=saturation test=latency test=routing test=link_errors \
                  test=config test=starvation test=reset_transfer test=reset_minimum \
                  test=routing,seed=2 test=reset_minimum,seed=3 test=excess_credits

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(BENCH_JOBS)

BENCH_BIN := $(BENCH_DIR)/rtl/Vrouter_tb

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CHECKS) $(BENCH_TOP_FILE)
	@echo "building the testbench"
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module router_tb -Mdir $(BENCH_DIR)/rtl \
	  $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CHECKS) $(BENCH_TOP_FILE) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# Run each entry of $(2) with binary $(1) and fail if any run's last line is not BENCH PASS
define run_bench
	@failed=0; \
	for run in $(2); do \
	  name=$$(echo $$run | tr ',=' '_-'); \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  start=$$(date +%s.%N); \
	  $(1) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1); \
	  grep '^FIGURE' $(BENCH_DIR)/$$name.log || true; \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	    printf '%-32s pass  %6.2f s\n' "$$run" $$seconds; \
	  else \
	    printf '%-32s FAIL  %6.2f s  (%s)\n' "$$run" $$seconds $(BENCH_DIR)/$$name.log; \
	    grep -m 5 '^ERROR' $(BENCH_DIR)/$$name.log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

.PHONY: bench bench-one bench-source bench-fault

# run every run, or one with TEST= and SEED=
bench: $(BENCH_BIN)
	$(call run_bench,$(BENCH_BIN),$(BENCH_RUNS))

TEST ?= workload
SEED ?= 1

bench-one: $(BENCH_BIN)
	$(call run_bench,$(BENCH_BIN),test=$(TEST)$(if $(filter-out 1,$(SEED)),$(comma)seed=$(SEED)))

comma := ,

# source check
SOURCE_BIN := $(BENCH_DIR)/source/Vsource_check_tb

$(SOURCE_BIN): rtl/router_pkg.sv $(BENCH_SOURCES) tb/source_check_tb.sv
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module source_check_tb -Mdir $(BENCH_DIR)/source \
	  rtl/router_pkg.sv $(BENCH_SOURCES) tb/source_check_tb.sv > $(BENCH_DIR)/source_build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/source_build.log; exit 1; }

# Check 20 seeds, then show that a source one flit short per frame is caught.
bench-source: $(SOURCE_BIN)
	@echo "checking the workload source over 20 seeds"
	@$(SOURCE_BIN) +seeds=20 | grep -v '^- ' | tee $(BENCH_DIR)/source_check.log
	@test "$$(tail -n 1 $(BENCH_DIR)/source_check.log)" = "BENCH PASS"
	@echo "checking that a short source fails"
	@$(SOURCE_BIN) +seeds=1 +frame_flits=780 | grep -v '^- ' | tee $(BENCH_DIR)/source_short.log
	@test "$$(tail -n 1 $(BENCH_DIR)/source_short.log)" = "BENCH FAIL"

# Each patch in tests/faults is applied to a copy of the RTL and must make its
# run fail. A patch names its run on a line "run: test=..." above the diff.
# FAULT_RTL is the folder that BENCH_RTL lists.
FAULT_PATCHES ?= $(sort $(wildcard tests/faults/*.patch))
FAULT_RUN     ?= test=routing
FAULT_RTL     ?= rtl

bench-fault:
	@missed=0; \
	for patch in $(FAULT_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  work=$(BENCH_DIR)/fault_$$name; \
	  run=$$(sed -n 's/^run: //p' $$patch | head -n 1); \
	  run=$${run:-$(FAULT_RUN)}; \
	  echo "fault $$name, run $$run"; \
	  rm -rf $$work && mkdir -p $$work/rtl && cp $(FAULT_RTL)/*.sv $$work/rtl/ || exit 1; \
	  (cd $$work && patch -s -p1 < $(CURDIR)/$$patch) || exit 1; \
	  $(VERILATOR) $(VERILATOR_FLAGS) --top-module router_tb -Mdir $$work/obj \
	    $(BENCH_CELLS) $(patsubst $(FAULT_RTL)/%,$$work/rtl/%,$(BENCH_RTL)) $(BENCH_SOURCES) $(BENCH_CHECKS) $(BENCH_TOP_FILE) \
	    > $$work/build.log 2>&1 || { tail -n 20 $$work/build.log; exit 1; }; \
	  $$work/obj/Vrouter_tb $$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=$(BENCH_PERIOD) \
	    > $$work/run.log 2>&1; \
	  grep -m 3 '^ERROR' $$work/run.log || true; \
	  if grep -v '^- ' $$work/run.log | tail -n 1 | grep -qx 'BENCH FAIL'; then \
	    echo "fault $$name caught"; \
	  else \
	    echo "fault $$name NOT caught"; missed=1; \
	  fi; \
	done; \
	exit $$missed
