# LAYOUT FROM CLOCK TREE TO GDS AND VIEWS
# Included after pnr.mk, whose stage and hash macros it uses. laypnr runs the stage
# scripts of flow/, KLayout streams the GDS, and each corner's timing view is written in a
# session of its own.

ROUTE_PYTHON ?= $(or $(PYTHON_EXE),python3)
ROUTE_SETTINGS ?= flow/route_config.tcl
ROUTE_CTS_SCRIPT ?= flow/cts.tcl
ROUTE_ROUTE_SCRIPT ?= flow/route.tcl
ROUTE_ECO_SCRIPT ?= flow/eco.tcl
ROUTE_FINAL_SCRIPT ?= flow/finish.tcl
ROUTE_VIEW_SCRIPT ?= flow/abstract.tcl
ROUTE_CORNERS := slow fast typical
ROUTE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
ROUTE_FINAL := $(PNR_BUILD)/final
ROUTE_VIEWS := $(PNR_BUILD)/views

# STAGES
$(eval $(call pnr_stage,cts,$(ROUTE_CTS_SCRIPT),$(ROUTE_SETTINGS) $(PNR_SDC),$(call pnr_def,place)))
$(eval $(call pnr_stage,route,$(ROUTE_ROUTE_SCRIPT),$(ROUTE_SETTINGS) $(PNR_SDC),$(call pnr_def,cts)))
$(eval $(call pnr_stage,eco,$(ROUTE_ECO_SCRIPT),$(ROUTE_SETTINGS) $(PNR_SDC) $(PNR_BUILD)/route/reports/route.spef,$(call pnr_def,route)))
$(eval $(call pnr_stage,final,$(ROUTE_FINAL_SCRIPT),$(ROUTE_SETTINGS) $(PNR_SDC) tools/finish_checks.tcl,$(call pnr_def,eco)))

# The router's own wiring check runs inside the final stage.
$(call pnr_def,final): export FLOW_FINISH_HOOK := tools/finish_checks.tcl

# Files written beside a stage's DEF
$(PNR_BUILD)/route/reports/route.spef: $(call pnr_def,route)
	@test -f $@ || { echo "$@ is missing after its stage"; exit 1; }

ROUTE_HANDOFF := $(ROUTE_FINAL)/$(PNR_DESIGN).v \
  $(foreach corner,$(ROUTE_CORNERS),$(ROUTE_FINAL)/$(PNR_DESIGN)_$(corner).spef) \
  $(foreach mode,$(PNR_MODES),$(ROUTE_FINAL)/$(PNR_DESIGN)_$(mode).sdc)

$(ROUTE_HANDOFF): $(call pnr_def,final)
	@test -f $@ || { echo "$@ is missing after its stage"; exit 1; }

# GDS
ROUTE_LEF := $(ROUTE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(ROUTE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ROUTE_PLATFORM)/lef/fakeram_256x64.lef $(ROUTE_PLATFORM)/lef/fakeram7_64x256.lef \
  $(ROUTE_PLATFORM)/lef/fakeregfile_128x64.lef
ROUTE_CELL_GDS := $(foreach vt,L SL R,$(ROUTE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(eval $(call pnr_hash,$(ROUTE_FINAL)/gds.sha256,scripts/gds_merge.py $(call pnr_def,final)))

$(ROUTE_FINAL)/$(PNR_DESIGN).gds: $(ROUTE_FINAL)/gds.sha256
	@echo "layout stage gds"
	@start=$$(date +%s); \
	if ! $(ROUTE_PYTHON) scripts/gds_merge.py --def $(call pnr_def,final) --top $(PNR_DESIGN) \
	  --tech $(ROUTE_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(ROUTE_LEF)) \
	  $(addprefix --gds ,$(ROUTE_CELL_GDS)) --black-box '^fake' --out $@ > $(ROUTE_FINAL)/gds.log 2>&1; then \
	  tail -5 $(ROUTE_FINAL)/gds.log; rm -f $@; exit 1; fi; \
	tail -1 $(ROUTE_FINAL)/gds.log; \
	echo "gds $$(( $$(date +%s) - start )) s" > $(ROUTE_FINAL)/gds_runtime.txt

# VIEWS
# Arguments: corner.
define route_view
$(eval $(call pnr_hash,$(ROUTE_VIEWS)/inputs_$(1).sha256,$(PNR_SETTINGS) $(ROUTE_SETTINGS) $(ROUTE_VIEW_SCRIPT) \
  $(PNR_SDC) $(call pnr_def,final) $(ROUTE_FINAL)/$(PNR_DESIGN)_$(1).spef))

$(ROUTE_VIEWS)/$(PNR_DESIGN)_$(1).lib: $(ROUTE_VIEWS)/inputs_$(1).sha256
	@echo "timing view $(1)"
	@if ! FLOW_CORNER=$(1) $(PNR_RUN) $(ROUTE_VIEW_SCRIPT) > $(ROUTE_VIEWS)/view_$(1).log 2>&1; then \
	  tail -20 $(ROUTE_VIEWS)/view_$(1).log; rm -f $$@; exit 1; fi
$(call pnr_sdc_check,$(ROUTE_VIEWS)/view_$(1).log,$$@)
endef

$(foreach corner,$(ROUTE_CORNERS),$(eval $(call route_view,$(corner))))

$(ROUTE_VIEWS)/$(PNR_DESIGN).lef: $(ROUTE_VIEWS)/$(PNR_DESIGN)_typical.lib
	@test -f $@ || { echo "$@ is missing after the typical view"; exit 1; }

# TARGETS
.PHONY: cts route route-eco final gds views layout-report

cts: $(call pnr_def,cts)

route: $(call pnr_def,route)

route-eco: $(call pnr_def,eco)

final: $(call pnr_def,final) $(ROUTE_HANDOFF)

gds: $(ROUTE_FINAL)/$(PNR_DESIGN).gds

views: gds $(ROUTE_HANDOFF) $(ROUTE_VIEWS)/$(PNR_DESIGN).lef \
  $(foreach corner,$(ROUTE_CORNERS),$(ROUTE_VIEWS)/$(PNR_DESIGN)_$(corner).lib)

layout-report: views
	@for stage in cts route eco final; do cat $(PNR_BUILD)/$$stage/runtime.txt; \
	  cat $(PNR_BUILD)/$$stage/reports/summary.txt; done
	@cat $(ROUTE_FINAL)/gds_runtime.txt $(foreach corner,$(ROUTE_CORNERS),$(ROUTE_VIEWS)/clock_$(corner).txt)

# PICTURE OF THE FINAL LAYOUT
.PHONY: final-picture
final-picture: $(PNR_BUILD)/final/$(PNR_DESIGN).png

$(PNR_BUILD)/final/$(PNR_DESIGN).png: $(PNR_BUILD)/final/$(PNR_DESIGN).def scripts/layout_picture.tcl
	@if ! PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen timeout 300 \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $@.log 2>&1; then tail -5 $@.log; exit 1; fi
