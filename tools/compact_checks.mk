# OWN CHECKS OF RELEASE 1.5
# Included by tools/compact.mk, and run from the repository root. The derivative's floorplan
# and east pin order have checks of their own; the utilization check reads the derivative's
# start figure and limit from its settings. openroad runs the Tcl checks. No layout file is
# a prerequisite, so that a check never starts a layout stage: each reports a missing file
# itself as a check that cannot run.

COMPACT_PLACED_DEF = $(COMPACT_BUILD)/place/$(PNR_DESIGN).def
COMPACT_FINAL_DEF = $(COMPACT_BUILD)/final/$(PNR_DESIGN).def
COMPACT_CHECK_DIR ?= $(COMPACT_BUILD)/checks
COMPACT_CASE_DIR ?= $(COMPACT_BUILD)/cases/compact
# The east order is judged on the final layout, or on the layout that this names
COMPACT_EAST_DEF ?= $(COMPACT_FINAL_DEF)
# The bad inputs are copies of this layout
COMPACT_CASE_DEF ?= $(COMPACT_FINAL_DEF)
COMPACT_CASES ?= tests/cases/compact/expect.txt

# Arguments: DEF, log.
compact_floorplan = CHECK_DEF=$(1) CHECK_FLOORPLAN_DEF=$(COMPACT_BUILD)/floorplan/$(PNR_DESIGN).def CHECK_NETLIST=$(COMPACT_NETLIST) FLOW_CONFIG=$(COMPACT_SETTINGS) \
  $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/check_compact_floorplan.tcl > $(2) 2>&1
compact_utilization = CHECK_DEF=$(1) FLOW_CONFIG=$(COMPACT_SETTINGS) \
  $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/check_utilization.tcl > $(2) 2>&1
compact_east_order = $(PYTHON) scripts/check_east_order.py $(1) doc/east_pin_order.rst > $(2) 2>&1

.PHONY: compact-floorplan-check compact-floorplan-final compact-check-utilization compact-check-east-order \
  compact-cases

# FLOORPLAN
# Arguments: DEF, log.
define compact_floorplan_check
	@mkdir -p $(COMPACT_CHECK_DIR)
	@$(call compact_floorplan,$(1),$(2)); status=$$?; \
	  grep -E '^(note|FAIL)  ' $(2); $(call check_verdict,$(2),$$status)
endef

compact-floorplan-check:
	$(call compact_floorplan_check,$(COMPACT_PLACED_DEF),$(COMPACT_CHECK_DIR)/floorplan_placed.log)

compact-floorplan-final:
	$(call compact_floorplan_check,$(COMPACT_FINAL_DEF),$(COMPACT_CHECK_DIR)/floorplan_final.log)

# UTILIZATION AND VT MIX
# The placed layout always, the final layout once it exists
compact-check-utilization:
	@mkdir -p $(COMPACT_CHECK_DIR)
	@$(call compact_utilization,$(COMPACT_PLACED_DEF),$(COMPACT_CHECK_DIR)/utilization_placed.log); status=$$?; \
	  echo -n "placed: "; $(call check_verdict,$(COMPACT_CHECK_DIR)/utilization_placed.log,$$status)
	@if test -f $(COMPACT_FINAL_DEF); then \
	  $(call compact_utilization,$(COMPACT_FINAL_DEF),$(COMPACT_CHECK_DIR)/utilization_final.log); status=$$?; \
	  echo -n "final: "; $(call check_verdict,$(COMPACT_CHECK_DIR)/utilization_final.log,$$status); \
	else echo "note: no final layout at $(COMPACT_FINAL_DEF), so only the placed layout is judged"; fi

# EAST PIN ORDER
# Release 1.0's order from north to south, by name only
compact-check-east-order:
	@mkdir -p $(COMPACT_CHECK_DIR)
	@$(call compact_east_order,$(COMPACT_EAST_DEF),$(COMPACT_CHECK_DIR)/east_order.log); status=$$?; \
	  grep -E '^(east pins:|FAIL  )' $(COMPACT_CHECK_DIR)/east_order.log; \
	  $(call check_verdict,$(COMPACT_CHECK_DIR)/east_order.log,$$status)

# BAD INPUTS
# Each case of COMPACT_CASES writes a damaged copy of the layout and runs one check on it,
# which must fail with the text given there. A check that cannot run (exit 2) has caught
# nothing. The three checks must also pass on the layout itself.
compact-cases:
	@rm -rf $(COMPACT_CASE_DIR) && mkdir -p $(COMPACT_CASE_DIR)/clean
	@passed=0; failed=0; clean=$(COMPACT_CASE_DIR)/clean; \
	run() { \
	  case $$1 in \
	    floorplan) $(call compact_floorplan,$$2,$$3);; \
	    utilization) $(call compact_utilization,$$2,$$3);; \
	    east) $(call compact_east_order,$$2,$$3);; \
	    *) echo "no check named $$1" > $$3; return 2;; \
	  esac; \
	}; \
	for check in floorplan utilization east; do \
	  if run $$check $(COMPACT_CASE_DEF) $$clean/$$check.log; then \
	    echo "ok    clean: the $$check check passes on $(COMPACT_CASE_DEF)"; passed=$$((passed + 1)); \
	  else echo "FAIL  clean: the $$check check does not pass on $(COMPACT_CASE_DEF), see $$clean/$$check.log"; \
	    failed=$$((failed + 1)); fi; \
	done; \
	while IFS='|' read -r name check text; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  folder=$(COMPACT_CASE_DIR)/$$name; mkdir -p $$folder; log=$$folder/log; \
	  if ! $(PYTHON) tests/cases/compact/$$name.py $(COMPACT_CASE_DEF) $$folder/$(PNR_DESIGN).def \
	    > $$folder/setup.log 2>&1; then \
	    echo "FAIL  $$name: the bad input was not written, see $$folder/setup.log"; \
	    failed=$$((failed + 1)); continue; fi; \
	  run $$check $$folder/$(PNR_DESIGN).def $$log; status=$$?; \
	  if test $$status -eq 1 && grep -qF -- "$$text" $$log; then \
	    echo "ok    $$name caught: $$text"; passed=$$((passed + 1)); \
	  else echo "FAIL  $$name: the $$check check did not fail with '$$text' (exit $$status), see $$log"; \
	    failed=$$((failed + 1)); fi; \
	done < $(COMPACT_CASES); \
	echo "compact cases: $$passed passed, $$failed failed"; test $$failed -eq 0

# WRITE AND CORE RESET RACE
# tests/reset/write_race_tb.sv delays the core reset into the fabric's synchronizer and
# sweeps the reset pin over template, header and state writes. Revision 1.5 must pass each
# run below. Revision 1.4 (revision 1.1's and 1.4's patches alone) must lose a write after
# OKAY in each bad run: with traffic at the rated clock, and idle at the 1.25 GHz grade's.
COMPACT_RACE_DIR ?= $(COMPACT_BUILD)/race
COMPACT_RACE_RUNS ?= skew_ps=0 skew_ps=600 skew_ps=850 skew_ps=600,traffic=1 skew_ps=850,traffic=1,ahb_phase_ps=1133 \
  core_period_ps=800,skew_ps=600 core_period_ps=800,skew_ps=750,ahb_phase_ps=1591 core_period_ps=800,skew_ps=600,traffic=1
COMPACT_RACE_BAD_RUNS ?= skew_ps=600,traffic=1 core_period_ps=800,skew_ps=600
COMPACT_RACE_BEFORE := $(COMPACT_RACE_DIR)/revision_1_4

# Arguments: design files, runs, folder, wanted (pass or lost).
define compact_race
	@mkdir -p $(3)
	@failed=0; \
	for run in $(2); do \
	  log=$(3)/$$(echo $$run | tr ',=' '__').log; \
	  $(POPPY) sim --threads $(CHECK_THREADS) --seed $(CHECK_SEED) --timescale 1ns/1ps --top write_race_tb \
	    $(CHECK_RTL_CELL_MODELS) $(1) $(CHECK_MACRO_MODELS) tests/reset/write_race_tb.sv \
	    $$(echo +$$run | sed 's/,/ +/g') > $$log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^RACE (PASS|FAIL)' $$log | tail -n 1); \
	  lost=$$(grep -c 'OKAY .* after the fall, read' $$log); \
	  if test $(4) = pass && test $$status -eq 0 && test "$$verdict" = "RACE PASS"; then \
	    echo "PASS  race $$run: $$(grep -E ' lost, ' $$log | sed -E 's/^([a-z]+) .*: ([0-9]+) steps, ([0-9]+) OKAY, ([0-9]+) ERROR.*/\1 \3 OKAY \4 ERROR/' | paste -sd ',' | sed 's/,/, /g'), none lost"; \
	  elif test $(4) = lost && test $$status -ne 0 && test "$${verdict#RACE FAIL}" != "$$verdict" && test $$lost -gt 0; then \
	    echo "ok    race $$run on revision 1.4: $$lost writes lost after OKAY, $$verdict"; \
	  else \
	    echo "FAIL  race $$run: exit $$status, $${verdict:-no verdict}, $$lost lost after OKAY ($$log)"; failed=1; \
	  fi; \
	done; test $$failed -eq 0
endef

.PHONY: compact-write-race compact-race-case
compact-write-race: compact-src
	$(call compact_race,$(COMPACT_RTL),$(COMPACT_RACE_RUNS),$(COMPACT_RACE_DIR)/revision_1_5,pass)

compact-race-case:
	@mkdir -p $(COMPACT_RACE_DIR)
	@$(PYTHON) scripts/eco_sources.py --patch $(ECO_PATCH) --patch eco/revision_1_4.patch --out $(COMPACT_RACE_BEFORE)/src \
	  > $(COMPACT_RACE_DIR)/sources.log 2>&1 || { cat $(COMPACT_RACE_DIR)/sources.log; exit 1; }
	$(call compact_race,$(patsubst $(COMPACT_SRC)/%,$(COMPACT_RACE_BEFORE)/src/%,$(COMPACT_RTL)),$(COMPACT_RACE_BAD_RUNS),$(COMPACT_RACE_BEFORE),lost)
