# Cycle model and fabric table study

MODEL_BUILD := build/model
MODEL_CXX ?= g++
MODEL_PYTHON ?= python3
MODEL_FRAMES ?= 400
MODEL_SEEDS ?= 3
MODEL_THREADS ?= 3

.PHONY: model-cycle model-fabric

$(MODEL_BUILD)/cycle/router_model: model/cycle/router_model.cpp
	mkdir -p $(@D)
	$(MODEL_CXX) -O2 -std=c++17 -Wall -Wextra -pthread -o $@ $<

# The model exits non-zero if a plain-pick design's uncontended head latency
# is not 7, if the steered pick without its fix does not starve the case
# input or another design starves it, or if a run that drops the pair rule,
# the queue limit or the cap's hop rule on purpose shows no fault, or if a
# shorter credit loop half misses its own body latency, credit return or loop.
model-cycle: $(MODEL_BUILD)/cycle/router_model
	$< --frames $(MODEL_FRAMES) --seeds $(MODEL_SEEDS) --threads $(MODEL_THREADS) \
	  --out model/cycle/results.txt \
	  --command "make model-cycle (router_model --frames $(MODEL_FRAMES) --seeds $(MODEL_SEEDS))"

# The plain-distance tables and the mixed weights must drop (exit 3), and the
# specified tables must deliver every flow.
model-fabric:
	mkdir -p $(MODEL_BUILD)/fabric
	$(MODEL_PYTHON) model/fabric/route_study.py --distance spec \
	  --out $(MODEL_BUILD)/fabric/spec.txt --tables $(MODEL_BUILD)/fabric/tables.txt
	status=0; $(MODEL_PYTHON) model/fabric/route_study.py --distance plain \
	  --out $(MODEL_BUILD)/fabric/plain.txt || status=$$?; \
	  if [ $$status -ne 3 ]; then echo "FAIL: plain distance gave exit $$status, expected drops (3)"; exit 1; fi; \
	  echo "plain distance drops, as expected"
	status=0; $(MODEL_PYTHON) model/fabric/route_study.py --distance spec --weights mixed \
	  --out $(MODEL_BUILD)/fabric/mixed.txt || status=$$?; \
	  if [ $$status -ne 3 ]; then echo "FAIL: mixed weights gave exit $$status, expected drops (3)"; exit 1; fi; \
	  echo "detours on some routers only drop, as expected"
