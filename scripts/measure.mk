# MEASUREMENT
# CORNER given on the command line also reaches any flow stage run in the
# same make call, where it names the synthesis corner, so the flow runs in a
# make call of its own.
MEASURE_DIR          ?= $(PROJECT_ROOT)/build/measure
MEASURE_THREADS      ?= 2
STA                  ?= sta
CORNER               ?= slow
MODE                 ?= func
STAGE                ?= 6_final
MEASURE_LANE_STAGE   ?= $(STAGE)
MEASURE_TOP_STAGE    ?= $(STAGE)
MEASURE_LANE_ODB     ?= $(LANE_RESULTS)/$(MEASURE_LANE_STAGE).odb
MEASURE_TOP_ODB      ?= $(TOP_RESULTS)/$(MEASURE_TOP_STAGE).odb
BANK_LIB             = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# Extracted parasitics, where they exist. Left empty, each level's report
# estimates them from placement and writes them for flat timing.
MEASURE_LANE_SPEF    ?=
MEASURE_TOP_SPEF     ?=

MEASURE_LANE_DIR     = $(MEASURE_DIR)/ime_lane_$(MEASURE_LANE_STAGE)
MEASURE_TOP_DIR      = $(MEASURE_DIR)/ime_top_$(MEASURE_TOP_STAGE)
MEASURE_LANE_FIGURES ?= $(MEASURE_LANE_DIR)/figures_$(CORNER).tcl

FLAT_TOP_NETLIST     ?= $(MEASURE_TOP_DIR)/ime_top.v
FLAT_LANE_NETLIST    ?= $(MEASURE_LANE_DIR)/ime_lane.v
FLAT_TOP_SPEF        ?= $(or $(MEASURE_TOP_SPEF),$(MEASURE_TOP_DIR)/ime_top.spef)
FLAT_LANE_SPEF       ?= $(or $(MEASURE_LANE_SPEF),$(MEASURE_LANE_DIR)/ime_lane.spef)

CLOCK_REPORT = PROJECT_ROOT=$(PROJECT_ROOT) CORNER=$(CORNER) \
	$(OPENROAD) -no_splash -threads $(MEASURE_THREADS) -exit $(PROJECT_ROOT)/scripts/clock_report.tcl

.PHONY: measure-lane measure-top flat-timing

# The report's last line decides, so that a crash never reads as a pass.
measure-lane:
	mkdir -p $(MEASURE_LANE_DIR)
	LEVEL=ime_lane ODB=$(MEASURE_LANE_ODB) SPEF=$(MEASURE_LANE_SPEF) FIGURES=$(MEASURE_LANE_FIGURES) \
		NETLIST=$(MEASURE_LANE_DIR)/ime_lane.v WRITE_SPEF=$(if $(MEASURE_LANE_SPEF),,$(MEASURE_LANE_DIR)/ime_lane.spef) \
		$(CLOCK_REPORT) > $(MEASURE_LANE_DIR)/clock_$(CORNER).log 2>&1; \
	status=$$?; \
	grep -v STA-1212 $(MEASURE_LANE_DIR)/clock_$(CORNER).log; \
	[ $$status -eq 0 ] && grep -q "^CLOCK REPORT PASS" $(MEASURE_LANE_DIR)/clock_$(CORNER).log

measure-top:
	mkdir -p $(MEASURE_TOP_DIR)
	LEVEL=ime_top ODB=$(MEASURE_TOP_ODB) SPEF=$(MEASURE_TOP_SPEF) LANE_FIGURES=$(MEASURE_LANE_FIGURES) \
		EXTRA_LIBS="$(LANE_VIEWS)/ime_lane_$(CORNER).lib $(BANK_LIB)" \
		NETLIST=$(MEASURE_TOP_DIR)/ime_top.v WRITE_SPEF=$(if $(MEASURE_TOP_SPEF),,$(MEASURE_TOP_DIR)/ime_top.spef) \
		$(CLOCK_REPORT) > $(MEASURE_TOP_DIR)/clock_$(CORNER).log 2>&1; \
	status=$$?; \
	grep -v STA-1212 $(MEASURE_TOP_DIR)/clock_$(CORNER).log; \
	[ $$status -eq 0 ] && grep -q "^CLOCK REPORT PASS" $(MEASURE_TOP_DIR)/clock_$(CORNER).log

# FLAT TIMING
# One corner and one mode a session, so that no view mixes corners.
flat-timing:
	mkdir -p $(MEASURE_DIR)/flat
	CORNER=$(CORNER) MODE=$(MODE) PROJECT_ROOT=$(PROJECT_ROOT) REPORT_DIR=$(MEASURE_DIR)/flat \
		TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
		TOP_SPEF=$(FLAT_TOP_SPEF) LANE_SPEF=$(FLAT_LANE_SPEF) EXTRA_LIBS=$(BANK_LIB) \
		$(STA) -no_splash -threads $(MEASURE_THREADS) -exit $(PROJECT_ROOT)/scripts/flat_timing.tcl \
		> $(MEASURE_DIR)/flat/timing_$(MODE)_$(CORNER).log 2>&1; \
	status=$$?; \
	grep -v "Warning 1212" $(MEASURE_DIR)/flat/timing_$(MODE)_$(CORNER).log; \
	[ $$status -eq 0 ] && grep -q "^FLAT TIMING PASS" $(MEASURE_DIR)/flat/timing_$(MODE)_$(CORNER).log

# SHIFT-MODE INPUTS
# The shift constraints hold the receive, request and axi_rready inputs at 0.
# This proves on the layout that they reach only deselected scan D pins, the
# lane first. The self-test names ports that reach other pins and must fail.
SHIFT_INPUTS = $(OPENROAD) -no_splash -threads 1 -exit $(PROJECT_ROOT)/scripts/shift_inputs.tcl
SHIFT_INPUT_PORTS = rx*_dq* rx*_sb* req_valid req_lane* req_addr* req_id* req_slot axi_rready

.PHONY: check-shift-inputs check-shift-inputs-selftest

check-shift-inputs:
	mkdir -p $(MEASURE_DIR)/shift_inputs
	CHECK_ODB=$(MEASURE_LANE_ODB) CHECK_PORTS="rx_dq* rx_sb*" $(SHIFT_INPUTS) > $(MEASURE_DIR)/shift_inputs/lane.log 2>&1; \
	status=$$?; tail -4 $(MEASURE_DIR)/shift_inputs/lane.log; \
	[ $$status -eq 0 ] && grep -q "^CHECK PASS" $(MEASURE_DIR)/shift_inputs/lane.log
	CHECK_ODB=$(MEASURE_TOP_ODB) CHECK_PORTS="$(SHIFT_INPUT_PORTS)" PROVEN_BLOCK_PINS="rx_dq* rx_sb*" \
		$(SHIFT_INPUTS) > $(MEASURE_DIR)/shift_inputs/top.log 2>&1; \
	status=$$?; tail -4 $(MEASURE_DIR)/shift_inputs/top.log; \
	[ $$status -eq 0 ] && grep -q "^CHECK PASS" $(MEASURE_DIR)/shift_inputs/top.log

check-shift-inputs-selftest:
	mkdir -p $(MEASURE_DIR)/shift_inputs
	for case in "top:reg_req reg_we reg_addr* reg_wdata*:" "top:rx0_dq*:" "lane:key_load_cipher*:" "top:cfg_rst_n:"; do \
		level=$${case%%:*}; ports=$${case#*:}; ports=$${ports%:}; \
		odb=$$([ $$level = lane ] && echo $(MEASURE_LANE_ODB) || echo $(MEASURE_TOP_ODB)); \
		CHECK_ODB=$$odb CHECK_PORTS="$$ports" $(SHIFT_INPUTS) > $(MEASURE_DIR)/shift_inputs/bad.log 2>&1; \
		if [ $$? -eq 0 ] || ! grep -q "^CHECK FAIL" $(MEASURE_DIR)/shift_inputs/bad.log; then \
			echo "shift-input check passed on $$level $$ports"; exit 1; \
		fi; \
		echo "fails as it should on $$level $$ports"; \
	done

# SPINE CLEARANCE
# Every wire of the top's routing at its drawn width against the spine's
# (scripts/spine_clearance.py); the router reads an already routed spine at
# the default width. The ECO route step runs the same script between its
# clearance rounds. It fails on any violation and on a database that it
# cannot read.
.PHONY: spine-clearance
spine-clearance:
	mkdir -p $(MEASURE_DIR)/spine_clearance
	$(OPENROAD) -python -exit $(PROJECT_ROOT)/scripts/spine_clearance.py --odb $(MEASURE_TOP_ODB) \
		--report $(MEASURE_DIR)/spine_clearance/report.txt --nets $(MEASURE_DIR)/spine_clearance/nets.txt --check \
		> $(MEASURE_DIR)/spine_clearance/run.log 2>&1; \
	status=$$?; grep -v "^\[WARNING ORD-0039\]" $(MEASURE_DIR)/spine_clearance/run.log | tail -n 22; \
	[ $$status -eq 0 ] && grep -q "^SPINE CLEARANCE 0 violations" $(MEASURE_DIR)/spine_clearance/run.log
