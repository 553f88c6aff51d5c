# SPARE CELLS OF RELEASE 1.3
# Included by tools/spares.mk, and run from the repository root. The spare check reads the
# final DEF, the chain description and the cluster mix of the specification.

SPARES_BUILD ?= build/fragment_engine_1g25_spares
PYTHON ?= python3
SPARES_DEF ?= $(SPARES_BUILD)/final/fragment_engine.def
SPARES_NETLIST ?= $(SPARES_BUILD)/final/fragment_engine.v
SPARES_CHAINS ?= $(SPARES_BUILD)/scan/chains.txt
SPARES_TABLE ?= doc/spare_cells_1g25_spares.rst
SPARES_CHECK_DIR ?= $(SPARES_BUILD)/checks
SPARES_CASE_DIR ?= $(SPARES_BUILD)/cases/spares
SPARES_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
SPARES_LEF := $(SPARES_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(SPARES_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,fakeram_256x64 fakeram7_64x256 fakeregfile_128x64,$(SPARES_LEF_DIR)/$(master).lef)

# Spares that a metal-only fix wires up, excepted by name
SPARES_USED ?=
# ahb_clk clusters beside each of the AHB slave and the bridge (the check's default is one)
SPARES_AHB_CLUSTERS ?=

# Arguments: DEF, chain description, log.
spares_check = $(PYTHON) scripts/check_spares.py $(1) --chains $(2) --spec doc/specification.rst \
  $(addprefix --lef ,$(SPARES_LEF)) $(if $(SPARES_USED),--used $(SPARES_USED)) \
  $(if $(SPARES_AHB_CLUSTERS),--ahb-clusters $(SPARES_AHB_CLUSTERS)) > $(3) 2>&1

.PHONY: spares-check spares-cases

# Cell models of the scan check, made here so that the cases leave the release's build alone
SPARES_SCAN_MODELS := $(SPARES_CHECK_DIR)/cells.v

$(SPARES_SCAN_MODELS): scripts/scan_cell_models.py
	@mkdir -p $(@D)
	@test -n "$(SCAN_LIBERTY)" || { echo "spares: no Liberty found under $(SCAN_PLATFORM)"; exit 1; }
	$(PYTHON) scripts/scan_cell_models.py $(addprefix --lef ,$(SCAN_LEF)) $@ $(SCAN_LIBERTY)

# The check reports a missing DEF or chain description itself, so neither is a
# prerequisite that could start a layout run.
spares-check:
	@mkdir -p $(SPARES_CHECK_DIR)
	@$(call spares_check,$(SPARES_DEF),$(SPARES_CHAINS),$(SPARES_CHECK_DIR)/spares.log); status=$$?; \
	  cat $(SPARES_CHECK_DIR)/spares.log; exit $$status

# BAD INPUTS
# Each case of tests/cases/spares/expect.txt writes a damaged copy of the final layout, or of
# its netlist, chains and spare table, and runs one check on it, which must fail with the
# text given there. Both checks must also pass on the clean inputs. The cases name the spare
# table themselves, so the scan check's own flags are cleared.
spares-cases: SCAN_MODELS = $(SPARES_SCAN_MODELS)
spares-cases: SCAN_CHECK_FLAGS =
spares-cases: $(SPARES_SCAN_MODELS)
	@rm -rf $(SPARES_CASE_DIR) && mkdir -p $(SPARES_CASE_DIR)/clean
	@passed=0; failed=0; clean=$(SPARES_CASE_DIR)/clean; \
	if $(call spares_check,$(SPARES_DEF),$(SPARES_CHAINS),$$clean/spares.log); then \
	  echo "spare case clean: the spare check passes on the final layout"; passed=$$((passed + 1)); \
	else echo "spare case clean: the spare check does not pass on the final layout, see $$clean/spares.log"; \
	  failed=$$((failed + 1)); fi; \
	if $(call scan_check,$(SPARES_NETLIST),--spare-flops $(SPARES_TABLE) $(SPARES_CHAINS),$$clean/scan.log); then \
	  echo "spare case clean: the scan check passes on the final netlist"; passed=$$((passed + 1)); \
	else echo "spare case clean: the scan check does not pass on the final netlist, see $$clean/scan.log"; \
	  failed=$$((failed + 1)); fi; \
	while IFS='|' read -r name check text; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  folder=$(SPARES_CASE_DIR)/$$name; mkdir -p $$folder; log=$$folder/log; \
	  if ! $(PYTHON) tests/cases/spares/$$name.py --def $(SPARES_DEF) --chains $(SPARES_CHAINS) \
	    --netlist $(SPARES_NETLIST) --table $(SPARES_TABLE) $$folder > $$folder/setup.log 2>&1; then \
	    echo "spare case $$name: the bad input was not written, see $$folder/setup.log"; \
	    failed=$$((failed + 1)); continue; fi; \
	  if test "$$check" = scan; then \
	    $(call scan_check,$$folder/fragment_engine.v,--spare-flops $$folder/spare_table.rst $$folder/chains.txt,$$log); \
	  else $(call spares_check,$$folder/fragment_engine.def,$$folder/chains.txt,$$log); fi; \
	  if test $$? -ne 0 && grep -qF -- "$$text" $$log; then \
	    echo "spare case $$name: $$check failed as expected ($$text)"; passed=$$((passed + 1)); \
	  else echo "spare case $$name: $$check did not fail with '$$text', see $$log"; failed=$$((failed + 1)); fi; \
	done < tests/cases/spares/expect.txt; \
	echo "spare cases: $$passed passed, $$failed failed"; test $$failed -eq 0
