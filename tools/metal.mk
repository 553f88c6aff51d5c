# REVISION 1.4: METAL-ONLY FIX ON RELEASE 1.3
# Included by the top Makefile after spares.mk, and run from the repository root. The grade's
# sources with revision 1.1's and revision 1.4's patches, synthesized by gatesyn with the
# grade's script and constraints; eqcheck names the registers that change. The layout
# starts from release 1.3's final DEF: laypnr rewires spare cells as the mapping script
# says, routes the fix's nets on M2 to M5 with every other net held, and the release's
# final stage writes the views.

METAL_BUILD ?= build/fragment_engine_1g25_metal
METAL_PATCH := eco/revision_1_4.patch
METAL_SRC := $(METAL_BUILD)/src
METAL_CONFIG := signoff/fragment_engine_1g25_metal.toml
METAL_FLOW := flow/grade_1g25_metal
METAL_RTL := $(addprefix $(METAL_SRC)/,$(filter rtl/%,$(patsubst $(METAL_SRC)/%,%,$(patsubst $(GRADE_SRC)/%,%,$(RTL_FILES)))))
METAL_BENCH := $(addprefix $(METAL_SRC)/,$(filter tb/%,$(patsubst $(METAL_SRC)/%,%,$(patsubst $(GRADE_SRC)/%,%,$(CHECK_BENCH)))))
METAL_NETLIST := $(METAL_BUILD)/synth/$(PNR_DESIGN).v
METAL_START := $(SPARES_BUILD)

.PHONY: metal-src metal-synth metal-changed

# SOURCES
$(eval $(call pnr_hash,$(METAL_BUILD)/src.sha256,$(ECO_PATCH) $(METAL_PATCH) scripts/eco_sources.py scripts/grade_sources.py design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv))))

$(METAL_SRC)/design.json: $(METAL_BUILD)/src.sha256
	$(PYTHON) scripts/grade_sources.py --patch $(ECO_PATCH) --patch $(METAL_PATCH) --out $(METAL_SRC) --period $(GRADE_PERIOD_NS)

metal-src: $(METAL_SRC)/design.json

# SYNTHESIS
# The grade's script and constraints on the patched copy, in a recursive make whose own
# stamp decides
metal-synth: metal-src
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_BUILD)/synth SYNTH_SDC=$(GRADE_SDC) \
	  SYNTH_SCRIPT=tools/grade_synth.tcl RTL_FILES="$(METAL_RTL)"

# CHANGED REGISTERS
# The grade's and the revision's synthesized netlists in one sweep of every compare point,
# as for revision 1.1. The grade's copy gets a placeholder for each new register, so that
# every register has a partner and the new ones are listed too.
$(eval $(call pnr_hash,$(METAL_BUILD)/diff/inputs.sha256,$(GRADE_BUILD)/synth/$(PNR_DESIGN).v $(METAL_NETLIST) tools/eqcheck/revision.yaml tools/eqcheck/changed_registers.py scripts/new_registers.py))

$(METAL_BUILD)/diff/changed_registers.txt: $(METAL_BUILD)/diff/inputs.sha256
	@rm -rf $(@D)/in $(@D)/report.json $@ && mkdir -p $(@D)/in
	@$(PYTHON) scripts/new_registers.py --reference $(GRADE_BUILD)/synth/$(PNR_DESIGN).v --revised $(METAL_NETLIST) \
	  --out $(@D)/in/release.v > $(@D)/new_registers.txt
	@cp $(METAL_NETLIST) $(@D)/in/revision.v
	@echo "new registers: $$(wc -l < $(@D)/new_registers.txt), given placeholders in the grade's netlist"
	@$(call equiv_job,$(@D),tools/eqcheck/revision.yaml)
	@cd $$(realpath $(@D)) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; echo "eqcheck exit $$?" >> eqcheck.out; }
	@grep -E "Verdict|eqcheck exit" $(@D)/eqcheck.out
	@$(PYTHON) tools/eqcheck/changed_registers.py $(@D)/report.json > $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@
	@echo "changed registers: $$(wc -l < $@), listed in $@"

metal-changed: metal-synth
	@$(MAKE) --no-print-directory $(METAL_BUILD)/diff/changed_registers.txt
	@cat $(METAL_BUILD)/diff/changed_registers.txt

# LAYOUT
# The release's make targets run on this build with the grade's and release 1.3's
# settings, and only look for its final DEF, which the stages below make.
METAL_SETTINGS := flow/config.tcl flow/setup.tcl flow/route_config.tcl $(GRADE_SETTINGS) $(SPARES_SETTINGS) \
  $(METAL_FLOW)/config.tcl
METAL_SDC := constraints/grade_1g25_metal/fragment_engine_1g25_metal.sdc
METAL_RUN := FLOW_BUILD=$(METAL_BUILD) FLOW_CONFIG=$(METAL_FLOW)/config.tcl $(LAYPNR) -threads $(PNR_THREADS) -exit
METAL_START_DEF := $(METAL_START)/final/$(PNR_DESIGN).def
METAL_TECH_LEF := $(ROUTE_PLATFORM)/lef/asap7_tech_1x_201209.lef
METAL_AS_RELEASE := $(SPARES_MAKE) PNR_BUILD=$(METAL_BUILD) PNR_FINAL_FROM="make metal-final" \
  PNR_CONFIG=$(METAL_FLOW)/config.tcl PNR_SDC=$(METAL_SDC) FLOW_CONFIG=$(METAL_FLOW)/config.tcl \
  CHECK_BUILD=$(METAL_BUILD) CHECK_SYNTH_NETLIST=$(METAL_NETLIST) CHECK_RTL="$(METAL_RTL)" CHECK_BENCH="$(METAL_BENCH)" \
  CHECK_PLACED_DEF=$(METAL_START)/place/$(PNR_DESIGN).def \
  EQUIV_DIR=$(METAL_BUILD)/equiv SYNTH_DIR=$(METAL_BUILD)/synth RTL_FILES="$(METAL_RTL)" \
  HANDOFF_ARRIVAL_TITLE="Core clock arrival at the east edge, release 1.4" \
  HANDOFF_CHAINS_TITLE="Scan chains, release 1.4"

metal_def = $(METAL_BUILD)/$(1)/$(PNR_DESIGN).def

.PHONY: metal-map metal-final metal-gds metal-layout-report

# SPARE MAPPING
# The fix in terms of release 1.3's nets and spare cells, which stops before any layout
# stage if a net whose pins change reaches V5 or above
$(eval $(call pnr_hash,$(METAL_BUILD)/map/inputs.sha256,scripts/metal_map.py $(METAL_START_DEF) $(SPARES_TABLE_DOC) \
  $(METAL_SDC)))

$(METAL_BUILD)/map/rewire.tcl: $(METAL_BUILD)/map/inputs.sha256
	@rm -f $@
	$(PYTHON) scripts/metal_map.py --def $(METAL_START_DEF) --lef $(METAL_TECH_LEF) \
	  --spare-table $(SPARES_TABLE_DOC) --constraints $(METAL_SDC) --out $(@D)

metal-map: $(METAL_BUILD)/map/rewire.tcl

# LAYOUT STAGES
# Arguments: stage, script, inputs besides the settings.
ifneq ($(PNR_BUILD),$(METAL_BUILD))
define metal_stage
$(eval $(call pnr_hash,$(METAL_BUILD)/$(1)/inputs.sha256,$(METAL_SETTINGS) $(2) $(3)))

$(call metal_def,$(1)): $(METAL_BUILD)/$(1)/inputs.sha256
	@echo "metal stage $(1)"
	@start=$$$$(date +%s); \
	if ! $(METAL_RUN) $(2) > $(METAL_BUILD)/$(1)/$(1).log 2>&1; then \
	  tail -20 $(METAL_BUILD)/$(1)/$(1).log; rm -f $$@; exit 1; fi; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(METAL_BUILD)/$(1)/runtime.txt
	@grep -h -E "^(rewire|scratch|metal|eco route|final checks)" $(METAL_BUILD)/$(1)/$(1).log || true
$(call pnr_sdc_check,$(METAL_BUILD)/$(1)/$(1).log,$$@)
endef

$(eval $(call metal_stage,rewire,$(METAL_FLOW)/rewire.tcl,$(METAL_START_DEF) $(METAL_BUILD)/map/rewire.tcl))
$(eval $(call metal_stage,scratch,$(METAL_FLOW)/scratch.tcl,$(call metal_def,rewire) $(METAL_BUILD)/rewire/nets.txt \
  $(METAL_BUILD)/map/spares_used.txt $(SPARES_FLOW)/spares.tcl))

$(METAL_BUILD)/rewire/nets.txt: $(call metal_def,rewire)
	@test -f $@ || { echo "$@ is missing after the rewiring"; exit 1; }

# SPLICE
$(eval $(call pnr_hash,$(METAL_BUILD)/splice/inputs.sha256,scripts/eco_splice.py $(call metal_def,rewire) $(call metal_def,scratch)))

$(call metal_def,splice): $(METAL_BUILD)/splice/inputs.sha256
	$(PYTHON) scripts/eco_splice.py --patched $(call metal_def,rewire) --routed $(call metal_def,scratch) \
	  --nets $(METAL_BUILD)/rewire/nets.txt --out $@.new && mv $@.new $@

$(eval $(call metal_stage,eco,flow/eco_join.tcl,$(call metal_def,splice)))
$(eval $(call metal_stage,final,$(METAL_FLOW)/finish.tcl,$(METAL_SDC) $(GRADE_SDC) tools/finish_checks.tcl \
  flow/finish.tcl $(SPARES_FLOW)/finish.tcl $(SPARES_FLOW)/spares.tcl $(call metal_def,eco)))

$(call metal_def,final): export FLOW_FINISH_HOOK := tools/finish_checks.tcl
endif

# TARGETS
metal-final: metal-synth metal-map
	@$(MAKE) --no-print-directory $(call metal_def,final)

metal-gds: metal-final
	@$(METAL_AS_RELEASE) gds final

metal-layout-report: metal-final
	@for stage in rewire scratch eco final; do cat $(METAL_BUILD)/$$stage/runtime.txt; done
	@cat $(METAL_BUILD)/final/reports/summary.txt

# SCAN CHAINS
# Release 1.3's chain description with the fix's flops where the mapping stitched them
METAL_CHAINS := $(METAL_BUILD)/scan/chains.txt
$(eval $(call pnr_hash,$(METAL_BUILD)/scan/inputs.sha256,scripts/metal_chains.py $(METAL_START)/scan/chains.txt \
  $(METAL_BUILD)/map/stitches.txt $(METAL_BUILD)/map/spares_used.txt))

$(METAL_BUILD)/map/stitches.txt $(METAL_BUILD)/map/spares_used.txt: $(METAL_BUILD)/map/rewire.tcl
	@test -f $@ || { echo "$@ is missing after the spare mapping"; exit 1; }

ifneq ($(PNR_BUILD),$(METAL_BUILD))
$(METAL_CHAINS): $(METAL_BUILD)/scan/inputs.sha256
	$(PYTHON) scripts/metal_chains.py --chains $(METAL_START)/scan/chains.txt --stitches $(METAL_BUILD)/map/stitches.txt \
	  --used $(METAL_BUILD)/map/spares_used.txt --out $@
endif

.PHONY: metal-chains
metal-chains: metal-map
	@$(MAKE) --no-print-directory $(METAL_CHAINS)

# The release's checks on this layout see its chains, its spare table and release 1.3's
# placement, which the chains' rule asks for.
METAL_SCAN_VARS := SCAN_NETLIST=$(METAL_BUILD)/final/$(PNR_DESIGN).v SCAN_CHAINS=$(METAL_CHAINS) \
  SCAN_PLACED=$(METAL_START)/global/$(PNR_DESIGN).def

# HAND-OFF VIEWS AND TABLES
# The east pin order must equal release 1.0's table. The clock arrival, the scan chains
# and the spare cells, with the used ones marked, have tables of their own; the arrival
# is held to release 1.3's by an own check, since the fix's wires couple onto clock wires.
METAL_TABLE_DOC := doc/spare_cells_1g25_metal.rst
METAL_CHAINS_DOC := doc/scan_chains_1g25_metal.rst
METAL_ARRIVAL_DOC := doc/clock_arrival_1g25_metal.rst
METAL_DOC_TABLES := $(METAL_BUILD)/handoff/east_pin_order.rst doc/east_pin_order.rst \
  $(METAL_BUILD)/handoff/clock_arrival.rst $(METAL_ARRIVAL_DOC) \
  $(METAL_BUILD)/handoff/scan_chains.rst $(METAL_CHAINS_DOC) \
  $(METAL_BUILD)/handoff/spare_cells.rst $(METAL_TABLE_DOC)

.PHONY: metal-views metal-handoff metal-handoff-tables metal-handoff-docs metal-handoff-check metal-handoff-check-tables
metal-handoff-tables: metal-final metal-chains
	@$(METAL_AS_RELEASE) handoff-tables HANDOFF_CHAINS=$(METAL_CHAINS)
	$(PYTHON) scripts/spare_table.py $(METAL_BUILD)/final/$(PNR_DESIGN).def $(METAL_BUILD)/handoff/spare_cells.rst \
	  --title "Spare cells, release 1.4" --used $(METAL_BUILD)/map/spares_used.txt

metal-views: metal-gds
	@$(METAL_AS_RELEASE) views

metal-handoff: metal-views metal-handoff-tables

metal-handoff-docs: metal-handoff-tables
	cp $(METAL_BUILD)/handoff/clock_arrival.rst $(METAL_ARRIVAL_DOC)
	cp $(METAL_BUILD)/handoff/scan_chains.rst $(METAL_CHAINS_DOC)
	cp $(METAL_BUILD)/handoff/spare_cells.rst $(METAL_TABLE_DOC)

metal-handoff-check: metal-handoff
	@$(METAL_AS_RELEASE) handoff-check HANDOFF_CHAINS=$(METAL_CHAINS) \
	  HANDOFF_CHECKS="handoff-check-lef handoff-check-liberty handoff-check-sdc metal-handoff-check-tables"

metal-handoff-check-tables:
	@$(PYTHON) scripts/check_handoff_tables.py $(METAL_DOC_TABLES) > $(METAL_BUILD)/handoff/tables.log 2>&1; status=$$?; \
	  cat $(METAL_BUILD)/handoff/tables.log; exit $$status

# OWN SIGN-OFF CHECKS
# Release 1.3's own checks on this layout: the scan check with the unused spare flops
# named, the east-edge arrival against release 1.0's table, the spare check with the used
# spares excepted by name, and the mask list against release 1.3's GDS
METAL_OWN := equiv-synth check-reset check-clock-tree check-clock-slew check-utilization check-bist \
  metal-scan-check scan-sim metal-floorplan-final metal-handoff-tables metal-check-east-arrival metal-arrival-as-1-3 \
  metal-spares-check metal-masks

.PHONY: metal-signoff-own metal-scan-check metal-floorplan-final metal-check-east-arrival metal-arrival-as-1-3 \
  metal-spares-check
metal-signoff-own: metal-src metal-chains
	@$(METAL_AS_RELEASE) $(METAL_SCAN_VARS) SIGNOFF_OWN="$(METAL_OWN)" signoff-own

metal-scan-check: metal-chains
	@$(METAL_AS_RELEASE) $(METAL_SCAN_VARS) scan-check SCAN_CHECK_FLAGS="--spare-flops $(METAL_TABLE_DOC)"

metal-floorplan-final:
	@mkdir -p $(METAL_BUILD)/checks
	@CHECK_DEF=$(METAL_BUILD)/final/$(PNR_DESIGN).def CHECK_NETLIST=$(METAL_NETLIST) \
	  FLOW_CONFIG=$(METAL_FLOW)/config.tcl $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(METAL_BUILD)/checks/floorplan_final.log 2>&1; status=$$?; \
	  grep -E '^FAIL' $(METAL_BUILD)/checks/floorplan_final.log; \
	  $(call check_verdict,$(METAL_BUILD)/checks/floorplan_final.log,$$status)

metal-check-east-arrival:
	@test -f $(METAL_BUILD)/handoff/clock_arrival.rst || { echo "FAIL  east arrival: $(METAL_BUILD)/handoff/clock_arrival.rst is missing (make metal-handoff-tables)"; exit 1; }
	@$(PYTHON) scripts/check_east_arrival.py --release doc/clock_arrival.rst --layout $(METAL_BUILD)/handoff/clock_arrival.rst \
	  --tolerance $(GRADE_ARRIVAL_TOLERANCE_PS)

# Every figure of the arrival table within 0.5 ps of release 1.3's
metal-arrival-as-1-3:
	@test -f $(METAL_BUILD)/handoff/clock_arrival.rst || { echo "FAIL  arrival tables: $(METAL_BUILD)/handoff/clock_arrival.rst is missing (make metal-handoff-tables)"; exit 1; }
	@$(PYTHON) scripts/compare_arrival_tables.py --reference doc/clock_arrival_1g25_spares.rst \
	  --layout $(METAL_BUILD)/handoff/clock_arrival.rst --tolerance 0.5

metal-spares-check: metal-chains
	@$(MAKE) --no-print-directory spares-check SPARES_DEF=$(METAL_BUILD)/final/$(PNR_DESIGN).def SPARES_CHAINS=$(METAL_CHAINS) \
	  SPARES_CHECK_DIR=$(METAL_BUILD)/checks SPARES_USED=$(METAL_BUILD)/map/spares_used.txt

# FUNCTION
.PHONY: metal-function
metal-function: metal-src
	$(SIGNOFF) run $(METAL_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/metal-function

# BAD INPUTS
# The spare mapping must stop on a tapped net with a V5 via and an M6 wire, and pass on
# release 1.3's own layout.
METAL_CASE_DIR := $(METAL_BUILD)/cases

.PHONY: metal-cases metal-map-cases
metal-map-cases:
	@rm -rf $(METAL_CASE_DIR)/map && mkdir -p $(METAL_CASE_DIR)/map/clean $(METAL_CASE_DIR)/map/above_m5
	@passed=0; failed=0; \
	if $(PYTHON) scripts/metal_map.py --def $(METAL_START_DEF) --lef $(METAL_TECH_LEF) --spare-table $(SPARES_TABLE_DOC) \
	  --out $(METAL_CASE_DIR)/map/clean > $(METAL_CASE_DIR)/map/clean/log 2>&1; then \
	  echo "metal case clean: the mapping passes on release 1.3's layout"; passed=$$((passed + 1)); \
	else echo "metal case clean: the mapping fails on release 1.3's layout, see $(METAL_CASE_DIR)/map/clean/log"; \
	  failed=$$((failed + 1)); fi; \
	folder=$(METAL_CASE_DIR)/map/above_m5; \
	if $(PYTHON) tests/cases/metal/tap_above_m5.py --def $(METAL_START_DEF) --out $$folder/start.def > $$folder/setup.log 2>&1 && \
	  ! $(PYTHON) scripts/metal_map.py --def $$folder/start.def --lef $(METAL_TECH_LEF) --spare-table $(SPARES_TABLE_DOC) \
	  --out $$folder/map > $$folder/log 2>&1 && grep -q "reach V5 or above; nothing written" $$folder/log && \
	  test ! -e $$folder/map/rewire.tcl; then \
	  echo "metal case above_m5: the mapping stopped before writing ($$(grep -m1 FAIL $$folder/log))"; passed=$$((passed + 1)); \
	else echo "metal case above_m5: the mapping did not stop, see $$folder"; failed=$$((failed + 1)); fi; \
	echo "metal map cases: $$passed passed, $$failed failed"; test $$failed -eq 0

# The four-state reset check, at RTL, on a copy whose done synchronizer's first stage
# reads an undriven signal; it must fail on the STATUS read data and pass on the copy
# without the break.
.PHONY: metal-reset-cases
metal-reset-cases: metal-src
	@rm -rf $(METAL_CASE_DIR)/reset && mkdir -p $(METAL_CASE_DIR)/reset && cp -r $(METAL_SRC) $(METAL_CASE_DIR)/reset/src
	@patch -s -p1 -d $(METAL_CASE_DIR)/reset/src < tests/cases/metal/r_first_stage_undriven.patch
	@passed=0; failed=0; \
	$(call reset_simulate,$(CHECK_RTL_CELL_MODELS),$(METAL_RTL),,$(METAL_CASE_DIR)/reset/clean.log); \
	if grep -q "^RESET PASS" $(METAL_CASE_DIR)/reset/clean.log; then \
	  echo "metal case reset clean: the reset check passes on revision 1.4's RTL"; passed=$$((passed + 1)); \
	else echo "metal case reset clean: the reset check does not pass, see $(METAL_CASE_DIR)/reset/clean.log"; \
	  failed=$$((failed + 1)); fi; \
	$(call reset_simulate,$(CHECK_RTL_CELL_MODELS),$(patsubst $(METAL_SRC)/%,$(METAL_CASE_DIR)/reset/src/%,$(METAL_RTL)),,$(METAL_CASE_DIR)/reset/undriven.log); \
	if grep -q "^RESET FAIL.*the first STATUS read data" $(METAL_CASE_DIR)/reset/undriven.log; then \
	  echo "metal case reset undriven: $$(grep -m1 '^RESET FAIL' $(METAL_CASE_DIR)/reset/undriven.log)"; passed=$$((passed + 1)); \
	else echo "metal case reset undriven: the reset check did not fail on the STATUS read data, see $(METAL_CASE_DIR)/reset/undriven.log"; \
	  failed=$$((failed + 1)); fi; \
	echo "metal reset cases: $$passed passed, $$failed failed"; test $$failed -eq 0

metal-cases: metal-map-cases metal-reset-cases metal-masks-cases

# The release's read-back covers release 1.4's views too.
ifeq ($(PNR_BUILD),build/$(PNR_DESIGN))
handoff-check: metal-handoff-check
endif

# PICTURES OF THE FIX
# The used spares and the fix's nets over the final layout, drawn by openroad offscreen,
# around the AHB slave and over the whole die
METAL_PICTURES := $(METAL_BUILD)/pictures

.PHONY: metal-picture
metal-picture: metal-final
	@mkdir -p $(METAL_PICTURES)
	@cut -f1 $(METAL_BUILD)/map/spares_used.txt > $(METAL_PICTURES)/cells.txt
	@if ! PICTURE_DEF=$(METAL_BUILD)/final/$(PNR_DESIGN).def PICTURE_CELLS=$(METAL_PICTURES)/cells.txt \
	  PICTURE_NETS=$(METAL_BUILD)/rewire/nets.txt PICTURE_SPAN=70 PICTURE_AREA_WIDTH=1200 PICTURE_DIE_WIDTH=760 \
	  PICTURE_AREA_PNG=$(METAL_PICTURES)/fix_area.png PICTURE_DIE_PNG=$(METAL_PICTURES)/fix_die.png \
	  QT_QPA_PLATFORM=offscreen timeout 300 $(OPENROAD) -no_init -gui -threads 4 scripts/eco_picture.tcl \
	  > $(METAL_PICTURES)/picture.log 2>&1; then tail -5 $(METAL_PICTURES)/picture.log; exit 1; fi
	@grep "^eco picture" $(METAL_PICTURES)/picture.log
	@cp $(METAL_PICTURES)/fix_area.png runs/fragment_engine_1_4_fix_area.png
	@cp $(METAL_PICTURES)/fix_die.png runs/fragment_engine_1_4_fix_die.png

# MASK LIST
# Release 1.3's GDS against revision 1.4's: only V1 to M5 may change, and every placed cell
# keeps its master and place
MASK_BEFORE := $(SPARES_BUILD)/final/$(PNR_DESIGN).gds
MASK_AFTER := $(METAL_BUILD)/final/$(PNR_DESIGN).gds
MASK_LIST := $(METAL_BUILD)/checks/mask_list.rst
MASK_CASES := $(METAL_BUILD)/checks/mask_cases

.PHONY: metal-masks metal-masks-cases

$(MASK_LIST): $(MASK_BEFORE) $(MASK_AFTER) scripts/mask_list.py
	@mkdir -p $(@D)
	@$(ROUTE_PYTHON) scripts/mask_list.py --before $(MASK_BEFORE) --after $(MASK_AFTER) --top $(PNR_DESIGN) \
	  --before-name "release 1.3" --after-name "revision 1.4" --out $@.new > $(@D)/mask_list.log 2>&1; \
	status=$$?; grep -v ' same$$' $(@D)/mask_list.log; \
	if [ $$status -ne 0 ]; then rm -f $@.new; exit 1; fi; \
	mv $@.new $@

metal-masks: $(MASK_LIST)

# A moved flop, a moved macro and a rectangle on M6 must fail with exit 1 (2 is a check that
# could not run), and a rectangle on M2 must pass with M2 listed. The macros are empty in the
# GDS, so only the list of placed cells can see the moved macro.
metal-masks-cases: $(MASK_BEFORE) scripts/mask_list.py scripts/gds_move_cell.py
	@rm -rf $(MASK_CASES) && mkdir -p $(MASK_CASES)
	@$(ROUTE_PYTHON) scripts/gds_move_cell.py --in $(MASK_BEFORE) --out $(MASK_CASES)/moved_cell.gds \
	  --cell SDFHx1_ASAP7_75t_L
	@$(ROUTE_PYTHON) scripts/gds_move_cell.py --in $(MASK_BEFORE) --out $(MASK_CASES)/moved_macro.gds \
	  --cell fakeram_256x64 --dx 0 --dy 0.27
	@$(ROUTE_PYTHON) scripts/gds_move_cell.py --in $(MASK_BEFORE) --out $(MASK_CASES)/m6_box.gds --add-box 60/0
	@$(ROUTE_PYTHON) scripts/gds_move_cell.py --in $(MASK_BEFORE) --out $(MASK_CASES)/m2_box.gds --add-box 20/0
	@for name in moved_cell moved_macro m6_box m2_box; do \
	  ( $(ROUTE_PYTHON) scripts/mask_list.py --before $(MASK_BEFORE) --after $(MASK_CASES)/$$name.gds \
	    --top $(PNR_DESIGN) > $(MASK_CASES)/$$name.log 2>&1; echo $$? > $(MASK_CASES)/$$name.exit ) & \
	done; wait
	@failed=0; \
	check() { got=$$(cat $(MASK_CASES)/$$1.exit); verdict=$$(tail -1 $(MASK_CASES)/$$1.log | cut -c1-100); \
	  if [ "$$got" = "$$2" ] && grep -Eq "$$3" $(MASK_CASES)/$$1.log; then echo "ok    $$1: exit $$got, $$verdict"; \
	  else echo "MISS  $$1: exit $$got (expected $$2), $$verdict"; failed=1; fi; }; \
	check moved_cell 1 '^mask_list: FAIL: layers outside .*M1 drawing.* 1 placed cells differ'; \
	check moved_macro 1 '^mask_list: FAIL: .*1 placed cells differ'; \
	check m6_box 1 '^M6 drawing .*changed, not allowed'; \
	check m2_box 0 '^masks changed: M2$$'; \
	exit $$failed

# The release fault's bad input: revision 1.4's GDS with one flop moved by a site
.PHONY: metal-fault-moved-cell
metal-fault-moved-cell:
	$(ROUTE_PYTHON) scripts/gds_move_cell.py --in $(MASK_AFTER) --out $(MASK_AFTER:.gds=_moved.gds) --cell SDFHx1_ASAP7_75t_L
	mv $(MASK_AFTER:.gds=_moved.gds) $(MASK_AFTER)
