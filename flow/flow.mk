# Layout flow: synthesis, then one Tcl stage a step, each with its own database and DEF under build/
# Included from the top Makefile after tools/tools.mk.

DESIGN ?= armavir_rte
INFLIGHT ?= 8
VARIANT ?=
CONFIG_NAME ?= $(DESIGN)$(if $(VARIANT),_$(VARIANT))
FLOW_BUILD ?= build/$(CONFIG_NAME)
FLOW_RTL ?= rtl/rte_pkg.sv $(filter-out rtl/rte_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_FUNC_SDC ?= constraints/$(CONFIG_NAME)_func.sdc
FLOW_SHIFT_SDC ?= constraints/$(CONFIG_NAME)_shift.sdc
# The settings shared by every configuration, then the grade's, derivative's or outline's overlay, which sets only
# what differs; the derivative and the compact outline have pin orders of their own, spread over their edges
FLOW_SETTINGS = flow/settings.tcl $(if $(VARIANT),flow/settings_$(VARIANT).tcl)
OWN_OUTLINE = $(DERIVATIVE)$(OUTLINE)
FLOW_PIN_ORDER = flow/pin_order$(if $(OWN_OUTLINE),_$(OWN_OUTLINE)).txt
FLOW_MACROS ?= fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64
FLOW_COMMON = flow/setup.tcl $(FLOW_SETTINGS) $(FLOW_FUNC_SDC)
FLOW_LOGS = $(FLOW_BUILD)/logs

export FLOW_BUILD
export FLOW_VARIANT = $(VARIANT)
export FLOW_PIN_ORDER
export FLOW_MACROS
export FLOW_CONFIG_NAME = $(CONFIG_NAME)
export FLOW_SDC = $(FLOW_FUNC_SDC)
export FLOW_NETLIST = $(FLOW_BUILD)/synth/synth.v

# Content stamps: a rule runs again only when the checksums of its inputs, its own outputs or its settings differ
# from those recorded when it last ran. File dates count for nothing, so a build/ restored into a new checkout is
# taken as it stands. Each stamped rule lists FORCE, starts with $(unchanged) and ends with $(record); settings
# and extra outputs of one rule are private, so that the rules it calls keep their own.
.PHONY: FORCE
FORCE:
STAMP_SETTINGS = INFLIGHT=$(INFLIGHT)
stamp = $(FLOW_BUILD)/stamps/$(notdir $@).sha256
stamp_text = { sha256sum $(filter-out FORCE,$^) $@ $(STAMP_OUTPUTS) 2>/dev/null; echo '$(STAMP_SETTINGS)'; }
unchanged = [ -f $(stamp) ] && $(stamp_text) | cmp -s - $(stamp)
record = mkdir -p $(dir $(stamp)) && $(stamp_text) > $(stamp)

# synthesis
$(FLOW_BUILD)/synth/synth.v: $(FLOW_RTL) $(FLOW_FUNC_SDC) tools/synth.tcl FORCE
	@if $(unchanged); then echo "synth: inputs unchanged"; else \
	  mkdir -p $(FLOW_BUILD)/synth $(FLOW_LOGS); echo "synth"; \
	  SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(FLOW_RTL)" SYNTH_SDC=$(FLOW_FUNC_SDC) SYNTH_OUT=$(FLOW_BUILD)/synth SYNTH_MACROS="$(FLOW_MACROS)" \
	    SYNTH_PARAMS="$(if $(INFLIGHT),INFLIGHT=$(INFLIGHT))" $(SYNTH_RUN) > $(FLOW_LOGS)/synth.log 2>&1 \
	    || { tail -30 $(FLOW_LOGS)/synth.log; exit 1; }; \
	  grep -E '^(cells|registers|area|worst slack)' $(FLOW_LOGS)/synth.log; \
	  $(record); fi

# One rule a stage: the stage's script, the stage before it and the shared set-up.
define flow_stage
$(FLOW_BUILD)/$(1)/$(1).odb: $(2) flow/$(1).tcl $(FLOW_COMMON) FORCE
	@if $$(unchanged); then echo "$(1): inputs unchanged"; else \
	  mkdir -p $(FLOW_BUILD)/$(1) $(FLOW_LOGS); echo "$(1)"; \
	  $(PNR_RUN) flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -30 $(FLOW_LOGS)/$(1).log; exit 1; }; \
	  $$(record); fi
.PHONY: $(1)
$(1): $(FLOW_BUILD)/$(1)/$(1).odb
endef

$(eval $(call flow_stage,floorplan,$(FLOW_BUILD)/synth/synth.v $(FLOW_PIN_ORDER)))
$(eval $(call flow_stage,pdn,$(FLOW_BUILD)/floorplan/floorplan.odb))
$(eval $(call flow_stage,scan_swap,$(FLOW_BUILD)/pdn/pdn.odb))
$(eval $(call flow_stage,spares,$(FLOW_BUILD)/scan_swap/scan_swap.odb))
$(eval $(call flow_stage,place,$(FLOW_BUILD)/spares/spares.odb))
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
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/placed/placed.def --settings $(FLOW_SETTINGS) \
	  --pin-order $(FLOW_PIN_ORDER) --netlist $(FLOW_BUILD)/synth/synth.v

# The derivative's pin order: the pins, order and layers of flow/pin_order.txt, spread by the floorplan rule over
# its own outline (doc/floorplan.rst, Pins). make pin-order DERIVATIVE=inflight16 writes it again, and make pin-order
# OUTLINE=compact the compact outline's.
.PHONY: pin-order
pin-order:
	@[ -n "$(OWN_OUTLINE)" ] || { echo "pin-order: the 1.0 GHz block's pin order is the template; give DERIVATIVE or OUTLINE"; exit 1; }
	$(PYTHON) scripts/spread_pins.py --template flow/pin_order.txt --settings $(FLOW_SETTINGS) \
	  --count-master $(if $(DERIVATIVE),fakeregfile_128x64,fakeregfile_64x64) --lef $(foreach macro,$(FLOW_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
	  --output $(FLOW_PIN_ORDER)

# picture of a stage, for instance: make picture-placed
picture-%: %
	PICTURE_DEF=$(FLOW_BUILD)/$*/$*.def PICTURE_PNG=$(FLOW_BUILD)/$*/$*.png PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(FLOW_LOGS)/picture_$*.log 2>&1

# The floorplan check must fail on its bad case, with every fault listed there. The derivative's case is checked
# against the derivative's own settings and pin order.
FLOORPLAN_BAD = tests/cases/floorplan_bad$(if $(OWN_OUTLINE),_$(OWN_OUTLINE))
.PHONY: floorplan-check-bad
floorplan-check-bad:
	@mkdir -p $(FLOW_LOGS)
	@$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_BAD)/layout.def \
	  --settings $(if $(OWN_OUTLINE),$(FLOW_SETTINGS),flow/settings.tcl) \
	  --pin-order $(if $(OWN_OUTLINE),$(FLOW_PIN_ORDER),$(FLOORPLAN_BAD)/pin_order.txt) \
	  > $(FLOW_LOGS)/floorplan_bad.log; status=$$?; \
	if [ $$status -ne 1 ]; then echo "floorplan check on the bad case: exit $$status, expected 1"; exit 1; fi; \
	while read -r fault; do \
	  grep -qF -- "$$fault" $(FLOW_LOGS)/floorplan_bad.log || { echo "floorplan check missed: $$fault"; exit 1; }; \
	done < $(FLOORPLAN_BAD)/expected.txt; \
	echo "floorplan check: the bad case $(FLOORPLAN_BAD) fails as expected"

# GDS: the final DEF streamed with the cells' layouts; the fakeram views ship no layout, so they stay empty
FLOW_KLAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
FLOW_GDS_CELLS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

# GDS of folder/name.def as folder/name.gds; arguments: folder, name, log
def_to_gds = $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
    --output $(1)/klayout.lyt --lef-files $(FLOW_KLAYOUT_LEFS) --reference-dir $(1) \
    > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
  ( cd $(1) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(2).def \
    -rd in_files="$(FLOW_GDS_CELLS)" -rd seal_file="" -rd out_file=$(2).gds -rd tech_file=klayout.lyt -rd layer_map="" \
    -r $(FLOW_HOME)/util/def2stream.py ) >> $(3) 2>&1 || { tail -20 $(3); exit 1; }

$(FLOW_BUILD)/final/final.gds: $(FLOW_BUILD)/final/final.def FORCE
	@if $(unchanged); then echo "gds: inputs unchanged"; else \
	  echo "gds"; \
	  $(call def_to_gds,$(FLOW_BUILD)/final,final,$(FLOW_LOGS)/gds.log); \
	  $(record); fi

.PHONY: gds
gds: $(FLOW_BUILD)/final/final.gds

# ECO on the filled layout. It writes the final DEF, netlist and SPEF, so final/ always holds the ECO's layout.
# ECO_PARASITICS names a sign-off run's parasitics folder (build/signoff/full/parasitics) to repair on its SPEF
# in place of the stage's own extraction; the stage refuses it when that run read another layout.
ECO_PARASITICS ?=
FLOW_FINAL = $(FLOW_BUILD)/final/final.def $(FLOW_BUILD)/final/final.v $(FLOW_BUILD)/final/final.spef
$(FLOW_BUILD)/eco/eco.odb: private STAMP_SETTINGS = ECO_PARASITICS=$(ECO_PARASITICS)
$(FLOW_BUILD)/eco/eco.odb: private STAMP_OUTPUTS = $(FLOW_FINAL)
$(FLOW_BUILD)/eco/eco.odb: $(FLOW_BUILD)/fill/fill.odb flow/eco.tcl $(FLOW_COMMON) \
  $(if $(ECO_PARASITICS),$(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef $(ECO_PARASITICS)/../report.json) FORCE
	@if $(unchanged); then echo "eco: inputs unchanged"; else \
	  mkdir -p $(FLOW_BUILD)/eco $(FLOW_LOGS); echo "eco"; \
	  ECO_PARASITICS=$(ECO_PARASITICS) $(PNR_RUN) flow/eco.tcl > $(FLOW_LOGS)/eco.log 2>&1 \
	    || { tail -30 $(FLOW_LOGS)/eco.log; exit 1; }; \
	  cat $(FLOW_BUILD)/eco/summary.txt; \
	  $(record); fi
$(FLOW_FINAL): $(FLOW_BUILD)/eco/eco.odb ;

.PHONY: eco final
eco: $(FLOW_BUILD)/eco/eco.odb
final: $(FLOW_BUILD)/final/final.gds $(FLOW_FINAL)

# Hand-off views under views/: abstract LEF, a Liberty model and SPEF a corner, each corner in a session of
# its own, and copies of the GDS, the routed netlist and the constraints of both modes
FLOW_VIEWS = $(FLOW_BUILD)/views
FLOW_VIEW_CORNERS = SS TT FF
FLOW_VIEW_FILES = $(FLOW_VIEWS)/$(CONFIG_NAME).lef \
  $(foreach corner,$(FLOW_VIEW_CORNERS),$(FLOW_VIEWS)/$(CONFIG_NAME)_$(corner).lib $(FLOW_VIEWS)/$(CONFIG_NAME)_$(corner).spef) \
  $(FLOW_VIEWS)/$(CONFIG_NAME).gds $(FLOW_VIEWS)/$(CONFIG_NAME).v $(FLOW_VIEWS)/$(CONFIG_NAME)_func.sdc \
  $(FLOW_VIEWS)/$(CONFIG_NAME)_shift.sdc

$(FLOW_VIEWS)/$(CONFIG_NAME).lef: $(FLOW_BUILD)/eco/eco.odb flow/views.tcl $(FLOW_COMMON) FORCE
	@if $(unchanged); then echo "views lef: inputs unchanged"; else \
	  mkdir -p $(FLOW_VIEWS) $(FLOW_LOGS); echo "views lef"; \
	  VIEW=lef $(PNR_RUN) flow/views.tcl > $(FLOW_LOGS)/views_lef.log 2>&1 || { tail -30 $(FLOW_LOGS)/views_lef.log; exit 1; }; \
	  $(record); fi

$(FLOW_VIEWS)/$(CONFIG_NAME)_%.lib: private STAMP_OUTPUTS = $(FLOW_VIEWS)/$(CONFIG_NAME)_$*.spef
$(FLOW_VIEWS)/$(CONFIG_NAME)_%.lib: $(FLOW_BUILD)/eco/eco.odb flow/views.tcl $(FLOW_COMMON) FORCE
	@if $(unchanged); then echo "views $*: inputs unchanged"; else \
	  mkdir -p $(FLOW_VIEWS) $(FLOW_LOGS); echo "views $*"; \
	  VIEW=$* $(PNR_RUN) flow/views.tcl > $(FLOW_LOGS)/views_$*.log 2>&1 || { tail -30 $(FLOW_LOGS)/views_$*.log; exit 1; }; \
	  $(record); fi

# each corner's SPEF comes with its Liberty
$(FLOW_VIEWS)/$(CONFIG_NAME)_%.spef: $(FLOW_VIEWS)/$(CONFIG_NAME)_%.lib ;

# copies, made again whenever their content differs
$(FLOW_VIEWS)/$(CONFIG_NAME).gds: $(FLOW_BUILD)/final/final.gds FORCE
	@mkdir -p $(@D) && cmp -s $< $@ || cp $< $@
$(FLOW_VIEWS)/$(CONFIG_NAME).v: $(FLOW_BUILD)/final/final.v FORCE
	@mkdir -p $(@D) && cmp -s $< $@ || cp $< $@
$(FLOW_VIEWS)/$(CONFIG_NAME)_%.sdc: constraints/$(CONFIG_NAME)_%.sdc FORCE
	@mkdir -p $(@D) && cmp -s $< $@ || cp $< $@

.PHONY: views
views: $(FLOW_VIEW_FILES)

# layout pictures of the final DEF: macros and cells without the supply straps, full size and scaled for the README
FLOW_PICTURE = $(FLOW_BUILD)/picture/$(DESIGN).png
FLOW_PICTURES = $(FLOW_PICTURE) $(FLOW_BUILD)/picture/$(DESIGN)_small.png
$(FLOW_PICTURE): $(FLOW_BUILD)/final/final.def flow/picture.tcl FORCE
	@if $(unchanged); then echo "$(notdir $@): inputs unchanged"; else \
	  mkdir -p $(@D) $(FLOW_LOGS); echo "$(notdir $@)"; \
	  PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/picture.log; exit 1; }; \
	  $(record); fi

$(FLOW_BUILD)/picture/$(DESIGN)_small.png: $(FLOW_PICTURE) scripts/scale_picture.py FORCE
	@if $(unchanged); then echo "$(notdir $@): inputs unchanged"; else \
	  klayout -zz -rd source=$< -rd target=$@ -rd width=500 -r scripts/scale_picture.py && $(record); fi

.PHONY: picture
picture: $(FLOW_PICTURES)

# Metal-only ECO drill (eco/): the RTL with eco/drill.patch, synthesized for the equivalence reference, and the
# released layout changed by eco/drill_changes.txt through spare cells alone: the touched nets are routed with every
# other net held (flow/eco_drill.tcl), their wiring taken into the released DEF (scripts/def_splice.py), and the
# result checked and written (flow/eco_drill_finish.tcl), then streamed. Signed off by
# signoff/armavir_rte_drill.toml; make signoff neither needs nor builds any of it.
DRILL_BUILD = build/eco_drill
DRILL_RTL = $(patsubst rtl/%,$(DRILL_BUILD)/src/rtl/%,$(FLOW_RTL))
DRILL_ENV = DRILL_START=$(FLOW_BUILD)/eco/eco.odb DRILL_SPEF=$(FLOW_BUILD)/final/final.spef \
  DRILL_CHANGES=eco/drill_changes.txt DRILL_OUT=$(DRILL_BUILD)/route
.PHONY: eco-drill eco-drill-rtl eco-drill-bad
eco-drill-rtl:
	@rm -rf $(DRILL_BUILD)/src && mkdir -p $(DRILL_BUILD)/src $(DRILL_BUILD)/logs && cp -r rtl $(DRILL_BUILD)/src/
	@patch -s -p1 -d $(DRILL_BUILD)/src < eco/drill.patch
	@$(PYTHON) -c "import json, sys; d = json.load(open('design.json')); \
	  d['files'] = [f.replace('rtl/', '$(DRILL_BUILD)/src/rtl/', 1) for f in d['files']]; \
	  json.dump(d, open('$(DRILL_BUILD)/design.json', 'w'), indent=2)"
	@echo "drill rtl: eco/drill.patch applied"; mkdir -p $(DRILL_BUILD)/synth
	@SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(DRILL_RTL)" SYNTH_SDC=$(FLOW_FUNC_SDC) SYNTH_OUT=$(DRILL_BUILD)/synth SYNTH_MACROS="$(FLOW_MACROS)" \
	  SYNTH_PARAMS="$(if $(INFLIGHT),INFLIGHT=$(INFLIGHT))" $(SYNTH_RUN) > $(DRILL_BUILD)/logs/synth.log 2>&1 \
	  || { tail -30 $(DRILL_BUILD)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers)' $(DRILL_BUILD)/logs/synth.log

eco-drill: eco-drill-rtl $(FLOW_BUILD)/final/final.gds $(FLOW_FINAL)
	@mkdir -p $(DRILL_BUILD)/logs $(DRILL_BUILD)/layout
	@start=$$(date +%s%N); \
	env $(DRILL_ENV) $(PNR_RUN) flow/eco_drill.tcl > $(DRILL_BUILD)/logs/route.log 2>&1 \
	  || { tail -30 $(DRILL_BUILD)/logs/route.log; exit 1; }; \
	$(PYTHON) scripts/def_splice.py --base $(FLOW_BUILD)/final/final.def --routed $(DRILL_BUILD)/route/routed.def \
	  --nets $(DRILL_BUILD)/route/touched.txt --out $(DRILL_BUILD)/route/spliced.def || exit 1; \
	env DRILL_DEF=$(DRILL_BUILD)/route/spliced.def DRILL_ROUTE=$(DRILL_BUILD)/route DRILL_OUT=$(DRILL_BUILD)/layout \
	  $(PNR_RUN) flow/eco_drill_finish.tcl > $(DRILL_BUILD)/logs/finish.log 2>&1 \
	  || { tail -30 $(DRILL_BUILD)/logs/finish.log; exit 1; }; \
	$(call def_to_gds,$(DRILL_BUILD)/layout,drill,$(DRILL_BUILD)/logs/gds.log); \
	end=$$(date +%s%N); \
	echo "eco drill: $$(( (end - start) / 1000000 )) ms from the released layout to the drill's GDS" \
	  | tee $(DRILL_BUILD)/layout/time.txt; \
	cat $(DRILL_BUILD)/layout/summary.txt; \
	$(PYTHON) scripts/layout_diff.py $(FLOW_BUILD)/final/final.def $(DRILL_BUILD)/layout/drill.def \
	  > $(DRILL_BUILD)/layout/layout_diff.txt || exit 1; cat $(DRILL_BUILD)/layout/layout_diff.txt

# the drill refuses a change list that names a cell which is not a spare, or needs a new cell
DRILL_BAD = tests/cases/eco_drill_bad
eco-drill-bad: $(FLOW_BUILD)/final/final.gds $(FLOW_FINAL)
	@mkdir -p $(DRILL_BUILD)/bad
	@for case in not_spare new_cell; do \
	  env $(DRILL_ENV) DRILL_CHANGES=$(DRILL_BAD)/$$case.txt DRILL_OUT=$(DRILL_BUILD)/bad/$$case \
	    $(PNR_RUN) flow/eco_drill.tcl > $(DRILL_BUILD)/bad/$$case.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "eco drill on $$case: accepted, expected a refusal"; exit 1; fi; \
	  grep -qF -- "$$(cat $(DRILL_BAD)/$$case.expected)" $(DRILL_BUILD)/bad/$$case.log \
	    || { echo "eco drill on $$case: no line '$$(cat $(DRILL_BAD)/$$case.expected)'"; exit 1; }; \
	  echo "eco drill: the bad list $$case is refused as expected"; \
	done
