PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3
OPENROAD     ?= openroad
NUM_CORES    ?= 4

BUILD_DIR    = $(PROJECT_ROOT)/build/flow
LANE_WORK   ?= $(BUILD_DIR)/ime_lane
TOP_WORK    ?= $(BUILD_DIR)/ime_top
LANE_RESULTS = $(LANE_WORK)/results/asap7/ime_lane/base
TOP_RESULTS  = $(TOP_WORK)/results/asap7/ime_top/base
LANE_VIEWS  ?= $(LANE_WORK)/views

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

include flow/ime_lane/lane.mk
include flow/ime_top/top.mk

# CHECKS
include tests/bench.mk
include scripts/measure.mk
include tests/scan/scan.mk
include flow/handoff.mk
include scripts/picture.mk

.PHONY: ci model unit signoff signoff-clean

# SIGN-OFF BUILD
# Every level from a clean checkout to GDS, the sign-off runs and the
# project's own checks, on one pinned thread count (scripts/signoff_build.sh,
# which lists the stages). The stages run in order and stop at the first
# failure. The sign-off runs and the checks after them all run, and the
# target fails at the end if any of them failed. Started again on the same
# inputs, it resumes at the first stage that has not ended well (the stamps
# under build/signoff_stamps); signoff-clean removes the stamps.
#
# The floorplan checks of both levels run here, after placement. CI checks
# the lane's only, since a top floorplan needs the top's synthesis and the
# lane's views, which would take CI well past 20 minutes.
#
# The top's routed ECO stage (tap balance, then a shift and a func repair
# round, then one detailed route and its spine clearance rounds) reads
# parasitics extracted from the routing before it, so top-final runs before
# it and again after it. It runs twice: the second pass sees the first one's
# routed wires, which moved setup, shift hold and slew on the spine build
# (runs/top_eco.rst). The tap balance reads the lane's spread at the slow
# corner from make measure-lane, and goes before the hold rounds, which
# would otherwise repair against a clock that the balance then moves.
SIGNOFF_THREADS ?= 8
SIGNOFF_OUT      = $(PROJECT_ROOT)/build/signoff
SIGNOFF_MAKE     = $(MAKE) --no-print-directory NUM_CORES=$(SIGNOFF_THREADS) MEASURE_THREADS=$(SIGNOFF_THREADS) \
	SCAN_THREADS=$(SIGNOFF_THREADS)
SIGNOFF_MEASURE  = STAGE=6_final MEASURE_LANE_SPEF=$(LANE_RESULTS)/6_final.spef MEASURE_TOP_SPEF=$(TOP_RESULTS)/6_final.spef

signoff:
	SIGNOFF_MAKE="$(SIGNOFF_MAKE)" SIGNOFF_MEASURE="$(SIGNOFF_MEASURE)" SIGNOFF_THREADS=$(SIGNOFF_THREADS) \
		SIGNOFF_OUT=$(SIGNOFF_OUT) sh scripts/signoff_build.sh

signoff-clean:
	rm -rf $(PROJECT_ROOT)/build/signoff_stamps

ci:
	sh scripts/ci.sh

model:
	$(MAKE) -C model/murphi BUILD=$(PROJECT_ROOT)/build/murphi

unit:
	$(MAKE) -f tests/unit/crypto.mk crypto
	$(MAKE) -f tests/unit/lane.mk lane
	$(MAKE) -f tests/unit/top_units.mk top-units
	$(MAKE) -f tests/unit/scoreboard.mk scoreboard-unit
