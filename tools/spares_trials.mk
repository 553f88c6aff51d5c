# TRIALS OF A METAL-ONLY FIX ON RELEASE 1.3
# Included by the top Makefile and run from the repository root. Both trials work on
# copies in the trials folder of the layout's build and leave the layout as it is.

SPARES_BUILD ?= build/fragment_engine_1g25_spares
SPARES_SETTINGS ?= flow/grade_1g25_spares/config.tcl
LAYPNR ?= laypnr
POPPY ?= poppy
PYTHON ?= python3
SPARES_TRIALS := $(SPARES_BUILD)/trials
SPARES_TRIAL_DEF := $(SPARES_BUILD)/final/fragment_engine.def
SPARES_TRIAL_NETLIST := $(SPARES_BUILD)/final/fragment_engine.v
SPARES_TRIAL_CHAINS := $(SPARES_BUILD)/scan/chains.txt
SPARES_TRIAL_MODELS := $(SPARES_TRIALS)/cells.v
SPARES_TRIAL_CASES := tests/cases/spares/stitch_cases.txt

.PHONY: spares-trial-route spares-trial-stitch spares-trial-stitch-bad

# ROUTE TRIAL
# laypnr rewires a gate pair of every cluster and routes it in a scratch session. The
# final DEF is no prerequisite, so that the trial never starts a layout run, and the
# script stops where it is missing.
spares-trial-route:
	@rm -rf $(SPARES_TRIALS)/route && mkdir -p $(SPARES_TRIALS)/route
	@start=$$(date +%s); log=$(SPARES_TRIALS)/route/route.log; \
	FLOW_BUILD=$(SPARES_BUILD) FLOW_CONFIG=$(SPARES_SETTINGS) $(LAYPNR) -threads 8 -exit \
	  flow/grade_1g25_spares/trial_route.tcl > $$log 2>&1; status=$$?; \
	echo "route trial $$(( $$(date +%s) - start )) s, laypnr exit $$status" | tee $(SPARES_TRIALS)/route/runtime.txt; \
	grep -E "^trial route|^Error|^\[ERROR" $$log; \
	test $$status -eq 0 && grep -q "^trial route: PASS" $$log

# STITCH TRIAL
$(SPARES_TRIAL_MODELS): scripts/scan_cell_models.py
	@mkdir -p $(@D)
	@test -n "$(SCAN_LIBERTY)" || { echo "spares trial: no Liberty found under $(SCAN_PLATFORM)"; exit 1; }
	$(PYTHON) scripts/scan_cell_models.py $(addprefix --lef ,$(SCAN_LEF)) $@ $(SCAN_LIBERTY)

# Arguments: folder, bad stitch or empty. The spare table is made from the final DEF first.
# The chain check and Poppy's shift simulation then run on the stitched copy.
spares_trial_stitch = $(PYTHON) scripts/trial_stitch.py --def $(SPARES_TRIAL_DEF) --netlist $(SPARES_TRIAL_NETLIST) \
  --chains $(SPARES_TRIAL_CHAINS) --table $(SPARES_TRIALS)/stitch/spare_table_final.rst $(if $(2),--bad $(2)) $(1) \
  > $(1)/stitch.log 2>&1

spares-trial-stitch spares-trial-stitch-bad: SCAN_MODELS = $(SPARES_TRIAL_MODELS)
spares-trial-stitch spares-trial-stitch-bad: SCAN_CHECK_FLAGS =

spares-trial-stitch: $(SPARES_TRIAL_MODELS)
	@rm -rf $(SPARES_TRIALS)/stitch && mkdir -p $(SPARES_TRIALS)/stitch/clean
	@folder=$(SPARES_TRIALS)/stitch/clean; \
	$(PYTHON) scripts/spare_table.py $(SPARES_TRIAL_DEF) $(SPARES_TRIALS)/stitch/spare_table_final.rst \
	  --title "Spare cells, stitch trial" || exit 1; \
	if ! $(call spares_trial_stitch,$$folder,); then cat $$folder/stitch.log; exit 1; fi; \
	cat $$folder/stitch.log; \
	$(call scan_check,$$folder/fragment_engine.v,--spare-flops $$folder/spare_table.rst $$folder/chains.txt,$$folder/check.log); \
	check=$$?; \
	$(call scan_simulate,$$folder/fragment_engine.v,$$folder/chains.txt,$$folder/simulation.log); \
	simulation=$$?; \
	grep -E "^scan chains:|^spare flops:|^FAIL|^SCAN" $$folder/check.log; \
	grep -E "^SCAN|^scan simulation|chains failed" $$folder/simulation.log; \
	test $$check -eq 0 -a $$simulation -eq 0

# BAD STITCHES
# Each line of the case list names a bad stitch, the check that must fail on it and the
# text that the failing check prints. The clean stitch must pass first.
spares-trial-stitch-bad: spares-trial-stitch
	@passed=0; failed=0; \
	while IFS='|' read -r name check text; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  folder=$(SPARES_TRIALS)/stitch/$$name; mkdir -p $$folder; log=$$folder/$$check.log; \
	  if ! $(call spares_trial_stitch,$$folder,$$name); then \
	    echo "stitch case $$name: the bad stitch was not written, see $$folder/stitch.log"; \
	    failed=$$((failed + 1)); continue; fi; \
	  if test "$$check" = check; then \
	    $(call scan_check,$$folder/fragment_engine.v,--spare-flops $$folder/spare_table.rst $$folder/chains.txt,$$log); \
	  elif test "$$check" = simulation; then \
	    $(call scan_simulate,$$folder/fragment_engine.v,$$folder/chains.txt,$$log); \
	  else echo "stitch case $$name: unknown check $$check"; failed=$$((failed + 1)); continue; fi; \
	  if test $$? -ne 0 && grep -qF -- "$$text" $$log; then \
	    echo "stitch case $$name: $$check failed as expected ($$text)"; passed=$$((passed + 1)); \
	  else echo "stitch case $$name: $$check did not fail with '$$text', see $$log"; failed=$$((failed + 1)); fi; \
	done < $(SPARES_TRIAL_CASES); \
	echo "stitch cases: $$passed passed, $$failed failed"; test $$passed -gt 0 -a $$failed -eq 0
