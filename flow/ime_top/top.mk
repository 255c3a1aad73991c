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

top-cts:
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-cts

# Global routing is judged on its own before the detailed route starts.
top-grt:
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-5_1_grt

top-route:
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# A repair round (slew, then hold) on the routed top, under one mode's
# constraints (ECO_MODE: func or shift). Each round starts from the routing in
# place and the SPEF in ECO_SPEF, and the first routing is kept aside. The
# flow extracts without cut resistance (the technology LEF gives none), and its
# extraction of the routed top showed no slew over the limit, so ECO_SPEF can
# name a sign-off run's parasitics/SS.spef instead. A round refuses a SPEF
# older than the routing, which must be extracted again (top-final or a
# sign-off run) between rounds. The shift round goes first, because its hold
# buffers are weighed against shift setup only, and the func round's report
# then shows what they cost.
ECO_SPEF ?= $(TOP_RESULTS)/6_final.spef
ECO_MODE ?= shift

# Only nets with a pin on a new, resized or moved cell lose their wires.
# ECO_STRIP_NEIGHBOURS = 1 strips every net of the cells beside them too.
ECO_STRIP_NEIGHBOURS ?= 0

# The detailed route takes about 25 GB, so it waits until 32 GB are free on
# the shared machine.
ECO_ROUTE_MEMORY_GB ?= 32
top-eco:
	test $(ECO_SPEF) -nt $(TOP_RESULTS)/5_2_route.odb
	test -f $(TOP_RESULTS)/5_2_route_pre_eco.odb || cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_pre_eco.odb
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_eco_source.odb
	cp $(ECO_SPEF) $(TOP_RESULTS)/5_2_route_eco_source.spef
	mkdir -p $(TOP_WORK)/reports/asap7/ime_top/base
	PROJECT_ROOT=$(PROJECT_ROOT) RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_WORK)/reports/asap7/ime_top/base \
		WORK_HOME=$(TOP_WORK) LANE_VIEWS=$(LANE_VIEWS) ECO_MODE=$(ECO_MODE) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
		ECO_STRIP_NEIGHBOURS=$(ECO_STRIP_NEIGHBOURS) \
		$(OPENROAD) -no_splash -threads $(NUM_CORES) -exit flow/ime_top/eco.tcl > $(TOP_WORK)/eco_$(ECO_MODE).log 2>&1
	while [ $$(awk '/MemAvailable/ {print int($$2 / 1048576)}' /proc/meminfo) -lt $(ECO_ROUTE_MEMORY_GB) ]; do \
		echo "top-eco: waiting for $(ECO_ROUTE_MEMORY_GB) GB of free memory"; sleep 60; \
	done
	PROJECT_ROOT=$(PROJECT_ROOT) RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_WORK)/reports/asap7/ime_top/base ECO_STEP=route \
		$(OPENROAD) -no_splash -threads $(NUM_CORES) -exit flow/ime_top/eco.tcl > $(TOP_WORK)/eco_$(ECO_MODE)_route.log 2>&1
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-5_3_fillcell do-5_route do-5_route.sdc

# A tap balance on the routed top, after routing or after an ECO round: each
# tap earlier than the latest at its lane pin gets delay and a new size
# (tap_balance.tcl), rerouted as in an ECO round, then every corner is
# reported on newly extracted wires. TAP_SPEF names parasitics extracted
# from the routing in place.
TAP_SPEF ?= $(TOP_RESULTS)/6_final.spef
TAP_SIZES ?= BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L
TAP_BALANCE = PROJECT_ROOT=$(PROJECT_ROOT) RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_WORK)/reports/asap7/ime_top/base \
	WORK_HOME=$(TOP_WORK) LANE_VIEWS=$(LANE_VIEWS) DONT_USE_CELLS='$(DONT_USE_CELLS)' CLOCK_TAP_SIZES='$(TAP_SIZES)' \
	CLOCK_DELAY_BUFFER=BUFx4_ASAP7_75t_L CLOCK_BALANCE_TOLERANCE=5
top-tap-balance:
	test $(TAP_SPEF) -nt $(TOP_RESULTS)/5_2_route.odb
	test -f $(TOP_RESULTS)/5_2_route_pre_tap.odb || cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_pre_tap.odb
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_tap_source.odb
	cp $(TAP_SPEF) $(TOP_RESULTS)/5_2_route_tap_source.spef
	mkdir -p $(TOP_WORK)/reports/asap7/ime_top/base
	$(TAP_BALANCE) $(OPENROAD) -no_splash -threads $(NUM_CORES) -exit flow/ime_top/tap_balance.tcl > $(TOP_WORK)/tap_balance.log 2>&1
	while [ $$(awk '/MemAvailable/ {print int($$2 / 1048576)}' /proc/meminfo) -lt $(ECO_ROUTE_MEMORY_GB) ]; do \
		echo "top-tap-balance: waiting for $(ECO_ROUTE_MEMORY_GB) GB of free memory"; sleep 60; \
	done
	PROJECT_ROOT=$(PROJECT_ROOT) RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_WORK)/reports/asap7/ime_top/base ECO_STEP=route \
		$(OPENROAD) -no_splash -threads $(NUM_CORES) -exit flow/ime_top/eco.tcl > $(TOP_WORK)/tap_balance_route.log 2>&1
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-5_3_fillcell do-5_route do-5_route.sdc
	for corner in slow typical fast; do \
		$(TAP_BALANCE) TAP_STEP=report TAP_CORNER=$$corner TAP_DATABASE=$(TOP_RESULTS)/5_route.odb \
			$(OPENROAD) -no_splash -threads $(NUM_CORES) -exit flow/ime_top/tap_balance.tcl \
			> $(TOP_WORK)/tap_report_$$corner.log 2>&1 || exit 1; \
		grep "^TAP" $(TOP_WORK)/tap_report_$$corner.log; \
	done

top-final:
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-finish do-gds

# STAGE names the database (3_place, 4_cts, 5_1_grt, 5_route, 6_final); each
# mode and corner is timed in a session of its own.
STAGE ?= 3_place
top-timing:
	for mode in func shift; do \
		for corner in slow fast; do \
			PROJECT_ROOT=$(PROJECT_ROOT) LANE_VIEWS=$(LANE_VIEWS) RESULTS_DIR=$(TOP_RESULTS) \
				STAGE=$(STAGE) MODE=$$mode CORNER=$$corner \
				$(OPENROAD) -no_splash -threads $(NUM_CORES) -exit flow/ime_top/report_stage.tcl \
				> $(TOP_WORK)/timing_$(STAGE)_$${mode}_$$corner.log || exit 1; \
			grep -E "worst slack|tns setup|insertion" $(TOP_WORK)/timing_$(STAGE)_$${mode}_$$corner.log; \
		done; \
	done

top-check:
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --level ime_top \
		--results $(TOP_RESULTS) --config flow/ime_top/config.mk $(TOP_WORK)/outline.mk

top-clean:
	rm -rf $(TOP_WORK)
