# HAND-OFF VIEWS
# The top's timing models read the lanes through LANE_VIEWS and the banks
# through their typical-only Liberty.
HANDOFF_DIR     ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_CORNERS  = slow typical fast
HANDOFF_MODES    = func shift
HANDOFF_LEVELS   = ime_lane ime_top
HANDOFF_SESSION  = PROJECT_ROOT=$(PROJECT_ROOT) FLOW_HOME=$(FLOW_HOME) LANE_VIEWS=$(LANE_VIEWS) \
	$(OPENROAD) -no_splash -threads $(NUM_CORES) -exit $(PROJECT_ROOT)/flow/handoff/views.tcl

HANDOFF_SOURCES = $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.gds \
	$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds \
	$(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/ime_lane_$(corner).lib) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),\
	$(addprefix $(HANDOFF_DIR)/$(level)/$(level),.gds .lef .v \
		$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
		$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

# One level: $(1) the level, $(2) its results folder. Each session prints its
# duration.
define handoff_level
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	start=$$(date +%s); LEVEL=$(1) VIEW_DATABASE=$(2)/6_final.odb VIEW_DIR=$(HANDOFF_DIR)/$(1) VIEW_STEP=netlist \
		$(HANDOFF_SESSION) > $(HANDOFF_DIR)/$(1)/netlist.log 2>&1 || exit 1; \
		echo "handoff: $(1) netlist and abstract $$(( $$(date +%s) - start )) s"
	for corner in $(HANDOFF_CORNERS); do \
		for step in parasitics model; do \
			start=$$(date +%s); LEVEL=$(1) VIEW_DATABASE=$(2)/6_final.odb VIEW_DIR=$(HANDOFF_DIR)/$(1) VIEW_STEP=$$step \
				VIEW_CORNER=$$corner $(HANDOFF_SESSION) > $(HANDOFF_DIR)/$(1)/$${step}_$$corner.log 2>&1 || exit 1; \
			echo "handoff: $(1) $$corner $$step $$(( $$(date +%s) - start )) s"; \
		done; \
	done
	for mode in $(HANDOFF_MODES); do \
		start=$$(date +%s); LEVEL=$(1) VIEW_DATABASE=$(2)/6_final.odb VIEW_DIR=$(HANDOFF_DIR)/$(1) VIEW_STEP=constraints \
			VIEW_CORNER=slow VIEW_MODE=$$mode $(HANDOFF_SESSION) > $(HANDOFF_DIR)/$(1)/constraints_$$mode.log 2>&1 || exit 1; \
		echo "handoff: $(1) $$mode constraints $$(( $$(date +%s) - start )) s"; \
	done
endef

.PHONY: handoff
handoff:
	@for file in $(HANDOFF_SOURCES); do \
		test -s $$file || { echo "handoff: missing or empty: $$file"; exit 1; }; \
	done
	rm -rf $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS) MANIFEST.txt)
	$(call handoff_level,ime_lane,$(LANE_RESULTS))
	$(call handoff_level,ime_top,$(TOP_RESULTS))
	PROJECT_ROOT=$(PROJECT_ROOT) sh $(PROJECT_ROOT)/flow/handoff/manifest.sh $(HANDOFF_DIR) $(HANDOFF_SOURCES) -- $(HANDOFF_FILES)
	@echo "handoff: $(HANDOFF_DIR)/MANIFEST.txt"
