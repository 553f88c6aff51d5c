# LAYOUT FROM FLOORPLAN TO DETAILED PLACEMENT
# laypnr runs the stage scripts of flow/. openroad draws the picture and runs the
# floorplan check, because laypnr draws nothing and writes an .odb that openroad cannot
# read, so stages hand over DEF files as well.

LAYPNR ?= laypnr
OPENROAD ?= openroad
PNR_THREADS ?= 8
PNR_DESIGN ?= fragment_engine
PNR_BUILD ?= build/$(PNR_DESIGN)
PNR_NETLIST ?= $(PNR_BUILD)/synth/$(PNR_DESIGN).v
PNR_MODES ?= func shift bist
PNR_SETTINGS := flow/config.tcl flow/setup.tcl
PNR_SDC := $(sort $(wildcard constraints/*.sdc))
PNR_SCAN_SWAP := $(wildcard flow/scan_swap.tcl)
PNR_SCAN_STITCH := $(wildcard flow/scan_stitch.tcl)
PNR_FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
PNR_POWER_SCRIPT ?= flow/power.tcl
PNR_PINS_SCRIPT ?= flow/pins.tcl
PNR_GLOBAL_SCRIPT ?= flow/global_place.tcl
PNR_PLACE_SCRIPT ?= flow/detail_place.tcl
# Files that the placement script sources besides the settings
PNR_PLACE_INPUTS ?=
PNR_CONFIG ?=
PNR_ENV := FLOW_BUILD=$(PNR_BUILD) FLOW_NETLIST=$(PNR_NETLIST) $(if $(PNR_CONFIG),FLOW_CONFIG=$(PNR_CONFIG))
PNR_RUN := $(PNR_ENV) $(LAYPNR) -threads $(PNR_THREADS) -exit

# Warnings of a constraint that names nothing or is dropped
PNR_SDC_FAULTS := STA-0349|STA-0350|STA-0351|STA-0352|STA-0363|STA-0364|STA-0365|STA-0366|STA-0367|STA-0440|STA-0471|STA-0473|STA-3294

pnr_def = $(PNR_BUILD)/$(1)/$(PNR_DESIGN).def

# A step runs again only when the content of its inputs changes. Its hash file is
# rewritten only then, and the step's output depends on the hash file's date.
# Arguments: hash file, inputs.
define pnr_hash
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Fails where the log shows a constraint that names nothing or is dropped.
# Arguments: log, output to remove.
define pnr_sdc_check
	@if grep -q -E '$(PNR_SDC_FAULTS)' $(1); then \
	  grep -E '$(PNR_SDC_FAULTS)' $(1) | head -10; \
	  echo "$(1): a constraint names nothing or was dropped"; rm -f $(2); exit 1; fi
endef

# STAGES
# Arguments: stage, script, inputs besides the settings, the previous stage's DEF. Where
# PNR_FINAL_FROM names another maker of this build's layout (the ECO of a revision), a
# stage's DEF is only looked for.
define pnr_stage
ifeq ($(PNR_FINAL_FROM),)
$(eval $(call pnr_hash,$(PNR_BUILD)/$(1)/inputs.sha256,$(PNR_SETTINGS) $(2) $(3) $(4)))

$(call pnr_def,$(1)): $(PNR_BUILD)/$(1)/inputs.sha256
	@echo "layout stage $(1)"
	@start=$$$$(date +%s); \
	if ! $(PNR_RUN) $(2) > $(PNR_BUILD)/$(1)/$(1).log 2>&1; then \
	  tail -20 $(PNR_BUILD)/$(1)/$(1).log; rm -f $$@; exit 1; fi; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(PNR_BUILD)/$(1)/runtime.txt
$(call pnr_sdc_check,$(PNR_BUILD)/$(1)/$(1).log,$$@)
else
$(call pnr_def,$(1)):
	@test -f $$@ || { echo "$$@ is missing: $(PNR_FINAL_FROM) builds it"; exit 1; }
endif
endef

$(eval $(call pnr_stage,floorplan,$(PNR_FLOORPLAN_SCRIPT),$(PNR_NETLIST) $(PNR_SDC) $(PNR_SCAN_SWAP),))
$(eval $(call pnr_stage,power,$(PNR_POWER_SCRIPT),$(PNR_SDC),$(call pnr_def,floorplan)))
$(eval $(call pnr_stage,pins,$(PNR_PINS_SCRIPT),$(PNR_SDC),$(call pnr_def,power)))
$(eval $(call pnr_stage,global,$(PNR_GLOBAL_SCRIPT),$(PNR_SDC) $(PNR_SCAN_STITCH),$(call pnr_def,pins)))
$(eval $(call pnr_stage,place,$(PNR_PLACE_SCRIPT),$(PNR_SDC) $(PNR_PLACE_INPUTS),$(call pnr_def,global)))

# Netlists written beside the DEF, for the scan and equivalence checks
$(foreach stage,global place,$(PNR_BUILD)/$(stage)/$(PNR_DESIGN).v): %.v: %.def
	@test -f $@ || { echo "$@ is missing after its stage"; exit 1; }

# TIMING IN EVERY MODE
# The functional mode adds area, cells, a routing estimate and, once placed, IR drop.
# Arguments: stage, mode.
define pnr_report
$(eval $(call pnr_hash,$(PNR_BUILD)/$(1)/reports/inputs_$(2).sha256,$(PNR_SETTINGS) flow/report.tcl $(PNR_SDC) $(call pnr_def,$(1))))

$(PNR_BUILD)/$(1)/reports/timing_$(2).txt: $(PNR_BUILD)/$(1)/reports/inputs_$(2).sha256
	@if ! FLOW_STAGE=$(1) FLOW_MODE=$(2) $(PNR_RUN) flow/report.tcl \
	  > $(PNR_BUILD)/$(1)/reports/report_$(2).log 2>&1; then \
	  tail -20 $(PNR_BUILD)/$(1)/reports/report_$(2).log; rm -f $$@; exit 1; fi
$(call pnr_sdc_check,$(PNR_BUILD)/$(1)/reports/report_$(2).log,$$@)
	@cat $$@
endef

$(foreach stage,global place,$(foreach mode,$(PNR_MODES),$(eval $(call pnr_report,$(stage),$(mode)))))

# FLOORPLAN CHECK
# Arguments: stage.
define pnr_floorplan_check
$(eval $(call pnr_hash,$(PNR_BUILD)/$(1)/floorplan_check.sha256,$(PNR_SETTINGS) scripts/check_floorplan.tcl $(PNR_NETLIST) $(call pnr_def,$(1))))

$(PNR_BUILD)/$(1)/floorplan_check.txt: $(PNR_BUILD)/$(1)/floorplan_check.sha256
	@if ! CHECK_DEF=$(call pnr_def,$(1)) CHECK_NETLIST=$(PNR_NETLIST) $(OPENROAD) -no_init -exit \
	  scripts/check_floorplan.tcl > $$@.log 2>&1; then grep -E '^FAIL' $$@.log; tail -3 $$@.log; rm -f $$@; exit 1; fi
	@grep -E '^(ok|FAIL|PASS)' $$@.log > $$@
	@tail -1 $$@
endef

$(foreach stage,global place,$(eval $(call pnr_floorplan_check,$(stage))))

# PICTURE
$(eval $(call pnr_hash,$(PNR_BUILD)/place/picture.sha256,scripts/layout_picture.tcl $(call pnr_def,place)))

$(PNR_BUILD)/place/$(PNR_DESIGN).png: $(PNR_BUILD)/place/picture.sha256
	@if ! PICTURE_DEF=$(call pnr_def,place) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen timeout 300 \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $@.log 2>&1; then tail -5 $@.log; exit 1; fi

# TARGETS
.PHONY: floorplan place place-report floorplan-check layout-picture place-ci FORCE
FORCE:

floorplan: $(call pnr_def,pins)

place: place-report floorplan-check layout-picture

place-report: $(foreach mode,$(PNR_MODES),$(PNR_BUILD)/place/reports/timing_$(mode).txt)
	@cat $(foreach stage,floorplan power pins global place,$(PNR_BUILD)/$(stage)/runtime.txt)

floorplan-check: $(PNR_BUILD)/place/floorplan_check.txt

layout-picture: $(PNR_BUILD)/place/$(PNR_DESIGN).png

# The flow through global placement as CI runs it. It fails on an unconstrained
# endpoint or unclocked register in any mode, a constraint that names nothing, an
# illegal macro or an unconnected supply, and on the floorplan check.
place-ci: $(foreach mode,$(PNR_MODES),$(PNR_BUILD)/global/reports/timing_$(mode).txt) \
  $(PNR_BUILD)/global/floorplan_check.txt
