# RELEASE 1.5: THE COMPACT DERIVATIVE
# Included by the top Makefile after metal.mk, and run from the repository root. Revision
# 1.5's sources (the released RTL with revision 1.1's, 1.4's and 1.5's patches), at the
# release's 0.888 ns core clock, laid out afresh in a 3:2 outline of at most 43,000 um2 with
# spare cells. gatesyn synthesizes through tools/compact_synth.tcl, which runs the released
# script and stops on another period, against the derivative's own constraints. laypnr runs
# the release's make targets in a recursive make on this build, with the derivative's
# settings, floorplan and view scripts and release 1.3's stage scripts for spares, clock
# tree, routing, repair and the final stage. No released stage reads a file of this build.

COMPACT_BUILD ?= build/fragment_engine_compact
COMPACT_SRC := $(COMPACT_BUILD)/src
COMPACT_CONFIG := signoff/fragment_engine_compact.toml
COMPACT_SDC ?= constraints/compact/fragment_engine_compact.sdc
COMPACT_FLOW := flow/compact
COMPACT_SETTINGS ?= $(COMPACT_FLOW)/config.tcl
COMPACT_PERIOD_NS := 0.888
COMPACT_PATCHES := $(ECO_PATCH) eco/revision_1_4.patch eco/revision_1_5.patch
compact_strip = $(filter $(2),$(patsubst $(COMPACT_SRC)/%,%,$(patsubst $(METAL_SRC)/%,%,$(patsubst $(GRADE_SRC)/%,%,$(1)))))
COMPACT_RTL := $(addprefix $(COMPACT_SRC)/,$(call compact_strip,$(RTL_FILES),rtl/%))
COMPACT_BENCH := $(addprefix $(COMPACT_SRC)/,$(call compact_strip,$(CHECK_BENCH),tb/%))
COMPACT_NETLIST := $(COMPACT_BUILD)/synth/$(PNR_DESIGN).v

COMPACT_VARS := PNR_BUILD=$(COMPACT_BUILD) \
  PNR_NETLIST=$(COMPACT_NETLIST) \
  PNR_CONFIG=$(COMPACT_SETTINGS) \
  PNR_SETTINGS="flow/config.tcl flow/setup.tcl $(COMPACT_SETTINGS) $(COMPACT_FLOW)/regions.tcl $(COMPACT_FLOW)/tree.tcl" \
  PNR_SDC="$(COMPACT_SDC) constraints/fragment_engine.sdc" \
  PNR_FLOORPLAN_SCRIPT=$(COMPACT_FLOW)/floorplan.tcl \
  PNR_PLACE_SCRIPT=$(SPARES_FLOW)/place.tcl \
  PNR_PLACE_INPUTS=$(SPARES_FLOW)/spares.tcl \
  ROUTE_SETTINGS="flow/route_config.tcl $(GRADE_FLOW)/route_config.tcl $(GRADE_FLOW)/cts.tcl $(GRADE_FLOW)/route.tcl \
    $(GRADE_FLOW)/eco.tcl flow/finish.tcl $(SPARES_FLOW)/spares.tcl" \
  ROUTE_CTS_SCRIPT=$(SPARES_FLOW)/cts.tcl \
  ROUTE_ROUTE_SCRIPT=$(SPARES_FLOW)/route.tcl \
  ROUTE_ECO_SCRIPT=$(SPARES_FLOW)/eco.tcl \
  ROUTE_FINAL_SCRIPT=$(SPARES_FLOW)/finish.tcl \
  ROUTE_VIEW_SCRIPT=$(COMPACT_FLOW)/abstract.tcl \
  SYNTH_DIR=$(COMPACT_BUILD)/synth \
  SYNTH_SDC=$(COMPACT_SDC) \
  SYNTH_SCRIPT=tools/compact_synth.tcl \
  RTL_FILES="$(COMPACT_RTL)" \
  EQUIV_DIR=$(COMPACT_BUILD)/equiv \
  LAYOUT_NETLIST=$(COMPACT_BUILD)/global/$(PNR_DESIGN).v \
  CHECK_BUILD=$(COMPACT_BUILD) \
  CHECK_SYNTH_NETLIST=$(COMPACT_NETLIST) \
  CHECK_RTL="$(COMPACT_RTL)" \
  CHECK_BENCH="$(COMPACT_BENCH)" \
  CHECK_PERIOD_NS=$(COMPACT_PERIOD_NS) \
  HANDOFF_ARRIVAL_TITLE="Core clock arrival at the east edge, release 1.5" \
  HANDOFF_CHAINS_TITLE="Scan chains, release 1.5"
COMPACT_MAKE := FLOW_CONFIG=$(COMPACT_SETTINGS) $(MAKE) --no-print-directory $(COMPACT_VARS)

.PHONY: compact-src compact-synth compact-function

# SOURCES
# The released RTL and bench with both revisions' patches, in order, and the design
# description that sign-off reads, written by scripts/eco_sources.py
$(eval $(call pnr_hash,$(COMPACT_BUILD)/src.sha256,$(COMPACT_PATCHES) scripts/eco_sources.py design.json \
  $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv))))

$(COMPACT_SRC)/design.json: $(COMPACT_BUILD)/src.sha256
	$(PYTHON) scripts/eco_sources.py $(addprefix --patch ,$(COMPACT_PATCHES)) --out $(COMPACT_SRC)

compact-src: $(COMPACT_SRC)/design.json

# SYNTHESIS
compact-synth: compact-src
	@$(COMPACT_MAKE) synth

# FUNCTION
compact-function: compact-src
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/compact-function

# The bench alone, for CI
.PHONY: compact-bench
compact-bench: compact-src
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/compact-bench

# LAYOUT
# The release's targets of the same name, on this build
COMPACT_TARGETS := floorplan cts route route-eco final gds views layout-report final-picture equiv-layout \
  check-reset check-clock-tree check-clock-slew check-bist scan-sim equiv-synth
.PHONY: $(addprefix compact-,$(COMPACT_TARGETS))

$(addprefix compact-,$(COMPACT_TARGETS)): compact-src
	@$(COMPACT_MAKE) $(patsubst compact-%,%,$@)

# PLACEMENT
# The release's reports and picture, and the derivative's own floorplan check
.PHONY: compact-place compact-ci
compact-place: compact-src
	@$(COMPACT_MAKE) place-report layout-picture
	@$(MAKE) --no-print-directory compact-floorplan-check

# CONTINUOUS INTEGRATION
# Synthesis, floorplan and the first placement, timed in every mode, with the floorplan
# check on that placement
compact-ci: compact-src
	@$(COMPACT_MAKE) $(foreach mode,$(PNR_MODES),$(COMPACT_BUILD)/global/reports/timing_$(mode).txt)
	$(call compact_floorplan_check,$(COMPACT_BUILD)/global/$(PNR_DESIGN).def,$(COMPACT_CHECK_DIR)/floorplan_global.log)

# FLOORPLAN TRIAL
# The placed layout timed at placement and routed globally by laypnr, as flow/compact/trial.tcl
# says, with the crowded places of the route. Nothing is saved back into the stages.
COMPACT_TRIAL := $(COMPACT_BUILD)/trial
.PHONY: compact-placed compact-trial

compact-placed: compact-src
	@$(COMPACT_MAKE) $(COMPACT_BUILD)/place/$(PNR_DESIGN).def

compact-trial: compact-placed
	@mkdir -p $(COMPACT_TRIAL)
	@if ! FLOW_BUILD=$(COMPACT_BUILD) FLOW_NETLIST=$(COMPACT_NETLIST) FLOW_CONFIG=$(COMPACT_SETTINGS) \
	  $(LAYPNR) -threads $(PNR_THREADS) -exit $(COMPACT_FLOW)/trial.tcl > $(COMPACT_TRIAL)/trial.log 2>&1; then \
	  tail -20 $(COMPACT_TRIAL)/trial.log; exit 1; fi
	@grep -A12 "GRT-0096" $(COMPACT_TRIAL)/trial.log | tail -n +2
	@grep "GRT-9011" $(COMPACT_TRIAL)/trial.log || true
	@cat $(COMPACT_TRIAL)/figures.txt
	@$(PYTHON) scripts/congestion_map.py --guides $(COMPACT_TRIAL)/guides.txt --def $(COMPACT_BUILD)/place/$(PNR_DESIGN).def \
	  --log $(COMPACT_TRIAL)/trial.log --congestion $(COMPACT_TRIAL)/congestion.rpt \
	  --title "Floorplan trial of release 1.5, global route at placement" --out $(COMPACT_TRIAL)/congestion.png

# SCAN CHAINS
# The spare flops, listed by name in the committed spare table, are the only flops
# allowed outside the chains.
COMPACT_TABLE_DOC := doc/spare_cells_compact.rst

.PHONY: compact-scan-check
compact-scan-check: compact-src
	@$(COMPACT_MAKE) scan-check SCAN_NETLIST=$(COMPACT_BUILD)/final/$(PNR_DESIGN).v \
	  SCAN_CHECK_FLAGS="--spare-flops $(COMPACT_TABLE_DOC)"

# SPARE CELLS
# Release 1.3's spare check on this layout: mix, reach, pin access and clocks, with two
# ahb_clk clusters beside each of the AHB slave and the bridge
.PHONY: compact-spares-check
compact-spares-check:
	@$(MAKE) --no-print-directory spares-check SPARES_BUILD=$(COMPACT_BUILD) SPARES_TABLE=$(COMPACT_TABLE_DOC) \
	  SPARES_AHB_CLUSTERS=2

# HAND-OFF VIEWS AND TABLES
# The east pin order, clock arrival, scan chains and spare cells have committed tables of
# this layout's own; the east order is compared with release 1.0's by an own check.
COMPACT_DOC_TABLES := $(COMPACT_BUILD)/handoff/east_pin_order.rst doc/east_pin_order_compact.rst \
  $(COMPACT_BUILD)/handoff/clock_arrival.rst doc/clock_arrival_compact.rst \
  $(COMPACT_BUILD)/handoff/scan_chains.rst doc/scan_chains_compact.rst \
  $(COMPACT_BUILD)/handoff/spare_cells.rst $(COMPACT_TABLE_DOC)

.PHONY: compact-handoff compact-handoff-docs compact-handoff-check compact-handoff-check-tables
compact-handoff-tables: compact-src
	@$(COMPACT_MAKE) handoff-tables
	$(PYTHON) scripts/spare_table.py $(COMPACT_BUILD)/final/$(PNR_DESIGN).def $(COMPACT_BUILD)/handoff/spare_cells.rst \
	  --title "Spare cells, release 1.5"

compact-handoff: compact-views compact-handoff-tables

compact-handoff-docs: compact-handoff-tables
	cp $(COMPACT_BUILD)/handoff/east_pin_order.rst doc/east_pin_order_compact.rst
	cp $(COMPACT_BUILD)/handoff/clock_arrival.rst doc/clock_arrival_compact.rst
	cp $(COMPACT_BUILD)/handoff/scan_chains.rst doc/scan_chains_compact.rst
	cp $(COMPACT_BUILD)/handoff/spare_cells.rst $(COMPACT_TABLE_DOC)

compact-handoff-check: compact-handoff
	@$(COMPACT_MAKE) handoff-check HANDOFF_PIN_TABLE=doc/east_pin_order_compact.rst HANDOFF_SOURCE_SDC=$(COMPACT_SDC) \
	  HANDOFF_CHECKS="handoff-check-lef handoff-check-liberty handoff-check-sdc compact-handoff-check-tables"

compact-handoff-check-tables:
	@$(PYTHON) scripts/check_handoff_tables.py $(COMPACT_DOC_TABLES) > $(COMPACT_BUILD)/handoff/tables.log 2>&1; status=$$?; \
	  cat $(COMPACT_BUILD)/handoff/tables.log; exit $$status

# WORST PATHS
# Setup at the slow corner and hold at the fast one, on a fresh extraction of the final DEF
.PHONY: compact-paths
compact-paths:
	@$(MAKE) --no-print-directory paths PATHS_BUILD=$(COMPACT_BUILD) PATHS_CONFIG=$(COMPACT_SETTINGS)

# OWN SIGN-OFF CHECKS
# Release 1.3's own checks on this layout with the derivative's figures: equivalence,
# reset, tree, slew, utilization with its own rule, BIST, chains, the floorplan with its
# outline, channels and fences, the east order against release 1.0's, the spares and the
# worst paths, and the write race on the RTL
COMPACT_OWN := equiv-synth check-reset check-clock-tree check-clock-slew compact-check-utilization check-bist \
  compact-scan-check scan-sim compact-floorplan-final compact-handoff-tables compact-check-east-order \
  compact-spares-check compact-paths compact-write-race

.PHONY: compact-signoff-own
compact-signoff-own: compact-src
	@$(COMPACT_MAKE) SCAN_NETLIST=$(COMPACT_BUILD)/final/$(PNR_DESIGN).v SIGNOFF_OWN="$(COMPACT_OWN)" signoff-own

# BAD CORE PERIOD
# A copy of the derivative's constraints with the 1.25 GHz grade's core period must stop
# synthesis and each layout stage as it reads them, as for the grade.
COMPACT_PERIOD_CASES := $(COMPACT_BUILD)/cases/period
COMPACT_BAD_SDC := $(COMPACT_PERIOD_CASES)/period_800.sdc
COMPACT_PERIOD_MESSAGE := not the derivative's 888 ps
COMPACT_STAGES := floorplan::$(COMPACT_FLOW)/floorplan.tcl power:floorplan:flow/power.tcl pins:power:flow/pins.tcl \
  global:pins:flow/global_place.tcl place:global:$(SPARES_FLOW)/place.tcl cts:place:$(SPARES_FLOW)/cts.tcl \
  route:cts:$(SPARES_FLOW)/route.tcl eco:route:$(SPARES_FLOW)/eco.tcl final:eco:$(SPARES_FLOW)/finish.tcl \
  view:final:$(COMPACT_FLOW)/abstract.tcl

$(COMPACT_BAD_SDC): $(COMPACT_SDC) tests/cases/compact/period_800.sh
	@mkdir -p $(@D)
	@sh tests/cases/compact/period_800.sh $(COMPACT_SDC) $@

.PHONY: compact-period-cases
compact-period-cases: compact-src $(COMPACT_BAD_SDC)
	@rm -rf $(COMPACT_PERIOD_CASES)/synth
	@if $(COMPACT_MAKE) synth SYNTH_DIR=$(COMPACT_PERIOD_CASES)/synth SYNTH_SDC=$(COMPACT_BAD_SDC) \
	  > $(COMPACT_PERIOD_CASES)/synth.log 2>&1; then echo "FAIL  synthesis did not stop on the bad period"; exit 1; fi
	@grep -q "$(COMPACT_PERIOD_MESSAGE)" $(COMPACT_PERIOD_CASES)/synth/synth.log \
	  && echo "ok    synthesis stopped: $$(grep -o "core_clk has a period.*" $(COMPACT_PERIOD_CASES)/synth/synth.log | head -n 1)" \
	  || { echo "FAIL  synthesis stopped without the period check's message"; exit 1; }
	@failed=0; \
	for entry in $(COMPACT_STAGES); do \
	  stage=$${entry%%:*}; rest=$${entry#*:}; previous=$${rest%%:*}; script=$${rest#*:}; \
	  folder=$(COMPACT_PERIOD_CASES)/$$stage; rm -rf $$folder; mkdir -p $$folder; \
	  if test -n "$$previous"; then \
	    mkdir -p $$folder/$$previous && cp $(COMPACT_BUILD)/$$previous/$(PNR_DESIGN).odb $$folder/$$previous/ || { failed=1; continue; }; \
	    if test $$previous = final; then cp $(COMPACT_BUILD)/final/$(PNR_DESIGN)_slow.spef $$folder/final/ || { failed=1; continue; }; fi; \
	  fi; \
	  FLOW_BUILD=$$folder FLOW_NETLIST=$(COMPACT_NETLIST) FLOW_CONFIG=$(COMPACT_SETTINGS) \
	    FLOW_SDC=$(COMPACT_BAD_SDC) FLOW_STAGE=$$previous FLOW_MODE=func FLOW_CORNER=slow \
	    $(LAYPNR) -threads 4 -exit $$script > $$folder/stage.log 2>&1; status=$$?; \
	  if test $$status -ne 0 && grep -q "$(COMPACT_PERIOD_MESSAGE)" $$folder/stage.log; then \
	    echo "ok    $$stage stage stopped: $$(grep -o "core_clk has a period.*" $$folder/stage.log | head -n 1)"; \
	  else echo "FAIL  $$stage stage did not stop on the bad period (exit $$status, $$folder/stage.log)"; failed=1; fi; \
	  rm -rf $$folder/$$previous; \
	done; test $$failed -eq 0

include tools/compact_checks.mk
