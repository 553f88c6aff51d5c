# Included by the top Makefile and run from the repository root.

POPPY ?= poppy
PYTHON ?= python3
SIM_DIR ?= build/sim
SIM_THREADS ?= 4
SIM_SEED ?= 1

# The kit clock gate is modelled here; the sign-off command brings its own.
SIM_CELL_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv
SIM_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: model bench-four-state

# REFERENCE MODEL ON ITS OWN
model:
	@mkdir -p $(SIM_DIR)
	@$(POPPY) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps --top model_selftest \
	  tb/fragment_model_pkg.sv tests/model/model_selftest.sv > $(SIM_DIR)/model.log 2>&1; status=$$?; \
	  tail -n 3 $(SIM_DIR)/model.log; test $$status -eq 0 && grep -q "^MODEL SELFTEST PASS" $(SIM_DIR)/model.log

# BENCH IN FOUR STATES
# One bench run in the four-state simulator, from unknown registers and memories.
BENCH_TEST ?= +test=latency
bench-four-state:
	@mkdir -p $(SIM_DIR)
	@$(POPPY) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps --top fragment_engine_tb \
	  $(SIM_CELL_MODELS) $(SIM_RTL) $(SIM_BENCH) $(BENCH_TEST) +period_ns=0.888 > $(SIM_DIR)/bench_four_state.log 2>&1; \
	  status=$$?; tail -n 3 $(SIM_DIR)/bench_four_state.log; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(SIM_DIR)/bench_four_state.log)" = "BENCH PASS"
