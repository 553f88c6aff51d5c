# Included by the top Makefile and run from the repository root.

POPPY ?= poppy
PYTHON ?= python3
SCAN_THREADS ?= 4
SCAN_SEED ?= 1

# INPUTS
# The global placement stage runs flow/scan_stitch.tcl, which writes the stitched netlist
# and chains.txt into the scan folder beside the stage folders.
SCAN_BUILD ?= $(or $(PNR_BUILD),build/fragment_engine)
SCAN_DIR ?= $(SCAN_BUILD)/scan
SCAN_PLACED ?= $(SCAN_BUILD)/global/fragment_engine.def
SCAN_NETLIST ?= $(SCAN_DIR)/fragment_engine.v
SCAN_CHAINS ?= $(SCAN_DIR)/chains.txt
SCAN_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
SCAN_LIBERTY := $(foreach group,AO OA INVBUF SIMPLE SEQ,$(foreach vt,LVT SLVT RVT SRAM, \
  $(wildcard $(SCAN_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
SCAN_LEF := $(foreach vt,L SL R SRAM,$(SCAN_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SCAN_MODELS := $(SCAN_DIR)/cells.v

# Runs the simulator on one netlist and description; the log must end in SCAN PASS
scan_simulate = start=$$(date +%s.%N); \
  $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(SCAN_THREADS) --seed $(SCAN_SEED) \
    --top scan_shift_tb $(SCAN_MODELS) tests/scan/scan_macro_models.sv $(1) tests/scan/scan_shift_tb.sv \
    +chains=$(2) > $(3) 2>&1; status=$$?; \
  echo "scan simulation: exit $$status, $$(awk "BEGIN {printf \"%.1f\", $$(date +%s.%N) - $$start}") s" >> $(3); \
  test $$status -eq 0 && grep -q "^SCAN PASS" $(3)

# Options of the chain check, such as the table of spare flops allowed outside the chains
SCAN_CHECK_FLAGS ?=
scan_check = $(PYTHON) scripts/scan_chain_check.py --models $(SCAN_MODELS) --models tests/scan/scan_macro_models.sv \
  $(SCAN_CHECK_FLAGS) $(2) $(1) > $(3) 2>&1

.PHONY: scan scan-check scan-sim scan-cases

scan: scan-check scan-sim

$(SCAN_DIR)/fragment_engine.v $(SCAN_DIR)/chains.txt: $(SCAN_PLACED)
	@test -f $@ || { echo "scan: $@ is missing after global placement"; exit 1; }

# CELL MODELS
# The kit has no Verilog for its LVT and SLVT cells, so every flavour is modelled from
# its Liberty at run time.
$(SCAN_MODELS): scripts/scan_cell_models.py
	@mkdir -p $(@D)
	@test -n "$(SCAN_LIBERTY)" || { echo "scan: no Liberty found under $(SCAN_PLATFORM)"; exit 1; }
	$(PYTHON) scripts/scan_cell_models.py $(addprefix --lef ,$(SCAN_LEF)) $@ $(SCAN_LIBERTY)

# CHAINS
scan-check: $(SCAN_MODELS) $(SCAN_NETLIST) $(SCAN_CHAINS)
	@$(call scan_check,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_DIR)/check.log); status=$$?; \
	  grep -E "^scan chains:|^FAIL|^SCAN" $(SCAN_DIR)/check.log; exit $$status

# SHIFT SIMULATION
scan-sim: $(SCAN_MODELS) $(SCAN_NETLIST) $(SCAN_CHAINS)
	@$(call scan_simulate,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_DIR)/simulation.log); status=$$?; \
	  grep -E "^SCAN|^scan simulation|mismatches|unknown bits" $(SCAN_DIR)/simulation.log | tail -n 20; exit $$status

# FAULTY INPUTS
# Each case must fail the checks its expect.txt names, with the text given there.
scan-cases: $(SCAN_MODELS) $(SCAN_NETLIST) $(SCAN_CHAINS)
	@rm -rf $(SCAN_DIR)/cases
	@cases=$$($(PYTHON) tests/scan/scan_cases.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_DIR)/cases) || exit 1; \
	passed=0; failed=0; \
	for case in $$cases; do \
	  folder=$(SCAN_DIR)/cases/$$case; \
	  $(call scan_check,$$folder/fragment_engine.v,$$folder/chains.txt,$$folder/chains.log); \
	  echo "exit $$?" >> $$folder/chains.log; \
	  $(call scan_simulate,$$folder/fragment_engine.v,$$folder/chains.txt,$$folder/simulation.log); \
	  echo "exit $$?" >> $$folder/simulation.log; \
	  while read -r check text; do \
	    if tail -n 1 $$folder/$$check.log | grep -q "^exit [1-9]" && grep -qF "$$text" $$folder/$$check.log; then \
	      echo "scan case $$case: $$check failed as expected ($$text)"; passed=$$((passed + 1)); \
	    else \
	      echo "scan case $$case: $$check did not fail with '$$text'"; failed=$$((failed + 1)); \
	    fi; \
	  done < $$folder/expect.txt; \
	done; \
	echo "scan cases: $$passed passed, $$failed failed"; test $$failed -eq 0
