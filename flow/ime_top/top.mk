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
# When the repair on the global routes stops on a fault of the global router
# (post_grt.tcl), the database that it left (5_1_grt_repair_stopped.odb, the
# repair's cells legalized) is routed again by the same flow step in a
# session of its own, with results, logs and reports under grt_resume_N:
# with the repair once more for TOP_GRT_REPAIR_RETRIES sessions, since a new
# session starts the router afresh on the partly repaired design, and then
# without it. The last session's database, constraints and guides take the
# places of the step's own. Any other failure fails the stage; slew and
# setup that a session without the repair leaves are repaired on the routed
# top by the routed ECO stage.
TOP_GRT_REPAIR_RETRIES ?= 2
TOP_GRT_RESUME = $(TOP_WORK)/results/asap7/ime_top/grt_resume
top-grt:
	rm -rf $(TOP_RESULTS)/5_1_grt_repair_stopped.odb $(TOP_RESULTS)/5_1_grt_repair_stopped.txt $(TOP_GRT_RESUME)_*
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-5_1_grt || { \
		stopped=$(TOP_RESULTS); \
		for attempt in $$(seq 1 $$(( $(TOP_GRT_REPAIR_RETRIES) + 1 ))); do \
			test -f $$stopped/5_1_grt_repair_stopped.txt || exit 1; \
			repair=$$(( attempt <= $(TOP_GRT_REPAIR_RETRIES) )); \
			echo "top-grt: the repair on the global routes stopped ($$(cat $$stopped/5_1_grt_repair_stopped.txt));" \
				"session $$attempt routes its database again, repair $$repair"; \
			resume=$(TOP_GRT_RESUME)_$$attempt; \
			mkdir -p $$resume && \
			ln -s $$stopped/5_1_grt_repair_stopped.odb $$resume/4_cts.odb && \
			ln -s $(TOP_RESULTS)/4_cts.sdc $$resume/4_cts.sdc || exit 1; \
			if $(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' GRT_REPAIR=$$repair RESULTS_DIR=$$resume \
				LOG_DIR=$(TOP_WORK)/logs/asap7/ime_top/grt_resume_$$attempt \
				REPORTS_DIR=$(TOP_WORK)/reports/asap7/ime_top/grt_resume_$$attempt do-5_1_grt; then \
				cp $$resume/5_1_grt.odb $$resume/5_1_grt.sdc $$resume/route.guide $(TOP_RESULTS)/ && exit 0; \
				exit 1; \
			fi; \
			stopped=$$resume; \
		done; \
		exit 1; }

top-route:
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ROUTED ECO STAGE
# One stage on the routed top, with one detailed route at its end: the tap
# balance (tap_balance.tcl), then a repair round (slew, then hold) under
# each mode's constraints in ECO_MODES (eco.tcl), each round in a session of
# its own, starting from the database that the step before it left. Each
# step reads the SPEF in ECO_SPEF, extracted from the routing in place; a
# later round drops the nets that an earlier step stripped from its copy and
# times them from placement. The router then draws every net without wires,
# and the spine clearance check (scripts/spine_clearance.py) reads the
# routing at its drawn widths: the nets that it names are drawn again under
# a wider spacing on the spine's layers, for at most ECO_CLEAR_ROUNDS rounds,
# and the stage fails while any net stays too near the spine.
# The flow extracts without cut resistance (the technology LEF gives none),
# and its extraction of the routed top showed no slew over the limit, so
# ECO_SPEF can name a sign-off run's parasitics/SS.spef instead. The stage
# refuses a SPEF older than the routing. The shift round goes before the
# func round, because its hold buffers are weighed against shift setup only,
# and the func round's report then shows what they cost. The first routing
# is kept aside as 5_2_route_pre_eco.odb.
ECO_SPEF ?= $(TOP_RESULTS)/6_final.spef
ECO_MODES ?= shift func
ECO_TAP_BALANCE ?= 1

# Only nets with a pin on a new, resized or moved cell lose their wires.
# ECO_STRIP_NEIGHBOURS = 1 strips every net of the cells beside them too.
ECO_STRIP_NEIGHBOURS ?= 0

# The detailed route takes about 25 GB, so it waits until 32 GB are free on
# the shared machine.
ECO_ROUTE_MEMORY_GB ?= 32

# TAP BALANCE
# The spine buffers take their SLVT flavour (same footprint and pins, so no
# wire changes), and every branch below the spine whose earliest register
# lies more than CLOCK_TRIM_SKEW ps before the latest register of all gets
# one buffer after its branch buffer, from CLOCK_TRIM_CELLS (tap_balance.tcl).
# A lane's registers are read from its pin and the lane's own measured
# spread at the slow corner (make measure-lane CORNER=slow).
CLOCK_TRIM_SKEW  ?= 85
CLOCK_TRIM_CELLS ?= $(foreach vt,SL L R,$(foreach size,BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f,$(size)_ASAP7_75t_$(vt)))
TAP_LANE_FIGURES ?= $(MEASURE_DIR)/ime_lane_6_final/figures_slow.tcl
TAP_BALANCE = PROJECT_ROOT=$(PROJECT_ROOT) RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_WORK)/reports/asap7/ime_top/base \
	WORK_HOME=$(TOP_WORK) LANE_VIEWS=$(LANE_VIEWS) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	CLOCK_SPINE_VT=SL CLOCK_TRIM_SKEW=$(CLOCK_TRIM_SKEW) CLOCK_TRIM_CELLS='$(CLOCK_TRIM_CELLS)' \
	CLOCK_LANE_FIGURES=$(TAP_LANE_FIGURES) CLOCK_BALANCE_TOLERANCE=5 CLOCK_PIN_SLEW_STRIP=55

# ECO_STRIP_NETS names a file of nets whose wires the route step strips as
# well (for example the nets that a sign-off run's routing check named).
ECO_STRIP_NETS ?=
ECO_SESSION = PROJECT_ROOT=$(PROJECT_ROOT) RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_WORK)/reports/asap7/ime_top/base \
	WORK_HOME=$(TOP_WORK) LANE_VIEWS=$(LANE_VIEWS) DONT_USE_CELLS='$(DONT_USE_CELLS)' PYTHON=$(PYTHON) \
	ECO_STRIP_NEIGHBOURS=$(ECO_STRIP_NEIGHBOURS) ECO_STRIP_NETS=$(ECO_STRIP_NETS)

top-eco:
	test $(ECO_SPEF) -nt $(TOP_RESULTS)/5_2_route.odb
	test $(ECO_TAP_BALANCE) = 0 || test -f $(TAP_LANE_FIGURES)
	test -f $(TOP_RESULTS)/5_2_route_pre_eco.odb || cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_pre_eco.odb
	rm -f $(TOP_RESULTS)/5_2_route_eco_placed.odb $(TOP_RESULTS)/5_2_route_eco.guide
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_eco_source.odb
	cp $(ECO_SPEF) $(TOP_RESULTS)/5_2_route_eco_source.spef
	mkdir -p $(TOP_WORK)/reports/asap7/ime_top/base
	if [ $(ECO_TAP_BALANCE) = 1 ]; then \
		cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_tap_source.odb && \
		cp $(ECO_SPEF) $(TOP_RESULTS)/5_2_route_tap_source.spef && \
		$(TAP_BALANCE) $(OPENROAD) -no_splash -threads $(NUM_CORES) -exit flow/ime_top/tap_balance.tcl \
			> $(TOP_WORK)/tap_balance.log 2>&1 && \
		cp $(TOP_RESULTS)/5_2_route_eco_placed.odb $(TOP_RESULTS)/5_2_route_eco_source.odb || exit 1; \
	fi
	for mode in $(ECO_MODES); do \
		$(ECO_SESSION) ECO_MODE=$$mode $(OPENROAD) -no_splash -threads $(NUM_CORES) -exit flow/ime_top/eco.tcl \
			> $(TOP_WORK)/eco_$$mode.log 2>&1 && \
		cp $(TOP_RESULTS)/5_2_route_eco_placed.odb $(TOP_RESULTS)/5_2_route_eco_source.odb || exit 1; \
	done
	test -f $(TOP_RESULTS)/5_2_route_eco_placed.odb
	while [ $$(awk '/MemAvailable/ {print int($$2 / 1048576)}' /proc/meminfo) -lt $(ECO_ROUTE_MEMORY_GB) ]; do \
		echo "top-eco: waiting for $(ECO_ROUTE_MEMORY_GB) GB of free memory"; sleep 60; \
	done
	$(ECO_SESSION) ECO_STEP=route $(OPENROAD) -no_splash -threads $(NUM_CORES) -exit flow/ime_top/eco.tcl \
		> $(TOP_WORK)/eco_route.log 2>&1
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-5_3_fillcell do-5_route do-5_route.sdc

# THRESHOLD ECO
# The last setup misses, by cells of the same footprint only, on the routed
# database and the SPEF extracted from it (eco_vt.tcl); no wire changes, so
# fill, the route stage's outputs and top-final follow without a route.
ECO_VT_MARGIN ?= 10
top-eco-vt:
	test $(ECO_SPEF) -nt $(TOP_RESULTS)/5_2_route.odb
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_pre_vt.odb
	PROJECT_ROOT=$(PROJECT_ROOT) RESULTS_DIR=$(TOP_RESULTS) LANE_VIEWS=$(LANE_VIEWS) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
		ECO_SPEF=$(ECO_SPEF) ECO_VT_MARGIN=$(ECO_VT_MARGIN) \
		$(OPENROAD) -no_splash -threads $(NUM_CORES) -exit flow/ime_top/eco_vt.tcl > $(TOP_WORK)/eco_vt.log 2>&1
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-5_3_fillcell do-5_route do-5_route.sdc

# ROUTED WIRE ECO
# Nets drawn again on the routed database (5_2_route.odb) by a committed
# edit list (ECO_WIRE_EDITS, see eco_wire.tcl and scripts/eco_wire.py), for
# a last violation that the router reports clean; then fill and the route
# stage's outputs, for top-final. The routing before it is kept as
# 5_2_route_pre_wire.odb.
ECO_WIRE_EDITS ?=
top-eco-wire:
	test -n "$(ECO_WIRE_EDITS)" && test -f $(ECO_WIRE_EDITS)
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_pre_wire.odb
	RESULTS_DIR=$(TOP_RESULTS) ECO_WIRE_STEP=dump \
		$(OPENROAD) -no_splash -threads $(NUM_CORES) -exit flow/ime_top/eco_wire.tcl > $(TOP_WORK)/eco_wire_dump.log 2>&1
	$(PYTHON) scripts/eco_wire.py --def $(TOP_RESULTS)/5_2_route_wire_source.def --edits $(ECO_WIRE_EDITS) \
		--out $(TOP_RESULTS)/5_2_route_wire.def --nets $(TOP_RESULTS)/5_2_route_wire_nets.txt
	RESULTS_DIR=$(TOP_RESULTS) ECO_WIRE_STEP=apply ECO_WIRE_DEF=$(TOP_RESULTS)/5_2_route_wire.def \
		ECO_WIRE_NETS=$(TOP_RESULTS)/5_2_route_wire_nets.txt \
		$(OPENROAD) -no_splash -threads $(NUM_CORES) -exit flow/ime_top/eco_wire.tcl > $(TOP_WORK)/eco_wire_apply.log 2>&1
	grep "FLW-0972" $(TOP_WORK)/eco_wire_apply.log
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-5_3_fillcell do-5_route do-5_route.sdc

# Fill and the route stage's outputs, after a route step of top-eco run on
# its own (ECO_STEP=route).
top-fill:
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-5_3_fillcell do-5_route do-5_route.sdc

# Each tap's arrival at its lane pin and its slew, at every corner, on the
# final database's extracted wires.
top-tap-report:
	for corner in slow typical fast; do \
		$(TAP_BALANCE) TAP_STEP=report TAP_CORNER=$$corner TAP_DATABASE=$(TOP_RESULTS)/6_final.odb \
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
