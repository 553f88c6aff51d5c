# Fragment engine: RTL to GDS, checks and sign-off

SHELL := /bin/bash
SIGNOFF ?= signoff
CONFIG := signoff/fragment_engine.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=

.PHONY: help ci function eco-function early equiv-global signoff signoff-layouts signoff-command handoff clean

help:
	@echo "make ci        function checks of both revisions, flow through global placement, equivalence, early sign-off"
	@echo "make place     synthesis, floorplan, scan, placement, reports and picture"
	@echo "make gds       clock tree, routing, repair, final database and GDS"
	@echo "make eco       revision 1.1 as an ECO on the final database of release 1.0, to GDS"
	@echo "make grade-gds the 1.25 GHz grade: revision 1.1 laid out again at 0.800 ns, to GDS"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF, SDC and the pin, clock and chain tables"
	@echo "make handoff-check   read the views back against the final layout"
	@echo "make spares-gds release 1.3: the 1.25 GHz grade laid out again with spare cells, to GDS"
	@echo "make metal-gds release 1.4: revision 1.4 in metal alone on release 1.3's final layout"
	@echo "make compact-gds release 1.5: the compact derivative, revision 1.5 in a 3:2 outline of at most 43,000 um2"
	@echo "make signoff   every stage of releases 1.0 to 1.5 from the checkout, the sign-off command on all"
	@echo "               six layouts and the own checks on all six"

include tools/synth.mk
include tools/pnr.mk
include tools/route.mk
include tools/scan.mk
include tools/sim.mk
include tools/checks.mk
include tools/tools.mk
include tools/handoff.mk
include tools/eco.mk
include tools/grade.mk
include tools/spares.mk
include tools/metal.mk
include tools/compact.mk
include tools/paths.mk

# FUNCTION
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# FUNCTION OF REVISION 1.1
eco-function: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco-function

# EARLY SIGN-OFF ON THE GLOBAL PLACEMENT
early: place-ci
	$(SIGNOFF) run $(CONFIG) --early $(PNR_BUILD)/global/$(PNR_DESIGN).def --out $(SIGNOFF_OUT)/early

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed; the closing line counts them.
CI_STEPS := tools-present model function place-ci equiv-global early eco-function eco-bridge-test eco-cases \
  grade-function grade-place-ci grade-equiv-global grade-early grade-cases-placed spares-place metal-function \
  metal-ci-map compact-bench compact-write-race compact-race-case
# Steps that share no build folder with the others run beside them from the start
CI_BESIDE := compact-ci

equiv-global:
	$(MAKE) equiv-layout LAYOUT_NETLIST=$(PNR_BUILD)/global/$(PNR_DESIGN).v

# Release 1.3's final layout, which revision 1.4's mapping reads, and the mapping's bad input
metal-ci-map: spares-final
	$(MAKE) metal-map-cases

ci:
	@mkdir -p build/ci; passed=0; failed=0; pids=""; \
	for step in $(CI_BESIDE); do \
	  echo "ci: $$step, beside the others (build/ci/$$step.log)"; \
	  $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1 & pids="$$pids $$step:$$!"; \
	done; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	for entry in $$pids; do \
	  step=$${entry%%:*}; echo "ci: $$step"; tail -n 5 build/ci/$$step.log; \
	  if wait $${entry#*:}; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# HAND-OFF VIEWS
# The views, and the tables of the integration notes built from them into the build folder
handoff: gds views handoff-tables eco-handoff grade-handoff metal-handoff compact-handoff

# SIGN-OFF
# The compact derivative's layout, which shares no stage with the others, is built beside
# theirs, each at the flow's pinned thread count. Release 1.0 and revision 1.1 are then
# judged side by side, each run with its own threads and log, then the 1.25 GHz grade and
# release 1.3, then release 1.4 and release 1.5, so that no more than two runs share the
# machine's memory. The project's own checks follow on all six layouts even when a run
# fails, and the target fails if anything did.
SIGNOFF_JOBS ?= 4
SIGNOFF_LOGS := build/signoff-logs

signoff-layouts:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory compact-gds compact-handoff-tables > $(SIGNOFF_LOGS)/compact-layout.log 2>&1 & compact=$$!; \
	$(MAKE) --no-print-directory gds handoff-tables eco-gds eco-handoff-tables grade-gds grade-handoff-tables spares-gds \
	  spares-handoff-tables metal-gds metal-handoff-tables || status=1; \
	wait $$compact || { status=1; tail -n 20 $(SIGNOFF_LOGS)/compact-layout.log; }; \
	exit $$status

signoff-command: signoff-layouts
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/release.log 2>&1 & release=$$!; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/revision.log 2>&1 & revision=$$!; \
	wait $$release || status=1; wait $$revision || status=1; \
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/grade.log 2>&1 & grade=$$!; \
	$(SIGNOFF) run $(SPARES_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/spares.log 2>&1 & spares=$$!; \
	wait $$grade || status=1; wait $$spares || status=1; \
	$(SIGNOFF) run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/metal.log 2>&1 & metal=$$!; \
	$(SIGNOFF) run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/compact.log 2>&1 & compact=$$!; \
	wait $$metal || status=1; wait $$compact || status=1; \
	for log in release revision grade spares metal compact; do echo "== $$log"; grep -E "^(PASS|FAIL|N/A|OPEN|SIGNOFF)|^ +(fail|note)" $(SIGNOFF_LOGS)/$$log.log; done; \
	exit $$status

signoff:
	@status=0; \
	$(MAKE) signoff-command || status=1; \
	echo "== own checks, release 1.0"; $(MAKE) signoff-own || status=1; \
	echo "== own checks, revision 1.1"; $(MAKE) eco-signoff-own || status=1; \
	echo "== own checks, 1.25 GHz grade"; $(MAKE) grade-signoff-own || status=1; \
	echo "== bad inputs, 1.25 GHz grade"; $(MAKE) grade-cases || status=1; \
	echo "== own checks, release 1.3"; $(MAKE) spares-signoff-own || status=1; \
	echo "== bad inputs, release 1.3"; $(MAKE) spares-cases || status=1; \
	echo "== own checks, release 1.4"; $(MAKE) metal-signoff-own || status=1; \
	echo "== bad inputs, release 1.4"; $(MAKE) metal-cases || status=1; \
	echo "== own checks, release 1.5"; $(MAKE) compact-signoff-own || status=1; \
	echo "== bad inputs, release 1.5"; $(MAKE) compact-cases compact-period-cases compact-race-case || status=1; \
	exit $$status

clean:
	rm -rf build/$(PNR_DESIGN) $(ECO_BUILD) $(GRADE_BUILD) $(SPARES_BUILD) $(METAL_BUILD) $(COMPACT_BUILD) $(SIGNOFF_OUT)
