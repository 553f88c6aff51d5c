# Fragment engine: RTL to GDS, checks and sign-off

SHELL := /bin/bash
SIGNOFF ?= signoff
CONFIG := signoff/fragment_engine.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=

.PHONY: help ci function early equiv-global signoff signoff-command handoff clean

help:
	@echo "make ci        function checks, flow through global placement, equivalence, early sign-off"
	@echo "make place     synthesis, floorplan, scan, placement, reports and picture"
	@echo "make gds       clock tree, routing, ECO, final database and GDS"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF, SDC and the pin, clock and chain tables"
	@echo "make handoff-check   read the views back against the final layout"
	@echo "make signoff   every stage from the checkout, the sign-off command and the own checks"

include tools/synth.mk
include tools/pnr.mk
include tools/route.mk
include tools/scan.mk
include tools/sim.mk
include tools/checks.mk
include tools/tools.mk
include tools/handoff.mk

# FUNCTION
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# EARLY SIGN-OFF ON THE GLOBAL PLACEMENT
early: place-ci
	$(SIGNOFF) run $(CONFIG) --early $(PNR_BUILD)/global/$(PNR_DESIGN).def --out $(SIGNOFF_OUT)/early

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed; the closing line counts them.
CI_STEPS := tools-present model function place-ci equiv-global early

equiv-global:
	$(MAKE) equiv-layout LAYOUT_NETLIST=$(PNR_BUILD)/global/$(PNR_DESIGN).v

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# HAND-OFF VIEWS
# The views, and the tables of the integration notes built from them into the build folder
handoff: gds views handoff-tables

# SIGN-OFF
# The command runs first; the project's own checks follow even when it fails,
# and the target fails if either did.
signoff-command: gds handoff-tables
	$(SIGNOFF) run $(CONFIG) -j 4 $(SIGNOFF_FLAGS)

signoff:
	@status=0; \
	$(MAKE) signoff-command || status=1; \
	$(MAKE) signoff-own || status=1; \
	exit $$status

clean:
	rm -rf build/$(PNR_DESIGN) $(SIGNOFF_OUT)
