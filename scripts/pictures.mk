# Placement picture of the final layout: standard cells coloured by RTL unit, macros labelled by unit, spare
# clusters marked, without straps, wires or fill (make picture draws the straps). Included from the top Makefile.

PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
# a speed grade's clock from its name (armavir_rte_1100mhz: 1.1 GHz); the block itself runs at 1.0 GHz
PICTURE_MHZ = $(patsubst %mhz,%,$(filter %mhz,$(lastword $(subst _, ,$(CONFIG_NAME)))))
PICTURE_CLOCK = $(if $(PICTURE_MHZ),$(shell awk 'BEGIN { printf "%g", $(PICTURE_MHZ) / 1000 }') GHz speed grade,1.0 GHz)
PICTURE_TITLE ?= $(CONFIG_NAME), $(PICTURE_CLOCK): placement by unit
PLACEMENT_PICTURE = $(FLOW_BUILD)/picture/$(CONFIG_NAME)_placement.png

.PHONY: placement-picture
placement-picture: $(PLACEMENT_PICTURE)

$(PLACEMENT_PICTURE): $(FLOW_BUILD)/final/final.def scripts/placement_picture.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/placement_picture.py --def $< --lef $(PICTURE_LEFS) --title "$(PICTURE_TITLE)" --output $@
