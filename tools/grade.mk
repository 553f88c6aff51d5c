# THE 1.25 GHZ GRADE
# Included by the top Makefile after the other includes, and run from the repository root.
# Revision 1.1's sources, implemented again at a 0.800 ns core clock in release 1.0's
# slot: the release's make targets run in a recursive make on the grade's build folder,
# with the grade's constraints, settings and stage scripts. gatesyn synthesizes through
# tools/grade_synth.tcl, which runs the released script and stops on another period, and
# laypnr runs the stages. No released stage reads a grade file.

GRADE_BUILD ?= build/fragment_engine_1g25
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_CONFIG := signoff/fragment_engine_1g25.toml
GRADE_SDC ?= constraints/grade_1g25/fragment_engine_1g25.sdc
GRADE_FLOW := flow/grade_1g25
GRADE_SETTINGS ?= $(GRADE_FLOW)/config.tcl
GRADE_PERIOD_NS := 0.800
# A make nested in the grade's or release 1.3's gets the lists already pointing at the copy.
GRADE_RTL := $(addprefix $(GRADE_SRC)/,$(filter rtl/%,$(patsubst $(GRADE_SRC)/%,%,$(RTL_FILES))))
GRADE_BENCH := $(addprefix $(GRADE_SRC)/,$(filter tb/%,$(patsubst $(GRADE_SRC)/%,%,$(CHECK_BENCH))))

GRADE_VARS := PNR_BUILD=$(GRADE_BUILD) \
  PNR_CONFIG=$(GRADE_SETTINGS) \
  PNR_SETTINGS="flow/config.tcl flow/setup.tcl $(GRADE_SETTINGS)" \
  PNR_SDC=$(GRADE_SDC) \
  PNR_FLOORPLAN_SCRIPT=$(GRADE_FLOW)/floorplan.tcl \
  ROUTE_SETTINGS="flow/route_config.tcl $(GRADE_FLOW)/route_config.tcl" \
  ROUTE_CTS_SCRIPT=$(GRADE_FLOW)/cts.tcl \
  ROUTE_ROUTE_SCRIPT=$(GRADE_FLOW)/route.tcl \
  ROUTE_ECO_SCRIPT=$(GRADE_FLOW)/eco.tcl \
  ROUTE_VIEW_SCRIPT=$(GRADE_FLOW)/abstract.tcl \
  SYNTH_DIR=$(GRADE_BUILD)/synth \
  SYNTH_SDC=$(GRADE_SDC) \
  SYNTH_SCRIPT=tools/grade_synth.tcl \
  RTL_FILES="$(GRADE_RTL)" \
  EQUIV_DIR=$(GRADE_BUILD)/equiv \
  LAYOUT_NETLIST=$(GRADE_BUILD)/global/$(PNR_DESIGN).v \
  CHECK_BUILD=$(GRADE_BUILD) \
  CHECK_RTL="$(GRADE_RTL)" \
  CHECK_BENCH="$(GRADE_BENCH)" \
  CHECK_PERIOD_NS=$(GRADE_PERIOD_NS) \
  HANDOFF_ARRIVAL_TITLE="Core clock arrival at the east edge, 1.25 GHz grade" \
  HANDOFF_CHAINS_TITLE="Scan chains, 1.25 GHz grade"
GRADE_MAKE := FLOW_CONFIG=$(GRADE_SETTINGS) $(MAKE) --no-print-directory $(GRADE_VARS)

.PHONY: grade-src grade-synth grade-place grade-place-ci grade-equiv-global grade-early grade-function

# SOURCES
# Revision 1.1's patched copy, with the core clock and the bench's period set to the grade's
$(eval $(call pnr_hash,$(GRADE_BUILD)/src.sha256,$(ECO_PATCH) scripts/eco_sources.py scripts/grade_sources.py design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv))))

$(GRADE_SRC)/design.json: $(GRADE_BUILD)/src.sha256
	$(PYTHON) scripts/grade_sources.py --patch $(ECO_PATCH) --out $(GRADE_SRC) --period $(GRADE_PERIOD_NS)

grade-src: $(GRADE_SRC)/design.json

# SYNTHESIS AND PLACEMENT
grade-synth: grade-src
	@$(GRADE_MAKE) synth

grade-place: grade-src
	@$(GRADE_MAKE) place

grade-place-ci: grade-src
	@$(GRADE_MAKE) place-ci

grade-equiv-global: grade-src
	@$(GRADE_MAKE) equiv-layout

# SIGN-OFF OF THE FUNCTION AND THE PLACED CONSTRAINTS
grade-function: grade-src
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/grade-function

grade-early: grade-place-ci
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_BUILD)/global/$(PNR_DESIGN).def --out $(SIGNOFF_OUT)/grade-early

# CLOCK TREE TO GDS, VIEWS AND OWN CHECKS
# The release's targets of the same name, on the grade's build
GRADE_TARGETS := cts route final gds views layout-report final-picture check-reset check-clock-tree \
  check-clock-slew check-utilization check-bist scan-check scan-sim floorplan-check equiv-synth handoff-tables
.PHONY: $(addprefix grade-,$(GRADE_TARGETS))

$(addprefix grade-,$(GRADE_TARGETS)): grade-src
	@$(GRADE_MAKE) $(patsubst grade-%,%,$@)

# EAST-EDGE CLOCK ARRIVAL
# The grade's arrival table, built by make grade-handoff-tables, against release 1.0's
GRADE_ARRIVAL_TABLE := $(GRADE_BUILD)/handoff/clock_arrival.rst
GRADE_ARRIVAL_TOLERANCE_PS := 5

.PHONY: grade-check-east-arrival grade-cases grade-cases-placed
grade-check-east-arrival:
	@test -f $(GRADE_ARRIVAL_TABLE) || { echo "FAIL  east arrival: $(GRADE_ARRIVAL_TABLE) is missing (make grade-handoff-tables)"; exit 1; }
	@$(PYTHON) scripts/check_east_arrival.py --release doc/clock_arrival.rst --layout $(GRADE_ARRIVAL_TABLE) \
	  --tolerance $(GRADE_ARRIVAL_TOLERANCE_PS)

# BAD INPUTS
# A copy of the grade's constraints with another core period must stop synthesis and each
# layout stage as it reads them. Every stage starts from a copy of the database before it,
# in a folder of its own, and must fail with the period check's message.
GRADE_CASES := $(GRADE_BUILD)/cases
GRADE_BAD_SDC := $(GRADE_CASES)/period_888.sdc
GRADE_PERIOD_MESSAGE := not the grade's 800 ps
GRADE_STAGES_PLACED := floorplan::$(GRADE_FLOW)/floorplan.tcl power:floorplan:flow/power.tcl pins:power:flow/pins.tcl \
  global:pins:flow/global_place.tcl place:global:flow/detail_place.tcl report:global:flow/report.tcl
GRADE_STAGES_ROUTED := cts:place:$(GRADE_FLOW)/cts.tcl route:cts:$(GRADE_FLOW)/route.tcl eco:route:$(GRADE_FLOW)/eco.tcl \
  final:eco:flow/finish.tcl view:final:$(GRADE_FLOW)/abstract.tcl

# Arguments: stage entries (stage:previous stage:script).
define grade_period_cases
	@failed=0; \
	for entry in $(1); do \
	  stage=$${entry%%:*}; rest=$${entry#*:}; previous=$${rest%%:*}; script=$${rest#*:}; \
	  folder=$(GRADE_CASES)/$$stage; rm -rf $$folder; mkdir -p $$folder; \
	  if test -n "$$previous"; then \
	    mkdir -p $$folder/$$previous && cp $(GRADE_BUILD)/$$previous/$(PNR_DESIGN).odb $$folder/$$previous/ || { failed=1; continue; }; \
	    if test $$previous = final; then cp $(GRADE_BUILD)/final/$(PNR_DESIGN)_slow.spef $$folder/final/ || { failed=1; continue; }; fi; \
	  fi; \
	  FLOW_BUILD=$$folder FLOW_NETLIST=$(GRADE_BUILD)/synth/$(PNR_DESIGN).v FLOW_CONFIG=$(GRADE_SETTINGS) \
	    FLOW_SDC=$(GRADE_BAD_SDC) FLOW_STAGE=$$previous FLOW_MODE=func FLOW_CORNER=slow \
	    $(LAYPNR) -threads 4 -exit $$script > $$folder/stage.log 2>&1; status=$$?; \
	  if test $$status -ne 0 && grep -q "$(GRADE_PERIOD_MESSAGE)" $$folder/stage.log; then \
	    echo "ok    $$stage stage stopped: $$(grep -o "core_clk has a period.*" $$folder/stage.log | head -n 1)"; \
	  else echo "FAIL  $$stage stage did not stop on the bad period (exit $$status, $$folder/stage.log)"; failed=1; fi; \
	  rm -rf $$folder/$$previous; \
	done; test $$failed -eq 0
endef

$(GRADE_BAD_SDC): $(GRADE_SDC) tests/cases/grade/period_888.sh
	@mkdir -p $(@D)
	@sh tests/cases/grade/period_888.sh $(GRADE_SDC) $@

grade-cases-placed: grade-place-ci $(GRADE_BAD_SDC)
	@rm -rf $(GRADE_CASES)/synth
	@if $(GRADE_MAKE) synth SYNTH_DIR=$(GRADE_CASES)/synth SYNTH_SDC=$(GRADE_BAD_SDC) > $(GRADE_CASES)/synth.log 2>&1; then \
	  echo "FAIL  synthesis did not stop on the bad period"; exit 1; fi
	@grep -q "$(GRADE_PERIOD_MESSAGE)" $(GRADE_CASES)/synth/synth.log \
	  && echo "ok    synthesis stopped: $$(grep -o "core_clk has a period.*" $(GRADE_CASES)/synth/synth.log | head -n 1)" \
	  || { echo "FAIL  synthesis stopped without the period check's message ($(GRADE_CASES)/synth/synth.log)"; exit 1; }
	$(call grade_period_cases,$(GRADE_STAGES_PLACED))

grade-cases: grade-cases-placed grade-gds
	@$(GRADE_MAKE) views
	$(call grade_period_cases,$(GRADE_STAGES_ROUTED))

# OWN SIGN-OFF CHECKS
# The release's own checks on the grade's layout, the scan chains traced and shifted through
# the final netlist, the floorplan check on the final layout, and the east-edge arrival.
GRADE_OWN := equiv-synth check-reset check-clock-tree check-clock-slew check-utilization check-bist scan-check \
  scan-sim grade-floorplan-final handoff-tables grade-check-east-arrival

.PHONY: grade-signoff-own grade-floorplan-final
grade-signoff-own: grade-gds
	@$(GRADE_MAKE) SCAN_NETLIST=$(GRADE_BUILD)/final/$(PNR_DESIGN).v SIGNOFF_OWN="$(GRADE_OWN)" signoff-own

grade-floorplan-final:
	@mkdir -p $(GRADE_BUILD)/checks
	@CHECK_DEF=$(GRADE_BUILD)/final/$(PNR_DESIGN).def CHECK_NETLIST=$(GRADE_BUILD)/synth/$(PNR_DESIGN).v \
	  FLOW_CONFIG=$(GRADE_SETTINGS) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(GRADE_BUILD)/checks/floorplan_final.log 2>&1; status=$$?; \
	  grep -E '^FAIL' $(GRADE_BUILD)/checks/floorplan_final.log; \
	  $(call check_verdict,$(GRADE_BUILD)/checks/floorplan_final.log,$$status)

# HAND-OFF VIEWS AND TABLES
# The east pin order must equal release 1.0's committed table; the clock arrival and the
# scan chains have committed tables of the grade's own.
GRADE_DOC_TABLES := $(GRADE_BUILD)/handoff/east_pin_order.rst doc/east_pin_order.rst \
  $(GRADE_BUILD)/handoff/clock_arrival.rst doc/clock_arrival_1g25.rst \
  $(GRADE_BUILD)/handoff/scan_chains.rst doc/scan_chains_1g25.rst

.PHONY: grade-handoff grade-handoff-docs grade-handoff-check grade-handoff-check-tables
grade-handoff: grade-views grade-handoff-tables

grade-handoff-docs: grade-handoff-tables
	cp $(GRADE_BUILD)/handoff/clock_arrival.rst doc/clock_arrival_1g25.rst
	cp $(GRADE_BUILD)/handoff/scan_chains.rst doc/scan_chains_1g25.rst

grade-handoff-check: grade-handoff
	@$(GRADE_MAKE) handoff-check \
	  HANDOFF_CHECKS="handoff-check-lef handoff-check-liberty handoff-check-sdc grade-handoff-check-tables"

# The release's read-back covers the grade's views too.
ifeq ($(PNR_BUILD),build/$(PNR_DESIGN))
handoff-check: grade-handoff-check
endif

grade-handoff-check-tables: handoff-tables
	@$(PYTHON) scripts/check_handoff_tables.py $(GRADE_DOC_TABLES) > $(GRADE_BUILD)/handoff/tables.log 2>&1; status=$$?; \
	  cat $(GRADE_BUILD)/handoff/tables.log; exit $$status

# IR MAP
# Both rails of the grade's whole sign-off run on its final die, with the worst point of each
GRADE_IR_RUN ?= $(SIGNOFF_OUT)/fragment_engine_1g25
GRADE_IR_LIMIT_PCT := 2.0
GRADE_IR_MAP := $(GRADE_BUILD)/handoff/ir_map.png

.PHONY: grade-ir-map
grade-ir-map:
	@mkdir -p $(dir $(GRADE_IR_MAP))
	$(PYTHON) scripts/ir_map.py --run $(GRADE_IR_RUN) --def $(GRADE_BUILD)/final/$(PNR_DESIGN).def \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --limit $(GRADE_IR_LIMIT_PCT) \
	  --title "Static IR drop of $(PNR_DESIGN), 1.25 GHz grade" --out $(GRADE_IR_MAP)
	cp $(GRADE_IR_MAP) runs/fragment_engine_1g25_ir.png
