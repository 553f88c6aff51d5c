# Included by the top Makefile after the other includes, and run from the repository root.

OPENROAD ?= openroad
POPPY ?= poppy
PYTHON ?= python3
CHECK_THREADS ?= 4
CHECK_SEED ?= 1

# INPUTS
CHECK_DESIGN ?= fragment_engine
CHECK_BUILD ?= build/$(CHECK_DESIGN)
CHECK_DIR ?= $(CHECK_BUILD)/checks
CHECK_SYNTH_NETLIST ?= $(CHECK_BUILD)/synth/$(CHECK_DESIGN).v
CHECK_PLACED_DEF ?= $(CHECK_BUILD)/place/$(CHECK_DESIGN).def
CHECK_FINAL_DIR ?= $(CHECK_BUILD)/final
CHECK_FINAL_DEF ?= $(CHECK_FINAL_DIR)/$(CHECK_DESIGN).def
CHECK_FINAL_NETLIST ?= $(CHECK_FINAL_DIR)/$(CHECK_DESIGN).v
CHECK_CELL_MODELS ?= $(or $(SCAN_MODELS),$(CHECK_BUILD)/scan/cells.v)
CHECK_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CHECK_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
CHECK_MACRO_MODELS := tb/models/sram_fault_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv \
  tb/models/fakeregfile_128x64.sv
CHECK_RTL_CELL_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv

# Parasitics of the final layout for the clock checks. Set CHECK_SPEF, or CHECK_SPEF_SLOW,
# _TYPICAL and _FAST, to time with another extraction, such as the sign-off run's.
CHECK_SPEF ?= $(CHECK_DIR)/parasitics/$(CHECK_DESIGN).spef
# The clock slew check reads an extraction of its own, in which each via has the
# resistance that the kit's RC file gives it (CHECK_VIA_RC, read by
# scripts/check_parasitics.tcl). The clock tree check, the port reference and the clock
# arrival tables read the one above, with every via at 0 ohm.
CHECK_VIA_RC ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl
CHECK_SLEW_SPEF ?= $(CHECK_DIR)/parasitics/$(CHECK_DESIGN)_vias.spef
CHECK_CORNERS ?= slow typical fast
CHECK_MODES ?= func shift bist
export CHECK_SPEF_SLOW CHECK_SPEF_TYPICAL CHECK_SPEF_FAST

# BIST figures come from the logs that BIST_LOGS names (the sign-off bench runs', say),
# else from runs of the testbench here, one for each test.
BIST_LOGS ?=
BIST_TESTS ?= mbist stuck

# Prints the verdict line of a check's log and fails with the check.
# Arguments: log, status.
check_verdict = grep -E '^(PASS|FAIL) ' $(1) | tail -n 1; test $(2) -eq 0 && grep -q '^PASS ' $(1)

.PHONY: check-reset check-clock-tree check-clock-slew port-reference check-utilization check-bist check-cases signoff-own \
  east-pin-order clock-arrival-table scan-chain-table

# FOUR-STATE RESET
# The simulator starts every register and memory unknown. Arguments: cell models,
# design files, simulator options, log.
reset_simulate = $(POPPY) sim $(3) --threads $(CHECK_THREADS) --seed $(CHECK_SEED) --timescale 1ns/1ps \
  --top reset_tb $(1) $(CHECK_MACRO_MODELS) $(2) tests/reset/reset_tb.sv > $(4) 2>&1

# RTL, synthesized netlist and, once it exists, the final netlist
check-reset: $(CHECK_CELL_MODELS) $(CHECK_SYNTH_NETLIST)
	@mkdir -p $(CHECK_DIR); failed=""; \
	run() { \
	  $(call reset_simulate,$$2,$$3,$$4,$(CHECK_DIR)/reset_$$1.log); status=$$?; \
	  line=$$(grep -E '^RESET (PASS|FAIL)' $(CHECK_DIR)/reset_$$1.log | tail -n 1); \
	  if test $$status -eq 0 && test "$${line#RESET PASS}" != "$$line"; then \
	    echo "PASS  reset ($$1): $${line#RESET PASS: }"; \
	  else \
	    echo "FAIL  reset ($$1): $${line:-the simulator stopped with $$status, see $(CHECK_DIR)/reset_$$1.log}"; \
	    failed="$$failed $$1"; \
	  fi; \
	}; \
	run rtl "$(CHECK_RTL_CELL_MODELS)" "$(CHECK_RTL)" ""; \
	run synthesized "$(CHECK_CELL_MODELS)" "$(CHECK_SYNTH_NETLIST)" -nospecify; \
	if test -f $(CHECK_FINAL_NETLIST); then \
	  run final "$(CHECK_CELL_MODELS)" "$(CHECK_FINAL_NETLIST)" -nospecify; designs="RTL, synthesized and final netlists"; \
	else \
	  echo "note: no final netlist at $(CHECK_FINAL_NETLIST) yet"; designs="RTL and synthesized netlist"; \
	fi; \
	if test -z "$$failed"; then echo "PASS  reset: $$designs"; else echo "FAIL  reset:$$failed"; exit 1; fi

# PARASITICS OF THE FINAL LAYOUT
$(CHECK_DIR)/parasitics/$(CHECK_DESIGN).spef: $(CHECK_FINAL_DEF) scripts/check_parasitics.tcl
	@mkdir -p $(@D)
	@CHECK_DEF=$(CHECK_FINAL_DEF) CHECK_SPEF=$@ $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit \
	  scripts/check_parasitics.tcl > $(@D)/extraction.log 2>&1 || { tail -n 5 $(@D)/extraction.log; rm -f $@; exit 1; }

$(CHECK_DIR)/parasitics/$(CHECK_DESIGN)_vias.spef: $(CHECK_FINAL_DEF) scripts/check_parasitics.tcl $(CHECK_VIA_RC)
	@mkdir -p $(@D)
	@CHECK_DEF=$(CHECK_FINAL_DEF) CHECK_SPEF=$@ CHECK_VIA_RC=$(CHECK_VIA_RC) $(OPENROAD) -no_init -threads $(CHECK_THREADS) \
	  -exit scripts/check_parasitics.tcl > $(@D)/extraction_vias.log 2>&1 || { tail -n 5 $(@D)/extraction_vias.log; rm -f $@; exit 1; }

# CLOCK TREE AND CLOCK SLEW
# One session for each corner, side by side. Arguments: script, layout, parasitics, corner,
# log, report, further settings.
clock_check = CHECK_DEF=$(2) CHECK_SPEF=$(3) CHECK_CORNER=$(4) CHECK_REPORT=$(6) CHECK_MODES="$(CHECK_MODES)" \
  CHECK_THREADS=$(CHECK_THREADS) $(7) $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit $(1) > $(5) 2>&1

# Arguments: file name, script, check name, parasitics.
define clock_corners
	@mkdir -p $(CHECK_DIR)
	@pids=""; \
	for corner in $(CHECK_CORNERS); do \
	  $(call clock_check,$(2),$(CHECK_FINAL_DEF),$(4),$$corner,$(CHECK_DIR)/$(1)_$$corner.log,$(CHECK_DIR)/$(1)_$$corner.txt,) & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/$(1)_$(corner).txt) > $(CHECK_DIR)/$(1).txt 2> /dev/null; \
	failed=""; \
	for corner in $(CHECK_CORNERS); do \
	  grep -E '^(PASS|FAIL) ' $(CHECK_DIR)/$(1)_$$corner.log | tail -n 1; \
	  grep -q '^PASS ' $(CHECK_DIR)/$(1)_$$corner.log || failed="$$failed $$corner"; \
	done; \
	if test $$status -eq 0 && test -z "$$failed"; then echo "PASS  $(3): corners $(CHECK_CORNERS), modes $(CHECK_MODES)"; \
	else echo "FAIL  $(3): failed or did not run at$$failed, see $(CHECK_DIR)/$(1)_CORNER.log"; exit 1; fi
endef

check-clock-tree: $(CHECK_FINAL_DEF) $(CHECK_SPEF)
	$(call clock_corners,clock_tree,scripts/check_clock_tree.tcl,clock tree,$(CHECK_SPEF))

check-clock-slew: $(CHECK_FINAL_DEF) $(CHECK_SLEW_SPEF)
	$(call clock_corners,clock_slew,scripts/check_clock_slew.tcl,clock slew,$(CHECK_SLEW_SPEF))

# PORT BUDGET REFERENCE
# The register that the core_clk port budgets count from, in the functional mode, with its
# arrival against the east-edge mean of the clock arrival table
port-reference: CHECK_MODES := func
port-reference: $(CHECK_FINAL_DEF) $(CHECK_SPEF)
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/port_reference*.txt; status=0; \
	for corner in $(CHECK_CORNERS); do \
	  $(call clock_check,scripts/port_reference.tcl,$(CHECK_FINAL_DEF),$(CHECK_SPEF),$$corner,$(CHECK_DIR)/port_reference_$$corner.log,$(CHECK_DIR)/port_reference_$$corner.txt,) \
	    || { status=1; tail -n 3 $(CHECK_DIR)/port_reference_$$corner.log; }; \
	  cat $(CHECK_DIR)/port_reference_$$corner.txt >> $(CHECK_DIR)/port_reference.txt || status=1; \
	done; \
	cat $(CHECK_DIR)/port_reference.txt; exit $$status

# UTILIZATION AND VT MIX
# The placed design always, the final layout once it exists
check-utilization: $(CHECK_PLACED_DEF)
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(CHECK_PLACED_DEF) $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/check_utilization.tcl \
	  > $(CHECK_DIR)/utilization_placed.log 2>&1; status=$$?; \
	  echo -n "placed: "; $(call check_verdict,$(CHECK_DIR)/utilization_placed.log,$$status)
	@if test -f $(CHECK_FINAL_DEF); then \
	  CHECK_DEF=$(CHECK_FINAL_DEF) $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/check_utilization.tcl \
	    > $(CHECK_DIR)/utilization_final.log 2>&1; status=$$?; \
	  echo -n "final: "; $(call check_verdict,$(CHECK_DIR)/utilization_final.log,$$status); \
	else echo "note: no final layout at $(CHECK_FINAL_DEF), so only the placed design is judged"; fi

# BIST FIGURES
check-bist:
	@mkdir -p $(CHECK_DIR)
	@logs="$(BIST_LOGS)"; \
	if test -z "$$logs"; then \
	  for test in $(BIST_TESTS); do \
	    log=$(CHECK_DIR)/bist_$$test.log; logs="$$logs $$log"; \
	    $(POPPY) sim --threads $(CHECK_THREADS) --seed $(CHECK_SEED) --timescale 1ns/1ps --top fragment_engine_tb \
	      $(CHECK_RTL_CELL_MODELS) $(CHECK_RTL) $(CHECK_BENCH) +test=$$test +period_ns=$(CHECK_PERIOD_NS) > $$log 2>&1; \
	    echo "testbench run +test=$$test: simulator exit $$?" >> $$log; \
	  done; \
	fi; \
	$(PYTHON) scripts/check_bist.py $$logs > $(CHECK_DIR)/bist.log 2>&1; status=$$?; \
	  $(call check_verdict,$(CHECK_DIR)/bist.log,$$status)

# GENERATED TABLES OF THE INTEGRATION NOTES
east-pin-order: $(CHECK_FINAL_DEF)
	$(PYTHON) scripts/east_pin_order.py $(CHECK_FINAL_DEF) doc/east_pin_order.rst

clock-arrival-table: $(CHECK_DIR)/clock_tree.txt
	$(PYTHON) scripts/clock_arrival_table.py $(CHECK_DIR)/clock_tree.txt doc/clock_arrival.rst

$(CHECK_DIR)/clock_tree.txt:
	@test -f $@ || { echo "$@ is written by make check-clock-tree on the final layout"; exit 1; }

CHECK_CHAINS ?= $(or $(SCAN_CHAINS),$(CHECK_BUILD)/scan/chains.txt)

scan-chain-table: $(CHECK_CHAINS)
	$(PYTHON) scripts/scan_chain_table.py $(CHECK_CHAINS) doc/scan_chains.rst

# BAD INPUTS
# Each case of tests/cases/checks/expect.txt runs one check on a bad input, which must fail
# with the text given there. The clock cases time one corner in one mode, since only
# the failure matters. CHECK_CASE_DEF and CHECK_CASE_SPEF name the routed layout they
# start from.
CHECK_CASE_DIR := $(CHECK_DIR)/cases
CHECK_CASE_DEF ?= $(CHECK_FINAL_DEF)
CHECK_CASE_SPEF ?= $(CHECK_SPEF)
CHECK_CASE_SLEW_SPEF ?= $(CHECK_SLEW_SPEF)
CHECK_CASE_CLOCK := CHECK_MODES=func

check-case-reset-rtl: $(CHECK_CELL_MODELS)
	@rm -rf $(CHECK_CASE_DIR)/$@ && mkdir -p $(CHECK_CASE_DIR)/$@ && cp -r rtl $(CHECK_CASE_DIR)/$@/
	@patch -s -p1 -d $(CHECK_CASE_DIR)/$@ < tests/cases/checks/reset_credit_count_unreset.patch \
	  > $(CHECK_CASE_DIR)/$@/log 2>&1 && \
	  $(call reset_simulate,$(CHECK_RTL_CELL_MODELS),$(addprefix $(CHECK_CASE_DIR)/$@/,$(CHECK_RTL)),,$(CHECK_CASE_DIR)/$@/log); \
	  echo "exit $$?" >> $(CHECK_CASE_DIR)/$@/log

check-case-reset-netlist: $(CHECK_CELL_MODELS) $(CHECK_SYNTH_NETLIST)
	@rm -rf $(CHECK_CASE_DIR)/$@ && mkdir -p $(CHECK_CASE_DIR)/$@
	@$(PYTHON) tests/cases/checks/netlist_drop_reset.py 'u_request_input\.reserved' $(CHECK_SYNTH_NETLIST) \
	  $(CHECK_CASE_DIR)/$@/netlist.v > $(CHECK_CASE_DIR)/$@/log 2>&1 && \
	  $(call reset_simulate,$(CHECK_CELL_MODELS),$(CHECK_CASE_DIR)/$@/netlist.v,-nospecify,$(CHECK_CASE_DIR)/$@/log); \
	  echo "exit $$?" >> $(CHECK_CASE_DIR)/$@/log

check-case-clock-tree: $(CHECK_CASE_DEF) $(CHECK_CASE_SPEF)
	@rm -rf $(CHECK_CASE_DIR)/$@ && mkdir -p $(CHECK_CASE_DIR)/$@
	@$(PYTHON) tests/cases/checks/spef_scale_net.py 'g_state[1].u_collar.u_macro/rclk' 2000 $(CHECK_CASE_SPEF) \
	  $(CHECK_CASE_DIR)/$@/parasitics.spef > $(CHECK_CASE_DIR)/$@/setup.log 2>&1 && \
	  $(call clock_check,scripts/check_clock_tree.tcl,$(CHECK_CASE_DEF),$(CHECK_CASE_DIR)/$@/parasitics.spef,typical,$(CHECK_CASE_DIR)/$@/log,,$(CHECK_CASE_CLOCK)); \
	  echo "exit $$?" >> $(CHECK_CASE_DIR)/$@/log

check-case-clock-slew: $(CHECK_CASE_DEF) $(CHECK_CASE_SLEW_SPEF)
	@rm -rf $(CHECK_CASE_DIR)/$@ && mkdir -p $(CHECK_CASE_DIR)/$@
	@$(call clock_check,scripts/check_clock_slew.tcl,$(CHECK_CASE_DEF),$(CHECK_CASE_SLEW_SPEF),typical,$(CHECK_CASE_DIR)/$@/log,,$(CHECK_CASE_CLOCK) CHECK_EXTRA_SDC=tests/cases/checks/clock_slew_tight.sdc); \
	  echo "exit $$?" >> $(CHECK_CASE_DIR)/$@/log

check-case-clock-no-layout: $(CHECK_CASE_SPEF)
	@rm -rf $(CHECK_CASE_DIR)/$@ && mkdir -p $(CHECK_CASE_DIR)/$@
	@$(call clock_check,scripts/check_clock_tree.tcl,$(CHECK_CASE_DIR)/$@/missing.def,$(CHECK_CASE_SPEF),typical,$(CHECK_CASE_DIR)/$@/log,,$(CHECK_CASE_CLOCK)); \
	  echo "exit $$?" >> $(CHECK_CASE_DIR)/$@/log

# The extraction for the clock slew check, given an RC file whose one via line cannot be
# read and one that sets no via resistance
check-case-via-rc-unread check-case-via-rc-none: $(CHECK_CASE_DEF)
	@rm -rf $(CHECK_CASE_DIR)/$@ && mkdir -p $(CHECK_CASE_DIR)/$@
	@CHECK_DEF=$(CHECK_CASE_DEF) CHECK_SPEF=$(CHECK_CASE_DIR)/$@/parasitics.spef \
	  CHECK_VIA_RC=tests/cases/checks/$(patsubst check-case-%,%,$@).tcl $(OPENROAD) -no_init -threads $(CHECK_THREADS) \
	  -exit scripts/check_parasitics.tcl > $(CHECK_CASE_DIR)/$@/log 2>&1; \
	  echo "exit $$?" >> $(CHECK_CASE_DIR)/$@/log

check-case-utilization: $(CHECK_PLACED_DEF)
	@rm -rf $(CHECK_CASE_DIR)/$@ && mkdir -p $(CHECK_CASE_DIR)/$@
	@$(PYTHON) tests/cases/checks/def_swap_vt.py 0.3 $(CHECK_PLACED_DEF) $(CHECK_CASE_DIR)/$@/placed.def \
	  > $(CHECK_CASE_DIR)/$@/log 2>&1 && \
	  CHECK_DEF=$(CHECK_CASE_DIR)/$@/placed.def $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit \
	    scripts/check_utilization.tcl >> $(CHECK_CASE_DIR)/$@/log 2>&1; \
	  echo "exit $$?" >> $(CHECK_CASE_DIR)/$@/log

check-case-bist-missed:
	@rm -rf $(CHECK_CASE_DIR)/$@ && mkdir -p $(CHECK_CASE_DIR)/$@
	@$(PYTHON) scripts/check_bist.py tests/cases/checks/bist_missed_macro.txt > $(CHECK_CASE_DIR)/$@/log 2>&1; \
	  echo "exit $$?" >> $(CHECK_CASE_DIR)/$@/log

check-case-bist-long:
	@rm -rf $(CHECK_CASE_DIR)/$@ && mkdir -p $(CHECK_CASE_DIR)/$@
	@$(PYTHON) scripts/check_bist.py tests/cases/checks/bist_too_long.txt > $(CHECK_CASE_DIR)/$@/log 2>&1; \
	  echo "exit $$?" >> $(CHECK_CASE_DIR)/$@/log

check-cases:
	@passed=0; failed=0; \
	while IFS='|' read -r name text; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-case-$$name > /dev/null 2>&1; \
	  log=$(CHECK_CASE_DIR)/check-case-$$name/log; \
	  if test -f $$log && tail -n 1 $$log | grep -q '^exit [1-9]' && grep -qF "$$text" $$log; then \
	    echo "check case $$name: failed as expected ($$text)"; passed=$$((passed + 1)); \
	  else \
	    echo "check case $$name: did not fail with '$$text', see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done < tests/cases/checks/expect.txt; \
	echo "check cases: $$passed passed, $$failed failed"; test $$failed -eq 0

# OWN SIGN-OFF CHECKS
# Run after the sign-off command. Every check runs, and the target fails if any failed.
SIGNOFF_OWN := equiv-synth check-reset check-clock-tree check-clock-slew check-utilization check-bist scan-check \
  scan-sim floorplan-check

signoff-own:
	@passed=0; failed=0; missed=""; \
	for target in $(SIGNOFF_OWN); do \
	  echo "== $$target"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$target"; fi; \
	done; \
	test $$failed -eq 0 || echo "failed:$$missed"; \
	echo "own checks: $$passed passed, $$failed failed"; test $$failed -eq 0
