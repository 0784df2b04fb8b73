# Layout flow: synthesis, then one Tcl stage a step, each with its own database and DEF under build/
# Included from the top Makefile after tools/tools.mk.

DESIGN ?= armavir_rte
INFLIGHT ?= 8
FLOW_BUILD ?= build/$(DESIGN)
FLOW_RTL ?= rtl/rte_pkg.sv $(filter-out rtl/rte_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_FUNC_SDC ?= constraints/$(DESIGN)_func.sdc
FLOW_COMMON = flow/setup.tcl flow/settings.tcl $(FLOW_FUNC_SDC)
FLOW_LOGS = $(FLOW_BUILD)/logs

export FLOW_BUILD
export FLOW_SDC = $(FLOW_FUNC_SDC)
export FLOW_NETLIST = $(FLOW_BUILD)/synth/synth.v

# synthesis
$(FLOW_BUILD)/synth/synth.v: $(FLOW_RTL) $(FLOW_FUNC_SDC) tools/synth.tcl
	@mkdir -p $(FLOW_BUILD)/synth $(FLOW_LOGS)
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(FLOW_RTL)" SYNTH_SDC=$(FLOW_FUNC_SDC) SYNTH_OUT=$(FLOW_BUILD)/synth \
	  SYNTH_PARAMS="$(if $(INFLIGHT),INFLIGHT=$(INFLIGHT))" $(SYNTH_RUN) > $(FLOW_LOGS)/synth.log 2>&1 \
	  || { tail -30 $(FLOW_LOGS)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(FLOW_LOGS)/synth.log

# One rule a stage: the stage's script, the stage before it and the shared set-up.
define flow_stage
$(FLOW_BUILD)/$(1)/$(1).odb: $(2) flow/$(1).tcl $(FLOW_COMMON)
	@mkdir -p $(FLOW_BUILD)/$(1) $(FLOW_LOGS)
	$(PNR_RUN) flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -30 $(FLOW_LOGS)/$(1).log; exit 1; }
.PHONY: $(1)
$(1): $(FLOW_BUILD)/$(1)/$(1).odb
endef

$(eval $(call flow_stage,floorplan,$(FLOW_BUILD)/synth/synth.v))
$(eval $(call flow_stage,pdn,$(FLOW_BUILD)/floorplan/floorplan.odb))
$(eval $(call flow_stage,scan_swap,$(FLOW_BUILD)/pdn/pdn.odb))
$(eval $(call flow_stage,place,$(FLOW_BUILD)/scan_swap/scan_swap.odb))
$(eval $(call flow_stage,scan_stitch,$(FLOW_BUILD)/place/place.odb))
$(eval $(call flow_stage,placed,$(FLOW_BUILD)/scan_stitch/scan_stitch.odb))
$(eval $(call flow_stage,cts,$(FLOW_BUILD)/placed/placed.odb))
$(eval $(call flow_stage,grt,$(FLOW_BUILD)/cts/cts.odb))
$(eval $(call flow_stage,route,$(FLOW_BUILD)/grt/grt.odb))
$(eval $(call flow_stage,fill,$(FLOW_BUILD)/route/route.odb))

.PHONY: synth floorplan-check
synth: $(FLOW_BUILD)/synth/synth.v

# floorplan and scan targets on the placed design
floorplan-check: $(FLOW_BUILD)/placed/placed.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/placed/placed.def --settings flow/settings.tcl \
	  --netlist $(FLOW_BUILD)/synth/synth.v

# picture of a stage, for instance: make picture-placed
picture-%: %
	PICTURE_DEF=$(FLOW_BUILD)/$*/$*.def PICTURE_PNG=$(FLOW_BUILD)/$*/$*.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(FLOW_LOGS)/picture_$*.log 2>&1

# the floorplan check must fail on its bad case, with every fault listed there
.PHONY: floorplan-check-bad
floorplan-check-bad:
	@mkdir -p $(FLOW_LOGS)
	@$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/layout.def --settings flow/settings.tcl \
	  > $(FLOW_LOGS)/floorplan_bad.log; status=$$?; \
	if [ $$status -ne 1 ]; then echo "floorplan check on the bad case: exit $$status, expected 1"; exit 1; fi; \
	while read -r fault; do \
	  grep -qF -- "$$fault" $(FLOW_LOGS)/floorplan_bad.log || { echo "floorplan check missed: $$fault"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected.txt; \
	echo "floorplan check: the bad case fails as expected"

# GDS: the final DEF streamed with the cells' layouts; the fakeram views ship no layout, so they stay empty
FLOW_KLAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
FLOW_GDS_CELLS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW_BUILD)/final/final.gds: $(FLOW_BUILD)/fill/fill.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/final/klayout.lyt --lef-files $(FLOW_KLAYOUT_LEFS) --reference-dir $(FLOW_BUILD)/final
	cd $(FLOW_BUILD)/final && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=final.def \
	  -rd in_files="$(FLOW_GDS_CELLS)" -rd seal_file="" -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(abspath $(FLOW_LOGS))/gds.log 2>&1 || { tail -20 $(abspath $(FLOW_LOGS))/gds.log; exit 1; }

.PHONY: gds
gds: $(FLOW_BUILD)/final/final.gds

# the last stage also streams the GDS
fill: gds
