# Layout pictures besides make picture's (flow/flow.mk); included from the top Makefile

PICTURE_DIR ?= $(FLOW_BUILD)/picture
PICTURE_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
# a speed grade's clock from its name (armavir_rte_1100mhz: 1.1 GHz); the block itself runs at 1.0 GHz
PICTURE_MHZ = $(patsubst %mhz,%,$(filter %mhz,$(lastword $(subst _, ,$(CONFIG_NAME)))))
PICTURE_CLOCK = $(if $(PICTURE_MHZ),$(shell awk 'BEGIN { printf "%g", $(PICTURE_MHZ) / 1000 }') GHz speed grade,1.0 GHz)

# placement by unit
PICTURE_TITLE ?= $(CONFIG_NAME), $(PICTURE_CLOCK): placement by unit
PLACEMENT_PICTURE = $(PICTURE_DIR)/$(CONFIG_NAME)_placement.png

.PHONY: placement-picture
placement-picture: $(PLACEMENT_PICTURE)

$(PLACEMENT_PICTURE): $(FLOW_BUILD)/final/final.def scripts/placement_picture.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/placement_picture.py --def $< --lef $(PICTURE_LEFS) --title "$(PICTURE_TITLE)" --output $@

# Signal routing of the final layout, a panel a layer over the macros and faint cells, without the M8 and M9 straps.
# PICTURE_BOX="x0 y0 x1 y1" in um draws that part of the die alone; ROUTING_PANELS=M2+M3+M4+M5+M6+M7 draws all
# layers in one panel, readable in a box of some 15 um. Draws what final/ holds and never starts the flow.
ROUTING_PANELS ?= M2 M3 M4 M5 M6 M7
PICTURE_BOX ?=
ROUTING_BOX_NAME = $(if $(strip $(PICTURE_BOX)),_$(subst $(space),_,$(strip $(PICTURE_BOX))))
ROUTING_PICTURE ?= $(PICTURE_DIR)/$(CONFIG_NAME)_routing$(ROUTING_BOX_NAME).png

.PHONY: routing-picture
routing-picture: scripts/routing_picture.py
	@mkdir -p $(PICTURE_DIR)
	@$(PYTHON) scripts/routing_picture.py --def $(FLOW_BUILD)/final/final.def --tech-lef $(PICTURE_TECH_LEF) \
	  --lef $(PICTURE_LEFS) --panels $(ROUTING_PANELS) $(if $(strip $(PICTURE_BOX)),--box $(PICTURE_BOX)) \
	  --title "$(CONFIG_NAME), $(PICTURE_CLOCK): signal wires by layer" --output $(ROUTING_PICTURE)

# Congestion of the global route stage: its edges over capacity from its report (CONGESTION_REPORT), over a heat
# map of gcell usage from a new global route of its DEF by the open router, which takes some 30 s.
CONGESTION_REPORT ?= $(FLOW_BUILD)/grt/congestion.rpt
CONGESTION_MAP = $(PICTURE_DIR)/$(CONFIG_NAME)_grt_map.csv
CONGESTION_PICTURE = $(PICTURE_DIR)/$(CONFIG_NAME)_congestion.png
congestion_picture = $(PYTHON) scripts/congestion_picture.py --lef $(PICTURE_LEFS)

$(CONGESTION_MAP): $(FLOW_BUILD)/grt/grt.def scripts/congestion_map.tcl $(FLOW_SETTINGS) FORCE
	@mkdir -p $(@D)
	@MAP_DEF=$< MAP_CSV=$@ QT_QPA_PLATFORM=offscreen openroad -gui -exit scripts/congestion_map.tcl \
	  > $(@:.csv=.log) 2>&1 \
	  || { tail -20 $(@:.csv=.log); rm -f $@; echo "congestion map: FAIL: see $(@:.csv=.log)"; exit 1; }

.PHONY: congestion-picture congestion-picture-bad
congestion-picture: $(CONGESTION_MAP) scripts/congestion_picture.py
	@$(congestion_picture) --def $(FLOW_BUILD)/grt/grt.def --report $(CONGESTION_REPORT) --log $(FLOW_LOGS)/grt.log \
	  --heatmap $(CONGESTION_MAP) --title "$(CONFIG_NAME), $(PICTURE_CLOCK): global route congestion" \
	  --output $(CONGESTION_PICTURE)

# Clock buffers of the clock tree stage by what they drive (leaf, one clock gate, macro pin, trunk); a report.
# CLOCK_TREE_DEFS and CLOCK_TREE_LABELS draw other layouts beside it, one panel each (run r33).
CLOCK_TREE_PICTURE = $(PICTURE_DIR)/$(CONFIG_NAME)_clock_tree.png
CLOCK_TREE_DEFS ?=
CLOCK_TREE_LABELS ?=

.PHONY: clock-tree-map
clock-tree-map: $(FLOW_BUILD)/cts/cts.odb scripts/clock_tree_map.py
	@mkdir -p $(PICTURE_DIR)
	@$(PYTHON) scripts/clock_tree_map.py $(foreach d,$(CLOCK_TREE_DEFS),--def $(d)) $(foreach l,$(CLOCK_TREE_LABELS),--label $(l)) \
	  --def $(FLOW_BUILD)/cts/cts.def --label $(CONFIG_NAME) --lef $(PICTURE_LEFS) \
	  --title "$(CONFIG_NAME), $(PICTURE_CLOCK): clock buffers at the clock tree stage, by what they drive" \
	  --output $(CLOCK_TREE_PICTURE)

# bad case: an unreadable report line
CONGESTION_BAD = tests/cases/congestion_report_bad
congestion-picture-bad:
	@mkdir -p $(PICTURE_DIR)
	@$(congestion_picture) --def $(CONGESTION_BAD)/layout.def --report $(CONGESTION_BAD)/congestion.rpt \
	  --log $(CONGESTION_BAD)/grt.log --title "congestion picture, bad case" --output $(PICTURE_DIR)/congestion_bad.png \
	  > $(PICTURE_DIR)/congestion_bad.log; \
	  $(call check_expect_failure,$(PICTURE_DIR)/congestion_bad.log,congestion picture,$(CONGESTION_BAD))
