PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3
OPENROAD     ?= openroad
NUM_CORES    ?= 4

BUILD_DIR    = $(PROJECT_ROOT)/build/flow
LANE_WORK    = $(BUILD_DIR)/ime_lane
TOP_WORK     = $(BUILD_DIR)/ime_top
LANE_RESULTS = $(LANE_WORK)/results/asap7/ime_lane/base
TOP_RESULTS  = $(TOP_WORK)/results/asap7/ime_top/base
LANE_VIEWS   = $(LANE_WORK)/views

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 and DFFLQx4 have no scan twin. Synthesis leaves SLVT out, and
# timing repair may still use it, to keep the SLVT share under 32%. The
# stages after synthesis run with do- targets, so that a stage never
# resynthesizes with the wrong list.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) *_ASAP7_75t_SL

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile --no-print-directory \
	PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(NUM_CORES)
LANE_FLOW = mkdir -p $(LANE_WORK) && cd $(LANE_WORK) && $(ORFS) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/ime_lane/config.mk WORK_HOME=$(LANE_WORK)
TOP_FLOW = mkdir -p $(TOP_WORK) && cd $(TOP_WORK) && $(ORFS) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/ime_top/config.mk WORK_HOME=$(TOP_WORK) LANE_VIEWS=$(LANE_VIEWS)

TIMING = PROJECT_ROOT=$(PROJECT_ROOT) $(OPENROAD) -no_splash -threads $(NUM_CORES) -exit \
	$(PROJECT_ROOT)/flow/common/report_timing.tcl

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-timing lane-check lane-abstract lane-clean
.PHONY: top-synth top-floorplan top-place top-timing top-check top-clean

# LANE
lane-synth:
	$(LANE_FLOW) DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)' synth

lane-floorplan: lane-synth
	$(PYTHON) flow/ime_lane/outline.py $(LANE_RESULTS)/1_2_yosys.v --output $(LANE_WORK)/outline.mk
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-floorplan

lane-place:
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-place

lane-timing:
	for mode in func shift; do \
		LEVEL=ime_lane MODE=$$mode STAGE=3_place RESULTS_DIR=$(LANE_RESULTS) \
			$(TIMING) > $(LANE_WORK)/timing_$$mode.log || exit 1; \
		grep -E "worst slack|^tns|^wns|Warning: There" $(LANE_WORK)/timing_$$mode.log; \
	done

lane-check:
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --level ime_lane \
		--results $(LANE_RESULTS) --config flow/ime_lane/config.mk $(LANE_WORK)/outline.mk

lane-cts:
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-cts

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

# TOP
top-synth:
	mkdir -p $(TOP_WORK)
	sed '1s/library *( *fakeregfile_128x64 *)/library (fakeregfile_128x64_fast)/' \
		$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib > $(TOP_WORK)/fakeregfile_128x64_fast.lib
	$(TOP_FLOW) DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)' synth

top-floorplan: top-synth
	$(PYTHON) flow/ime_top/outline.py --lane-lef $(LANE_VIEWS)/ime_lane.lef \
		--output $(TOP_WORK)/outline.mk
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-floorplan

top-place:
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-place

top-timing:
	for mode in func shift; do \
		LEVEL=ime_top MODE=$$mode STAGE=3_place RESULTS_DIR=$(TOP_RESULTS) \
			EXTRA_SLOW_LIBS="$(LANE_VIEWS)/ime_lane_slow.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" \
			$(TIMING) > $(TOP_WORK)/timing_$$mode.log || exit 1; \
		grep -E "worst slack|^tns|^wns|Warning: There" $(TOP_WORK)/timing_$$mode.log; \
	done

top-check:
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --level ime_top \
		--results $(TOP_RESULTS) --config flow/ime_top/config.mk $(TOP_WORK)/outline.mk

top-clean:
	rm -rf $(TOP_WORK)

# CHECKS
include tests/bench.mk

.PHONY: ci model unit

ci:
	sh scripts/ci.sh

model:
	$(MAKE) -C model/murphi BUILD=$(PROJECT_ROOT)/build/murphi

unit:
	$(MAKE) -f tests/unit/crypto.mk crypto
	$(MAKE) -f tests/unit/lane.mk lane
	$(MAKE) -f tests/unit/top_units.mk top-units
	$(MAKE) -f tests/unit/scoreboard.mk scoreboard-unit
