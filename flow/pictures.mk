BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
FLOW_HOME ?= /opt/orfs/flow
UNIT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
# areas to break down by unit, each x0,y0,x1,y1 in um, for example UNIT_REGIONS=96,30,134,115
UNIT_REGIONS ?=

.PHONY: picture-units

# placed cells in the colour of their unit, with the unit table beside the picture
picture-units: $(FLOW_DIR)/3_place_units.png
$(FLOW_DIR)/3_place_units.png: $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v scripts/unit_picture.py
	python3 scripts/unit_picture.py $< --netlist $(FLOW_DIR)/3_place.v --png $@ \
	  $(addprefix --lef ,$(UNIT_LEFS)) $(addprefix --region ,$(UNIT_REGIONS)) > $(FLOW_DIR)/3_place_units.rpt
	cat $(FLOW_DIR)/3_place_units.rpt

# the README's picture: the final base layout by unit, with the spare groups in white
.PHONY: picture-readme
picture-readme: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v scripts/unit_picture.py
	python3 scripts/unit_picture.py $(FLOW_DIR)/6_final.def --netlist $(FLOW_DIR)/6_final.v --png doc/layout_units.png \
	  --width 1600 $(addprefix --lef ,$(UNIT_LEFS)) > $(FLOW_DIR)/6_final_units.rpt
	cat $(FLOW_DIR)/6_final_units.rpt
