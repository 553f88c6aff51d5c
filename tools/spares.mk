# RELEASE 1.3: THE 1.25 GHZ GRADE WITH SPARE CELLS
# Included by the top Makefile after grade.mk, and run from the repository root. The
# grade's sources, constraints and synthesis, laid out again in a build folder of its own
# with spare clusters added at placement: the release's make targets run in a recursive
# make with the grade's settings and stage scripts, but for this layout's settings and
# five stage scripts of its own (placement with the spares, the clock tree, routing with
# fences over the spares, the repair after routing with its own core-clock root, and the
# final stage that takes the fences away), which run the grade's and the release's
# scripts.
# laypnr runs the stages; gatesyn's netlist is the grade's, shared and not rerun.

SPARES_BUILD ?= build/fragment_engine_1g25_spares
SPARES_CONFIG := signoff/fragment_engine_1g25_spares.toml
SPARES_FLOW := flow/grade_1g25_spares
SPARES_SETTINGS ?= $(SPARES_FLOW)/config.tcl

SPARES_VARS := PNR_BUILD=$(SPARES_BUILD) \
  PNR_NETLIST=$(GRADE_BUILD)/synth/$(PNR_DESIGN).v \
  PNR_CONFIG=$(SPARES_SETTINGS) \
  PNR_SETTINGS="flow/config.tcl flow/setup.tcl $(GRADE_SETTINGS) $(SPARES_SETTINGS)" \
  PNR_SDC=$(GRADE_SDC) \
  PNR_FLOORPLAN_SCRIPT=$(GRADE_FLOW)/floorplan.tcl \
  PNR_PLACE_SCRIPT=$(SPARES_FLOW)/place.tcl \
  PNR_PLACE_INPUTS=$(SPARES_FLOW)/spares.tcl \
  ROUTE_SETTINGS="flow/route_config.tcl $(GRADE_FLOW)/route_config.tcl $(GRADE_FLOW)/cts.tcl $(GRADE_FLOW)/route.tcl \
    $(GRADE_FLOW)/eco.tcl flow/finish.tcl $(SPARES_FLOW)/spares.tcl" \
  ROUTE_CTS_SCRIPT=$(SPARES_FLOW)/cts.tcl \
  ROUTE_ROUTE_SCRIPT=$(SPARES_FLOW)/route.tcl \
  ROUTE_ECO_SCRIPT=$(SPARES_FLOW)/eco.tcl \
  ROUTE_FINAL_SCRIPT=$(SPARES_FLOW)/finish.tcl \
  ROUTE_VIEW_SCRIPT=$(GRADE_FLOW)/abstract.tcl \
  SYNTH_DIR=$(GRADE_BUILD)/synth \
  SYNTH_SDC=$(GRADE_SDC) \
  SYNTH_SCRIPT=tools/grade_synth.tcl \
  RTL_FILES="$(GRADE_RTL)" \
  EQUIV_DIR=$(SPARES_BUILD)/equiv \
  LAYOUT_NETLIST=$(SPARES_BUILD)/global/$(PNR_DESIGN).v \
  CHECK_BUILD=$(SPARES_BUILD) \
  CHECK_SYNTH_NETLIST=$(GRADE_BUILD)/synth/$(PNR_DESIGN).v \
  CHECK_RTL="$(GRADE_RTL)" \
  CHECK_BENCH="$(GRADE_BENCH)" \
  CHECK_PERIOD_NS=$(GRADE_PERIOD_NS) \
  HANDOFF_ARRIVAL_TITLE="Core clock arrival at the east edge, release 1.3" \
  HANDOFF_CHAINS_TITLE="Scan chains, release 1.3"
SPARES_MAKE := FLOW_CONFIG=$(SPARES_SETTINGS) $(MAKE) --no-print-directory $(SPARES_VARS)

# LAYOUT
# The same targets as the release's, on this layout's build
SPARES_TARGETS := place place-ci cts route final gds views layout-report final-picture equiv-layout check-reset \
  check-clock-tree check-clock-slew check-utilization check-bist scan-sim equiv-synth
.PHONY: $(addprefix spares-,$(SPARES_TARGETS))

$(addprefix spares-,$(SPARES_TARGETS)): grade-src
	@$(SPARES_MAKE) $(patsubst spares-%,%,$@)

# SCAN CHAINS
# The spare flops, listed by name in the committed spare table, are the only flops
# allowed outside the chains.
SPARES_TABLE_DOC := doc/spare_cells_1g25_spares.rst

.PHONY: spares-scan-check
spares-scan-check: grade-src
	@$(SPARES_MAKE) scan-check SCAN_NETLIST=$(SPARES_BUILD)/final/$(PNR_DESIGN).v \
	  SCAN_CHECK_FLAGS="--spare-flops $(SPARES_TABLE_DOC)"

# EAST-EDGE CLOCK ARRIVAL
# This layout's arrival table against release 1.0's, as for the grade
SPARES_ARRIVAL_TABLE := $(SPARES_BUILD)/handoff/clock_arrival.rst

.PHONY: spares-check-east-arrival
spares-check-east-arrival:
	@test -f $(SPARES_ARRIVAL_TABLE) || { echo "FAIL  east arrival: $(SPARES_ARRIVAL_TABLE) is missing (make spares-handoff-tables)"; exit 1; }
	@$(PYTHON) scripts/check_east_arrival.py --release doc/clock_arrival.rst --layout $(SPARES_ARRIVAL_TABLE) \
	  --tolerance $(GRADE_ARRIVAL_TOLERANCE_PS)

# HAND-OFF VIEWS AND TABLES
# The east pin order must equal release 1.0's committed table; the clock arrival, the scan
# chains and the spare cells have committed tables of this layout's own.
SPARES_DOC_TABLES := $(SPARES_BUILD)/handoff/east_pin_order.rst doc/east_pin_order.rst \
  $(SPARES_BUILD)/handoff/clock_arrival.rst doc/clock_arrival_1g25_spares.rst \
  $(SPARES_BUILD)/handoff/scan_chains.rst doc/scan_chains_1g25_spares.rst \
  $(SPARES_BUILD)/handoff/spare_cells.rst $(SPARES_TABLE_DOC)

.PHONY: spares-handoff spares-handoff-tables spares-handoff-docs spares-handoff-check spares-handoff-check-tables
spares-handoff-tables: grade-src
	@$(SPARES_MAKE) handoff-tables
	$(PYTHON) scripts/spare_table.py $(SPARES_BUILD)/final/$(PNR_DESIGN).def $(SPARES_BUILD)/handoff/spare_cells.rst \
	  --title "Spare cells, release 1.3"

spares-handoff: spares-views spares-handoff-tables

spares-handoff-docs: spares-handoff-tables
	cp $(SPARES_BUILD)/handoff/clock_arrival.rst doc/clock_arrival_1g25_spares.rst
	cp $(SPARES_BUILD)/handoff/scan_chains.rst doc/scan_chains_1g25_spares.rst
	cp $(SPARES_BUILD)/handoff/spare_cells.rst $(SPARES_TABLE_DOC)

spares-handoff-check: spares-handoff
	@$(SPARES_MAKE) handoff-check \
	  HANDOFF_CHECKS="handoff-check-lef handoff-check-liberty handoff-check-sdc spares-handoff-check-tables"

spares-handoff-check-tables:
	@$(PYTHON) scripts/check_handoff_tables.py $(SPARES_DOC_TABLES) > $(SPARES_BUILD)/handoff/tables.log 2>&1; status=$$?; \
	  cat $(SPARES_BUILD)/handoff/tables.log; exit $$status

# OWN SIGN-OFF CHECKS
# The grade's own checks on this layout, the scan check with the spare flops named, the
# floorplan check on the final layout, the east-edge arrival and the spare check
SPARES_OWN := equiv-synth check-reset check-clock-tree check-clock-slew check-utilization check-bist \
  spares-scan-check scan-sim spares-floorplan-final spares-handoff-tables spares-check-east-arrival spares-check

.PHONY: spares-signoff-own spares-floorplan-final
spares-signoff-own: grade-src
	@$(SPARES_MAKE) SCAN_NETLIST=$(SPARES_BUILD)/final/$(PNR_DESIGN).v SIGNOFF_OWN="$(SPARES_OWN)" signoff-own

spares-floorplan-final:
	@mkdir -p $(SPARES_BUILD)/checks
	@CHECK_DEF=$(SPARES_BUILD)/final/$(PNR_DESIGN).def CHECK_NETLIST=$(GRADE_BUILD)/synth/$(PNR_DESIGN).v \
	  FLOW_CONFIG=$(SPARES_SETTINGS) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(SPARES_BUILD)/checks/floorplan_final.log 2>&1; status=$$?; \
	  grep -E '^FAIL' $(SPARES_BUILD)/checks/floorplan_final.log; \
	  $(call check_verdict,$(SPARES_BUILD)/checks/floorplan_final.log,$$status)

include tools/spares_checks.mk
include tools/spares_trials.mk

# TRIALS
# Not released: a metal-only route to every cluster and a spare flop stitched into a chain
.PHONY: spares-trials
spares-trials: spares-trial-route spares-trial-stitch-bad

# PICTURE
# The spare clusters over the final layout, drawn by openroad
SPARES_PICTURE := $(SPARES_BUILD)/handoff/spares.png

.PHONY: spares-picture
spares-picture:
	@mkdir -p $(dir $(SPARES_PICTURE))
	@if ! PICTURE_DEF=$(SPARES_BUILD)/final/$(PNR_DESIGN).def PICTURE_PNG=$(SPARES_PICTURE) PICTURE_WIDTH=900 \
	  QT_QPA_PLATFORM=offscreen timeout 300 $(OPENROAD) -no_init -gui -threads 4 scripts/spare_picture.tcl \
	  > $(SPARES_PICTURE).log 2>&1; then tail -5 $(SPARES_PICTURE).log; exit 1; fi
	@grep "^spare picture" $(SPARES_PICTURE).log
	@cp $(SPARES_PICTURE) runs/fragment_engine_1g25_spares.png
