GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3
SYNTH_THREADS ?= 8
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 900

# INPUTS
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT ?= LVT
SYNTH_LIBERTY := $(foreach vt,$(SYNTH_VT), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_MACRO_LIBERTY := $(ASAP7_LIB_DIR)/fakeram_256x64.lib \
  $(ASAP7_LIB_DIR)/fakeram7_64x256.lib \
  $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC ?= constraints/fragment_engine.sdc
SYNTH_SDC_DIR ?= /opt/signoff
SYNTH_PARAMETERS ?=
SYNTH_SCRIPT ?= tools/synth.tcl

# OUTPUTS
SYNTH_DIR ?= build/fragment_engine/synth
SYNTH_NETLIST := $(SYNTH_DIR)/fragment_engine.v
EQUIV_DIR ?= build/fragment_engine/equiv
LAYOUT_NETLIST ?= build/fragment_engine/global/fragment_engine.v

.PHONY: synth equiv-synth equiv-layout synth-inputs-changed

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/fragment_engine.sdc

# CONTENT STAMP
# The stamp is rewritten, and synthesis redone, only when the hash of the
# inputs changes.
$(SYNTH_DIR)/inputs.sha256: synth-inputs-changed
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; \
	   echo "vt=$(SYNTH_VT) threads=$(SYNTH_THREADS) parameters=$(SYNTH_PARAMETERS)"; \
	   sha256sum $(RTL_FILES) $(SYNTH_SDC) $(sort $(SYNTH_SCRIPT) tools/synth.tcl) $(SYNTH_LIBERTY) $(SYNTH_MACRO_LIBERTY); \
	 } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $@
	SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBERTY="$(strip $(SYNTH_LIBERTY))" \
	SYNTH_MACRO_LIBERTY="$(strip $(SYNTH_MACRO_LIBERTY))" \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cell_counts.txt

$(SYNTH_DIR)/fragment_engine.sdc: $(SYNTH_SDC) $(SYNTH_NETLIST)
	cp $(SYNTH_SDC) $@

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its working folder, so each
# job runs in the real folder, with its inputs one level below.
comma := ,
space := $(subst x,,x x)
EQUIV_LIBERTY := $(strip $(SYNTH_LIBERTY) $(SYNTH_MACRO_LIBERTY))
EQUIV_LIBERTY_LIST = [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBERTY),'$(realpath $(lib))'))]

equiv_reference = $(GATESYN) ref --top fragment_engine $(addprefix --lib ,$(EQUIV_LIBERTY)) $(2) \
  -o $(1)/in/reference.v --findings $(1)/in/reference.findings $(RTL_FILES) \
  > $(1)/reference.log 2>&1 || { tail -n 20 $(1)/reference.log; exit 1; }

equiv_job = sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
  -e "s|@WALL@|$(EQUIV_WALL_S)|" $(2) > $(1)/job.yaml

equiv_run = cd $$(realpath $(1)) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
  status=$$?; tail -n 12 eqcheck.out; echo "eqcheck exit $$status"; test $$status -eq 0; }

equiv-synth: $(EQUIV_DIR)/synth/pass

$(EQUIV_DIR)/synth/pass: $(SYNTH_NETLIST) tools/eqcheck/synth.yaml
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(call equiv_reference,$(@D),)
	cp $(SYNTH_NETLIST) $(@D)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	$(call equiv_job,$(@D),tools/eqcheck/synth.yaml)
	$(call equiv_run,$(@D))
	touch $@

# Scan insertion rewires the scan outputs, so they leave both designs. The
# falling-edge scan flops take their enable from a flop that samples
# test_scan_en, and their enable pins are held at 0 with it, as in sign-off.
equiv-layout: $(EQUIV_DIR)/layout/pass

$(EQUIV_DIR)/layout/pass: $(LAYOUT_NETLIST) $(SYNTH_NETLIST) tools/eqcheck/layout.yaml \
  tools/eqcheck/prepare_netlist.py
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(call equiv_reference,$(@D),--remove-port test_scan_out)
	$(PYTHON) tools/eqcheck/prepare_netlist.py --remove-output test_scan_out --tie 'SDFL*/SE=0' \
	  < $(LAYOUT_NETLIST) > $(@D)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	$(call equiv_job,$(@D),tools/eqcheck/layout.yaml)
	$(call equiv_run,$(@D))
	touch $@
