# LANE
lane-synth:
	$(LANE_FLOW) DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)' synth

lane-floorplan: lane-synth
	$(PYTHON) flow/ime_lane/outline.py $(LANE_RESULTS)/1_2_yosys.v --output $(LANE_WORK)/outline.mk
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-floorplan

lane-place:
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-place

# Timing of one stage at both corners; a final stage is timed on its
# extracted SPEF.
LANE_STAGE ?= 3_place
LANE_CORNERS ?= slow fast
LANE_SPEF = $(if $(filter 6_final,$(LANE_STAGE)),SPEF=$(LANE_RESULTS)/6_final.spef)
lane-timing:
	for mode in func shift; do \
		for corner in $(LANE_CORNERS); do \
			LEVEL=ime_lane MODE=$$mode TIMING_CORNER=$$corner STAGE=$(LANE_STAGE) RESULTS_DIR=$(LANE_RESULTS) \
				LAYER_PARASITICS_FILE=$(PROJECT_ROOT)/flow/ime_lane/parasitics.tcl \
				$(LANE_SPEF) $(TIMING) > $(LANE_WORK)/timing_$(LANE_STAGE)_$${mode}_$$corner.log || exit 1; \
			grep -E "^corner|worst slack|negative slack|^tns|^wns|spread|mean register|Warning: There" $(LANE_WORK)/timing_$(LANE_STAGE)_$${mode}_$$corner.log; \
		done; \
	done

lane-figures:
	RESULTS_DIR=$(LANE_RESULTS) STAGE=$(LANE_STAGE) $(OPENROAD) -no_splash -exit flow/ime_lane/figures.tcl | tail -1

lane-check:
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --level ime_lane \
		--results $(LANE_RESULTS) --config flow/ime_lane/config.mk $(LANE_WORK)/outline.mk

lane-cts:
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-cts

.PHONY: lane-figures lane-grt lane-route lane-eco lane-final

# Global routing is judged on its own before the detailed router starts.
lane-grt:
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-grt

lane-route:
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# A repair round (slew, then hold) on the routed database, under one mode's
# constraints (ECO_MODE: shift, func or flow). Each round starts from the
# routing and SPEF in place, and the first routing is kept aside. The fill
# step runs again after it, and lane-final follows.
ECO_MODE ?= shift
lane-eco:
	test -f $(LANE_RESULTS)/5_2_route_pre_eco.odb || cp $(LANE_RESULTS)/5_2_route.odb $(LANE_RESULTS)/5_2_route_pre_eco.odb
	cp $(LANE_RESULTS)/5_2_route.odb $(LANE_RESULTS)/5_2_route_eco_source.odb
	cp $(LANE_RESULTS)/6_final.spef $(LANE_RESULTS)/5_2_route_eco_source.spef
	mkdir -p $(LANE_WORK)/reports/asap7/ime_lane/base
	PROJECT_ROOT=$(PROJECT_ROOT) RESULTS_DIR=$(LANE_RESULTS) REPORTS_DIR=$(LANE_WORK)/reports/asap7/ime_lane/base \
		ECO_MODE=$(ECO_MODE) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(OPENROAD) -no_splash -threads $(NUM_CORES) -exit \
		flow/ime_lane/eco.tcl > $(LANE_WORK)/eco_$(ECO_MODE).log 2>&1
	PROJECT_ROOT=$(PROJECT_ROOT) RESULTS_DIR=$(LANE_RESULTS) REPORTS_DIR=$(LANE_WORK)/reports/asap7/ime_lane/base \
		ECO_STEP=route $(OPENROAD) -no_splash -threads $(NUM_CORES) -exit \
		flow/ime_lane/eco.tcl > $(LANE_WORK)/eco_$(ECO_MODE)_route.log 2>&1
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-5_3_fillcell do-5_route do-5_route.sdc

lane-final:
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-finish do-gds

# Until the lane is routed, its views come from an earlier database.
LANE_VIEW_SOURCE ?= 3_place
lane-abstract:
	mkdir -p $(LANE_VIEWS)
	for corner in slow typical fast; do \
		PROJECT_ROOT=$(PROJECT_ROOT) RESULTS_DIR=$(LANE_RESULTS) VIEW_SOURCE=$(LANE_VIEW_SOURCE) VIEW_DIR=$(LANE_VIEWS) \
			VIEW_CORNER=$$corner TIMING_VIEWS=1 $(OPENROAD) -no_splash -threads $(NUM_CORES) -exit \
			flow/ime_lane/abstract.tcl > $(LANE_VIEWS)/abstract_$$corner.log || exit 1; \
	done

lane-clean:
	rm -rf $(LANE_WORK)
