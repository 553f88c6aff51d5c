# REVISION 1.1: FUNCTIONAL ECO ON THE RELEASED LAYOUT
# Included by the top Makefile after the other includes, and run from the repository root.
# The released sources are copied into the build folder and patched there; gatesyn
# synthesizes the copy with the released script, eqcheck finds the registers whose next
# state changed, and laypnr copies their cones into the release's final database. The
# release's own stages, from tools/pnr.mk and tools/route.mk, stay as they are.

ECO_BUILD := build/fragment_engine_eco
ECO_PATCH := eco/revision_1_1.patch
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/fragment_engine_eco.toml
ECO_START := $(PNR_BUILD)
ECO_SETTINGS := $(PNR_SETTINGS) $(ROUTE_SETTINGS) flow/eco_config.tcl
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST := $(ECO_BUILD)/synth/$(PNR_DESIGN).v
ECO_RUN := FLOW_BUILD=$(ECO_BUILD) $(LAYPNR) -threads $(PNR_THREADS) -exit
ECO_CONE_LEF := $(foreach vt,L SL R,$(ROUTE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,fakeram_256x64 fakeram7_64x256 fakeregfile_128x64,$(ROUTE_PLATFORM)/lef/$(master).lef)
# The release's view of the ECO build, for its make targets of GDS, views and tables
ECO_AS_RELEASE := $(MAKE) --no-print-directory PNR_BUILD=$(ECO_BUILD) PNR_FINAL_FROM="make eco-final"

eco_def = $(ECO_BUILD)/$(1)/$(PNR_DESIGN).def

.PHONY: eco eco-frozen-except eco-src eco-synth eco-final eco-gds eco-views eco-handoff eco-handoff-tables eco-handoff-check \
  eco-handoff-docs eco-layout-report eco-picture

# PATCHED SOURCES
$(eval $(call pnr_hash,$(ECO_BUILD)/src.sha256,$(ECO_PATCH) scripts/eco_sources.py design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv))))

$(ECO_SRC)/design.json: $(ECO_BUILD)/src.sha256
	$(PYTHON) scripts/eco_sources.py --patch $(ECO_PATCH) --out $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

# SYNTHESIS OF THE PATCHED SOURCES
# The released script and settings, in a recursive make whose own stamp decides.
eco-synth: eco-src
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_BUILD)/synth RTL_FILES="$(ECO_RTL)"


# CHANGED REGISTERS
# The release's and the revision's synthesized netlists, register by register, in one
# sweep of every compare point, which ends with the points left (exit 2). Any other end,
# or a point left undecided, stops the ECO.
$(eval $(call pnr_hash,$(ECO_BUILD)/diff/inputs.sha256,$(SYNTH_NETLIST) $(ECO_NETLIST) tools/eqcheck/revision.yaml tools/eqcheck/changed_registers.py))

$(ECO_BUILD)/diff/changed_registers.txt: $(ECO_BUILD)/diff/inputs.sha256
	@rm -rf $(@D)/in $(@D)/report.json $@ && mkdir -p $(@D)/in
	@cp $(SYNTH_NETLIST) $(@D)/in/release.v && cp $(ECO_NETLIST) $(@D)/in/revision.v
	@$(call equiv_job,$(@D),tools/eqcheck/revision.yaml)
	@cd $$(realpath $(@D)) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; echo "eqcheck exit $$?" >> eqcheck.out; }
	@grep -E "Verdict|eqcheck exit" $(@D)/eqcheck.out
	@$(PYTHON) tools/eqcheck/changed_registers.py $(@D)/report.json > $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@
	@echo "changed registers: $$(wc -l < $@), listed in $@"

# CONES
$(eval $(call pnr_hash,$(ECO_BUILD)/cones/inputs.sha256,$(ECO_BUILD)/diff/changed_registers.txt $(ECO_NETLIST) scripts/eco_cones.py))

$(ECO_BUILD)/cones/cones.tcl: $(ECO_BUILD)/cones/inputs.sha256
	$(PYTHON) scripts/eco_cones.py --netlist $(ECO_NETLIST) --registers $(ECO_BUILD)/diff/changed_registers.txt \
	  $(addprefix --lef ,$(ECO_CONE_LEF)) --out $@

# LAYOUT STAGES
# Left out where the release's make targets run on the ECO build, which then only look for its DEFs.
ifneq ($(PNR_BUILD),$(ECO_BUILD))
# Arguments: stage, script, inputs besides the settings.
define eco_stage
$(eval $(call pnr_hash,$(ECO_BUILD)/$(1)/inputs.sha256,$(ECO_SETTINGS) $(2) $(3)))

$(call eco_def,$(1)): $(ECO_BUILD)/$(1)/inputs.sha256
	@echo "eco stage $(1)"
	@start=$$$$(date +%s); \
	if ! $(ECO_RUN) $(2) > $(ECO_BUILD)/$(1)/$(1).log 2>&1; then \
	  tail -20 $(ECO_BUILD)/$(1)/$(1).log; rm -f $$@; exit 1; fi; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(ECO_BUILD)/$(1)/runtime.txt
	@grep -h "^eco" $(ECO_BUILD)/$(1)/$(1).log || true
$(call pnr_sdc_check,$(ECO_BUILD)/$(1)/$(1).log,$$@)
endef

ECO_START_FILES := $(ECO_START)/final/$(PNR_DESIGN).odb $(ECO_START)/final/$(PNR_DESIGN).def \
  $(ECO_START)/final/$(PNR_DESIGN)_slow.spef

$(eval $(call eco_stage,patch,flow/eco_patch.tcl,$(PNR_SDC) $(ECO_BUILD)/cones/cones.tcl $(ECO_START_FILES)))
$(eval $(call eco_stage,scratch,flow/eco_route.tcl,$(call eco_def,patch)))

# SPLICE
$(eval $(call pnr_hash,$(ECO_BUILD)/splice/inputs.sha256,scripts/eco_splice.py $(call eco_def,patch) $(call eco_def,scratch)))

$(call eco_def,splice): $(ECO_BUILD)/splice/inputs.sha256
	$(PYTHON) scripts/eco_splice.py --patched $(call eco_def,patch) --routed $(call eco_def,scratch) \
	  --nets $(ECO_BUILD)/patch/nets.txt --out $@.new && mv $@.new $@

$(eval $(call eco_stage,eco,flow/eco_join.tcl,$(call eco_def,splice)))
$(eval $(call eco_stage,final,flow/finish.tcl,$(PNR_SDC) tools/finish_checks.tcl $(call eco_def,eco)))

$(call eco_def,final): export FLOW_FINISH_HOOK := tools/finish_checks.tcl

endif

# TARGETS
eco-final: gds eco-synth
	@$(MAKE) --no-print-directory $(call eco_def,final)

eco-gds: eco-final
	@$(ECO_AS_RELEASE) gds final

eco: eco-gds

eco-handoff-tables: eco-final
	@$(ECO_AS_RELEASE) handoff-tables HANDOFF_CHAINS=$(ECO_START)/scan/chains.txt

eco-views: eco-gds
	@$(ECO_AS_RELEASE) views

eco-handoff: eco-views eco-handoff-tables

eco-handoff-check: eco-handoff
	@$(ECO_AS_RELEASE) handoff-check HANDOFF_CHAINS=$(ECO_START)/scan/chains.txt

# The release's read-back covers the revision's views too.
ifeq ($(PNR_BUILD),build/$(PNR_DESIGN))
handoff-check: eco-handoff-check
endif

eco-layout-report: eco-final
	@for stage in patch scratch eco final; do cat $(ECO_BUILD)/$$stage/runtime.txt; done
	@cat $(ECO_BUILD)/patch/reports/cells_*.txt | wc -l
	@cat $(ECO_BUILD)/final/reports/summary.txt

# PICTURES OF THE ECO
# openroad highlights only in its GUI, so it runs offscreen, and the time-out ends a session
# that an error left waiting. The pictures are copied to runs/ for the notes.
ECO_PICTURES := $(ECO_BUILD)/pictures

eco-picture: eco-final
	@mkdir -p $(ECO_PICTURES)
	@if ! PICTURE_DEF=$(ECO_REVISION_DEF) PICTURE_CELLS=$(ECO_BUILD)/patch/reports/cells_added.txt \
	  PICTURE_NETS=$(ECO_ROUTED_NETS) PICTURE_SPAN=20 PICTURE_AREA_WIDTH=1200 PICTURE_DIE_WIDTH=760 \
	  PICTURE_AREA_PNG=$(ECO_PICTURES)/eco_area.png PICTURE_DIE_PNG=$(ECO_PICTURES)/eco_die.png \
	  QT_QPA_PLATFORM=offscreen timeout 300 $(OPENROAD) -no_init -gui -threads 4 scripts/eco_picture.tcl \
	  > $(ECO_PICTURES)/picture.log 2>&1; then tail -5 $(ECO_PICTURES)/picture.log; exit 1; fi
	@grep "^eco picture" $(ECO_PICTURES)/picture.log
	@cp $(ECO_PICTURES)/eco_area.png runs/fragment_engine_1_1_eco_area.png
	@cp $(ECO_PICTURES)/eco_die.png runs/fragment_engine_1_1_eco_die.png
	@ls -l runs/fragment_engine_1_1_eco_area.png runs/fragment_engine_1_1_eco_die.png

# FROZEN TABLE
# The cells that the ECO removed go into the except list of its sign-off configuration.
eco-frozen-except: eco-final
	$(PYTHON) scripts/eco_frozen_except.py $(ECO_CONFIG) $(ECO_BUILD)/patch/reports/cells_removed.txt

# BRIDGE TEST
# The bridge alone, with frame ends driven directly, in Poppy. It reaches the carry case
# and the clear meeting a frame end, which the top bench cannot reach in its time.
ECO_BRIDGE_FILES := rtl/fragment_engine_pkg.sv rtl/synchronizer.sv rtl/config_bridge.sv tb/config_bridge_tb.sv
ECO_BENCH_TEST := +test=frame_count +ahb_phase_ns=1.409 +seed=4

# Arguments: source folder, log.
eco_bridge_simulate = $(POPPY) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps \
  --top config_bridge_tb $(addprefix $(1)/,$(ECO_BRIDGE_FILES)) > $(2) 2>&1; status=$$?; \
  echo "simulator exit $$status" >> $(2); test $$status -eq 0 && grep -q "^BRIDGE PASS" $(2)

# Arguments: source folder, log. The top bench's frame count run, in four states.
eco_bench_simulate = $(POPPY) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps --top fragment_engine_tb \
  $(SIM_CELL_MODELS) $(addprefix $(1)/,$(RTL_FILES)) \
  $(addprefix $(1)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')) \
  $(ECO_BENCH_TEST) +period_ns=0.888 > $(2) 2>&1; status=$$?; \
  echo "simulator exit $$status" >> $(2); test $$status -eq 0 && test "$$(grep -v '^simulator exit' $(2) | tail -n 1)" = "BENCH PASS"

.PHONY: eco-bridge-test eco-cases eco-signoff-own eco-floorplan-check eco-wiring-check

eco-bridge-test: eco-src
	@mkdir -p $(ECO_BUILD)/bridge
	@$(call eco_bridge_simulate,$(ECO_SRC),$(ECO_BUILD)/bridge/bridge.log); status=$$?; \
	  grep -E "^BRIDGE|^ERROR|Error|error" $(ECO_BUILD)/bridge/bridge.log | head -n 20; exit $$status

# BROKEN COPIES
# Each case of tests/cases/eco/expect.txt patches a copy of the revision's sources and runs
# one test on it, which must fail with the text given there. A wiring case instead damages
# a copy of the revision's DEF with its script and runs the wiring check on it, once that
# check has passed on the clean input. The clean input is the small DEF pair that
# tests/cases/eco/wiring_fixture.py writes, so that CI needs no layout, or the two final
# layouts with ECO_CASE_LAYOUT=1.
ECO_CASE_LAYOUT ?=

eco-cases: eco-src
	@passed=0; failed=0; \
	while IFS='|' read -r name test text; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  copy=$(ECO_BUILD)/cases/$$name; rm -rf $$copy; mkdir -p $$copy; log=$$copy/log; \
	  if test "$$test" = wiring; then \
	    if test -n "$(ECO_CASE_LAYOUT)"; then \
	      release=$(ECO_RELEASE_DEF); revision=$(ECO_REVISION_DEF); routed=$(ECO_ROUTED_NETS); \
	      removed=$(ECO_REMOVED_CELLS); lef="$(addprefix --lef ,$(ECO_CONE_LEF))"; \
	    else \
	      $(PYTHON) tests/cases/eco/wiring_fixture.py $$copy; release=$$copy/release.def; revision=$$copy/revision.def; \
	      routed=$$copy/nets.txt; removed=$$copy/cells_removed.txt; lef="--lef $$copy/cells.lef"; \
	    fi; \
	    if ! $(call eco_wiring_check,$$release,$$revision,$$routed,$$removed,$$lef,$$copy/clean.log); then \
	      echo "eco case $$name: the wiring check does not pass on the clean input, see $$copy/clean.log"; \
	      failed=$$((failed + 1)); continue; fi; \
	    $(PYTHON) tests/cases/eco/$$name.py $$revision $$copy/revision.def.bad > $$log 2>&1 && \
	      $(call eco_wiring_check,$$release,$$copy/revision.def.bad,$$routed,$$removed,$$lef,$$log); \
	  else \
	    cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $$copy/; \
	    if ! patch -s -p1 -d $$copy -i $(CURDIR)/tests/cases/eco/$$name.patch > $$log 2>&1; then \
	      echo "eco case $$name: the patch does not apply"; failed=$$((failed + 1)); continue; fi; \
	    if test "$$test" = bridge; then $(call eco_bridge_simulate,$$copy,$$log); \
	    else $(call eco_bench_simulate,$$copy,$$log); fi; \
	  fi; \
	  if test $$? -ne 0 && grep -qF "$$text" $$log; then \
	    echo "eco case $$name: $$test failed as expected ($$text)"; passed=$$((passed + 1)); \
	  else echo "eco case $$name: $$test did not fail with '$$text', see $$log"; failed=$$((failed + 1)); fi; \
	done < tests/cases/eco/expect.txt; \
	echo "eco cases: $$passed passed, $$failed failed"; test $$failed -eq 0

# WIRING AGAINST RELEASE 1.0
# Every clock net, and every net off the ECO's lists of routed nets and removed cells, keeps
# release 1.0's wiring. Arguments: release DEF, revision DEF, routed nets, removed cells,
# LEF options, log.
ECO_RELEASE_DEF := $(ECO_START)/final/$(PNR_DESIGN).def
ECO_REVISION_DEF := $(ECO_BUILD)/final/$(PNR_DESIGN).def
ECO_ROUTED_NETS := $(ECO_BUILD)/patch/nets.txt
ECO_REMOVED_CELLS := $(ECO_BUILD)/patch/reports/cells_removed.txt

eco_wiring_check = $(PYTHON) scripts/eco_wiring_check.py --release $(1) --revision $(2) --routed $(3) \
  --removed-cells $(4) $(5) >> $(6) 2>&1

eco-wiring-check:
	@mkdir -p $(ECO_BUILD)/checks && rm -f $(ECO_BUILD)/checks/wiring.log
	@$(call eco_wiring_check,$(ECO_RELEASE_DEF),$(ECO_REVISION_DEF),$(ECO_ROUTED_NETS),$(ECO_REMOVED_CELLS),\
	  $(addprefix --lef ,$(ECO_CONE_LEF)),$(ECO_BUILD)/checks/wiring.log); status=$$?; \
	  grep -E '^(PASS|FAIL)  ' $(ECO_BUILD)/checks/wiring.log; \
	  $(call check_verdict,$(ECO_BUILD)/checks/wiring.log,$$status)

# OWN CHECKS ON REVISION 1.1
# The release's own checks with the revision's sources, netlists and layout, and the proof
# of the revision's synthesized netlist against its RTL. The ECO keeps
# the chains, so they are traced and shifted through the revision's final netlist along
# the release's chain list. The floorplan check reads the final layout, and the wiring
# check compares it with release 1.0's.
ECO_OWN := PNR_BUILD=$(ECO_BUILD) PNR_FINAL_FROM="make eco-final" CHECK_BUILD=$(ECO_BUILD) ECO_RELEASE_DEF=$(ECO_RELEASE_DEF) \
  CHECK_SYNTH_NETLIST=$(ECO_NETLIST) CHECK_RTL="$(ECO_RTL)" \
  CHECK_BENCH="$(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))" \
  CHECK_PLACED_DEF=$(ECO_BUILD)/patch/$(PNR_DESIGN).def CHECK_CELL_MODELS=$(PNR_BUILD)/scan/cells.v \
  SCAN_DIR=$(ECO_BUILD)/scan SCAN_NETLIST=$(ECO_BUILD)/final/$(PNR_DESIGN).v SCAN_CHAINS=$(PNR_BUILD)/scan/chains.txt \
  SCAN_MODELS=$(PNR_BUILD)/scan/cells.v SYNTH_DIR=$(ECO_BUILD)/synth EQUIV_DIR=$(ECO_BUILD)/equiv RTL_FILES="$(ECO_RTL)" \
  SIGNOFF_OWN="equiv-synth check-reset check-clock-tree check-clock-slew check-utilization check-bist scan-check \
  scan-sim eco-floorplan-check eco-wiring-check"

eco-floorplan-check:
	@mkdir -p $(ECO_BUILD)/checks
	@CHECK_DEF=$(ECO_BUILD)/final/$(PNR_DESIGN).def CHECK_NETLIST=$(ECO_NETLIST) $(OPENROAD) -no_init -exit \
	  scripts/check_floorplan.tcl > $(ECO_BUILD)/checks/floorplan.log 2>&1; status=$$?; \
	  grep -E '^FAIL' $(ECO_BUILD)/checks/floorplan.log; $(call check_verdict,$(ECO_BUILD)/checks/floorplan.log,$$status)

eco-signoff-own: eco-final
	@mkdir -p $(ECO_BUILD)/scan
	@$(MAKE) --no-print-directory $(ECO_OWN) signoff-own
