# HAND-OFF TABLES AND READ-BACK CHECKS
# Included by the top Makefile after the other includes, and run from the repository root.
# Every view is read back with openroad as the chip will read it, from the build folder
# that HANDOFF_BUILD names (PNR_BUILD by default). Results go to HANDOFF_OUT.

HANDOFF_BUILD ?= $(PNR_BUILD)
HANDOFF_OUT ?= $(HANDOFF_BUILD)/handoff
HANDOFF_FINAL ?= $(HANDOFF_BUILD)/final
HANDOFF_VIEWS ?= $(HANDOFF_BUILD)/views
HANDOFF_DEF ?= $(HANDOFF_FINAL)/$(PNR_DESIGN).def
HANDOFF_NETLIST ?= $(HANDOFF_FINAL)/$(PNR_DESIGN).v
HANDOFF_LEF ?= $(HANDOFF_VIEWS)/$(PNR_DESIGN).lef
HANDOFF_CHAINS ?= $(HANDOFF_BUILD)/scan/chains.txt
HANDOFF_CLOCK_TREE := $(HANDOFF_BUILD)/checks/clock_tree.txt
HANDOFF_CORNERS ?= slow typical fast
HANDOFF_MODES ?= $(PNR_MODES)
HANDOFF_THREADS ?= 1
HANDOFF_DOC ?= doc
# The east pin table that the abstract's pins are held to, release 1.0's unless a layout has its own
HANDOFF_PIN_TABLE ?= $(HANDOFF_DOC)/east_pin_order.rst
# The source constraints that the written ones are compared with
HANDOFF_SOURCE_SDC ?= $(PNR_SDC)
HANDOFF_TABLES := east_pin_order clock_arrival scan_chains
HANDOFF_ARRIVAL_TITLE ?=
HANDOFF_CHAINS_TITLE ?=

.PHONY: handoff-tables handoff-docs handoff-check handoff-check-lef handoff-check-liberty handoff-check-sdc \
  handoff-check-tables handoff-cases

# TABLES
# Built into the build folder, where the sign-off command compares them with the
# committed ones. The clock tree check runs again when its report is older than the layout.
handoff-tables:
	@mkdir -p $(HANDOFF_OUT)
	@test -f $(HANDOFF_DEF) || { echo "handoff: $(HANDOFF_DEF) is missing"; exit 1; }
	@if ! test $(HANDOFF_CLOCK_TREE) -nt $(HANDOFF_DEF); then \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-clock-tree CHECK_BUILD=$(HANDOFF_BUILD); \
	fi
	$(PYTHON) scripts/east_pin_order.py $(HANDOFF_DEF) $(HANDOFF_OUT)/east_pin_order.rst
	$(PYTHON) scripts/clock_arrival_table.py $(HANDOFF_CLOCK_TREE) $(HANDOFF_OUT)/clock_arrival.rst \
	  $(if $(HANDOFF_ARRIVAL_TITLE),--title "$(HANDOFF_ARRIVAL_TITLE)")
	$(PYTHON) scripts/scan_chain_table.py $(HANDOFF_CHAINS) $(HANDOFF_OUT)/scan_chains.rst \
	  $(if $(HANDOFF_CHAINS_TITLE),--title "$(HANDOFF_CHAINS_TITLE)")

handoff-docs: handoff-tables
	@for table in $(HANDOFF_TABLES); do cp $(HANDOFF_OUT)/$$table.rst $(HANDOFF_DOC)/$$table.rst; \
	  echo "$(HANDOFF_DOC)/$$table.rst copied from $(HANDOFF_OUT)"; done

# LEF ABSTRACT
# Against the final layout and the committed east-edge pin order
handoff-check-lef:
	@mkdir -p $(HANDOFF_OUT)
	@HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_PIN_ORDER=$(HANDOFF_PIN_TABLE) \
	  $(OPENROAD) -no_init -threads 1 -exit scripts/check_handoff_lef.tcl > $(HANDOFF_OUT)/lef.log 2>&1; status=$$?; \
	  grep -E '^FAIL  [a-z]+/' $(HANDOFF_OUT)/lef.log; \
	  grep -q -E '^(PASS|FAIL) ' $(HANDOFF_OUT)/lef.log || echo "FAIL  lef: no verdict, see $(HANDOFF_OUT)/lef.log"; \
	  $(call check_verdict,$(HANDOFF_OUT)/lef.log,$$status)

# LIBERTY
# Each corner's view in a top of its own against flat timing of the final netlist with
# that corner's parasitics, both under the functional constraints. The corners run side
# by side, each side in a session of one corner. Arguments: side, corner, folder.
handoff_timing = rm -f $(3)/$(1)_$(2).txt $(3)/$(1)_$(2).txt.part; \
  HANDOFF_SIDE=$(1) HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
  HANDOFF_SDC=$(HANDOFF_FINAL)/$(PNR_DESIGN)_func.sdc HANDOFF_SPEF=$(HANDOFF_FINAL)/$(PNR_DESIGN)_$(2).spef \
  HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_LIBERTY=$(or $(4),$(HANDOFF_VIEWS)/$(PNR_DESIGN)_$(2).lib) \
  HANDOFF_FIGURES=$(3)/$(1)_$(2).txt HANDOFF_THREADS=$(HANDOFF_THREADS) \
  $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit scripts/check_handoff_timing.tcl > $(3)/$(1)_$(2).log 2>&1

handoff_figures = $(foreach corner,$(2),$(corner) $(1)/flat_$(corner).txt $(1)/view_$(corner).txt)

handoff-check-liberty:
	@mkdir -p $(HANDOFF_OUT)/liberty
	@pids=""; \
	for corner in $(HANDOFF_CORNERS); do \
	  { $(call handoff_timing,flat,$$corner,$(HANDOFF_OUT)/liberty); \
	    $(call handoff_timing,view,$$corner,$(HANDOFF_OUT)/liberty); } & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	grep -h '^FAIL' $(HANDOFF_OUT)/liberty/*_*.log; \
	$(PYTHON) scripts/check_handoff_liberty.py $(call handoff_figures,$(HANDOFF_OUT)/liberty,$(HANDOFF_CORNERS)) \
	  > $(HANDOFF_OUT)/liberty.log 2>&1; status=$$?; \
	cat $(HANDOFF_OUT)/liberty.log; test $$status -eq 0

# CONSTRAINTS
# Each mode's source constraints and the ones that the final stage wrote, on the final
# netlist with the slow corner's parasitics. The written ones are held to the source's
# summary of the same mode. Arguments: constraints, mode, summary, reference, log.
handoff_sdc = HANDOFF_MODE=$(2) HANDOFF_SDC=$(1) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
  HANDOFF_SPEF=$(HANDOFF_FINAL)/$(PNR_DESIGN)_slow.spef HANDOFF_SDC_FAULTS='$(PNR_SDC_FAULTS)' \
  HANDOFF_SUMMARY=$(3) HANDOFF_REFERENCE=$(4) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit scripts/check_handoff_sdc.tcl > $(5) 2>&1

handoff-check-sdc:
	@mkdir -p $(HANDOFF_OUT)/sdc
	@rm -f $(HANDOFF_OUT)/sdc/*
	@pids=""; \
	for mode in $(HANDOFF_MODES); do \
	  folder=$(HANDOFF_OUT)/sdc; \
	  { $(call handoff_sdc,$(HANDOFF_SOURCE_SDC),$$mode,$$folder/source_$$mode.txt,none,$$folder/source_$$mode.log); \
	    $(call handoff_sdc,$(HANDOFF_FINAL)/$(PNR_DESIGN)_$$mode.sdc,$$mode,$$folder/written_$$mode.txt,$$folder/source_$$mode.txt,$$folder/written_$$mode.log); } & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	failed=""; \
	for mode in $(HANDOFF_MODES); do \
	  for kind in source written; do \
	    log=$(HANDOFF_OUT)/sdc/$${kind}_$$mode.log; \
	    grep -E '^(unmatched|unconstrained|differs from)' $$log; \
	    if grep -q -E '^(PASS|FAIL) ' $$log; then grep -E '^(PASS|FAIL) ' $$log | tail -n 1; \
	    else echo "FAIL  constraints ($$mode, $$kind): no verdict, see $$log"; fi; \
	    grep -q '^PASS ' $$log || failed="$$failed $$kind/$$mode"; \
	  done; \
	done; \
	if test -z "$$failed"; then echo "PASS  constraints: modes $(HANDOFF_MODES), source and written"; \
	else echo "FAIL  constraints:$$failed"; exit 1; fi

# TABLES AGAINST THE COMMITTED ONES
handoff-check-tables: handoff-tables
	@$(PYTHON) scripts/check_handoff_tables.py \
	  $(foreach table,$(HANDOFF_TABLES),$(HANDOFF_OUT)/$(table).rst $(HANDOFF_DOC)/$(table).rst) \
	  > $(HANDOFF_OUT)/tables.log 2>&1; status=$$?; cat $(HANDOFF_OUT)/tables.log; exit $$status

# ALL READ-BACK CHECKS
# Every check runs, and the target fails if any failed.
HANDOFF_CHECKS := handoff-check-lef handoff-check-liberty handoff-check-sdc handoff-check-tables

handoff-check:
	@passed=0; failed=0; missed=""; \
	for target in $(HANDOFF_CHECKS); do \
	  echo "== $$target"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$target"; fi; \
	done; \
	test $$failed -eq 0 || echo "failed:$$missed"; \
	echo "read-back checks: $$passed passed, $$failed failed"; test $$failed -eq 0

# BAD INPUTS
# Each case of tests/cases/handoff/expect.txt runs one check on a bad input made from the build,
# which must fail with the text given there.
HANDOFF_CASE_DIR := $(HANDOFF_OUT)/cases

handoff-case-lef-pin-moved:
	@rm -rf $(HANDOFF_CASE_DIR)/$@ && mkdir -p $(HANDOFF_CASE_DIR)/$@
	@$(PYTHON) tests/cases/handoff/lef_move_pin.py 'mac_data[7]' 0.144 $(HANDOFF_LEF) $(HANDOFF_CASE_DIR)/$@/abstract.lef \
	  > $(HANDOFF_CASE_DIR)/$@/log 2>&1 && \
	  HANDOFF_LEF=$(HANDOFF_CASE_DIR)/$@/abstract.lef HANDOFF_DEF=$(HANDOFF_DEF) \
	  HANDOFF_PIN_ORDER=$(HANDOFF_PIN_TABLE) \
	  $(OPENROAD) -no_init -threads 1 -exit scripts/check_handoff_lef.tcl >> $(HANDOFF_CASE_DIR)/$@/log 2>&1; \
	  echo "exit $$?" >> $(HANDOFF_CASE_DIR)/$@/log

handoff-case-lef-missing:
	@rm -rf $(HANDOFF_CASE_DIR)/$@ && mkdir -p $(HANDOFF_CASE_DIR)/$@
	@HANDOFF_LEF=$(HANDOFF_CASE_DIR)/$@/missing.lef HANDOFF_DEF=$(HANDOFF_DEF) \
	  HANDOFF_PIN_ORDER=$(HANDOFF_PIN_TABLE) \
	  $(OPENROAD) -no_init -threads 1 -exit scripts/check_handoff_lef.tcl > $(HANDOFF_CASE_DIR)/$@/log 2>&1; \
	  echo "exit $$?" >> $(HANDOFF_CASE_DIR)/$@/log

# The clock port's driving cell counted into every arc of the typical view
handoff-case-liberty-driver-counted:
	@rm -rf $(HANDOFF_CASE_DIR)/$@ && mkdir -p $(HANDOFF_CASE_DIR)/$@
	@folder=$(HANDOFF_CASE_DIR)/$@; \
	$(PYTHON) tests/cases/handoff/liberty_shift_arcs.py core_clk 25 $(HANDOFF_VIEWS)/$(PNR_DESIGN)_typical.lib \
	  $$folder/view.lib > $$folder/log 2>&1 && \
	{ $(call handoff_timing,flat,typical,$$folder); $(call handoff_timing,view,typical,$$folder,$$folder/view.lib); \
	  $(PYTHON) scripts/check_handoff_liberty.py $(call handoff_figures,$$folder,typical) >> $$folder/log 2>&1; }; \
	  echo "exit $$?" >> $$folder/log

handoff-case-sdc-unconstrained:
	@rm -rf $(HANDOFF_CASE_DIR)/$@ && mkdir -p $(HANDOFF_CASE_DIR)/$@
	@folder=$(HANDOFF_CASE_DIR)/$@; \
	$(PYTHON) tests/cases/handoff/sdc_damage.py --drop-port mac_end $(HANDOFF_FINAL)/$(PNR_DESIGN)_func.sdc \
	  $$folder/func.sdc > $$folder/log 2>&1 && \
	  $(call handoff_sdc,$$folder/func.sdc,func,$$folder/summary.txt,none,$$folder/check.log); status=$$?; \
	  cat $$folder/check.log >> $$folder/log; echo "exit $$status" >> $$folder/log

handoff-case-sdc-unmatched:
	@rm -rf $(HANDOFF_CASE_DIR)/$@ && mkdir -p $(HANDOFF_CASE_DIR)/$@
	@folder=$(HANDOFF_CASE_DIR)/$@; \
	$(PYTHON) tests/cases/handoff/sdc_damage.py --stale-cell 'u_request_input.credits[9]$$_DFF_P_' \
	  $(HANDOFF_FINAL)/$(PNR_DESIGN)_func.sdc $$folder/func.sdc > $$folder/log 2>&1 && \
	  $(call handoff_sdc,$$folder/func.sdc,func,$$folder/summary.txt,none,$$folder/check.log); status=$$?; \
	  cat $$folder/check.log >> $$folder/log; echo "exit $$status" >> $$folder/log

handoff-case-tables-stale: handoff-tables
	@rm -rf $(HANDOFF_CASE_DIR)/$@ && mkdir -p $(HANDOFF_CASE_DIR)/$@
	@folder=$(HANDOFF_CASE_DIR)/$@; \
	$(PYTHON) tests/cases/handoff/table_swap_rows.py 1 2 $(HANDOFF_OUT)/east_pin_order.rst $$folder/east_pin_order.rst \
	  > $$folder/log 2>&1 && \
	  $(PYTHON) scripts/check_handoff_tables.py $(HANDOFF_OUT)/east_pin_order.rst $$folder/east_pin_order.rst \
	  >> $$folder/log 2>&1; echo "exit $$?" >> $$folder/log

handoff-cases:
	@passed=0; failed=0; \
	while IFS='|' read -r name text; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-case-$$name > /dev/null 2>&1; \
	  log=$(HANDOFF_CASE_DIR)/handoff-case-$$name/log; \
	  if test -f $$log && tail -n 1 $$log | grep -q '^exit [1-9]' && grep -qF "$$text" $$log; then \
	    echo "handoff case $$name: failed as expected ($$text)"; passed=$$((passed + 1)); \
	  else \
	    echo "handoff case $$name: did not fail with '$$text', see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done < tests/cases/handoff/expect.txt; \
	echo "handoff cases: $$passed passed, $$failed failed"; test $$failed -eq 0

# PORT BUDGET REFERENCE OF EVERY LAYOUT
# Release 1.0, revision 1.1, the grade and releases 1.3 to 1.5, each on its own settings
.PHONY: port-references
port-references:
	@status=0; \
	echo "== release 1.0"; $(MAKE) --no-print-directory port-reference || status=1; \
	echo "== revision 1.1"; $(MAKE) --no-print-directory port-reference CHECK_BUILD=$(ECO_BUILD) || status=1; \
	echo "== 1.25 GHz grade"; $(GRADE_MAKE) port-reference || status=1; \
	echo "== release 1.3"; $(SPARES_MAKE) port-reference || status=1; \
	echo "== release 1.4"; $(METAL_AS_RELEASE) port-reference || status=1; \
	echo "== release 1.5"; $(COMPACT_MAKE) port-reference || status=1; \
	exit $$status
