# LAYOUT PICTURE
# The LEF list follows the flow's own: technology, the three Vt cell
# libraries, the lane's abstract and the register file.
KLAYOUT      ?= klayout
PICTURE      ?= $(PROJECT_ROOT)/build/picture/ime_top_routed.png
PICTURE_DEF   = $(TOP_RESULTS)/6_final.def
PICTURE_LEF   = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS  = $(PICTURE_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PICTURE_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(LANE_VIEWS)/ime_lane.lef $(PICTURE_LEF)/fakeregfile_128x64.lef
picture_empty :=
picture_space := $(picture_empty) $(picture_empty)
picture_comma := ,

.PHONY: top-picture

top-picture:
	@test -f $(PICTURE_DEF) || { echo "top-picture: no routed DEF at $(PICTURE_DEF)"; exit 1; }
	mkdir -p $(dir $(PICTURE))
	$(KLAYOUT) -zz -r $(PROJECT_ROOT)/scripts/layout_picture.py -rd def_file=$(PICTURE_DEF) \
		-rd lefs=$(subst $(picture_space),$(picture_comma),$(strip $(PICTURE_LEFS))) -rd image=$(PICTURE) -rd width=1200
	@test -s $(PICTURE) || { echo "top-picture: no image at $(PICTURE)"; exit 1; }
