# Taken while this file is read: a later include would change the last name.
ifndef SCAN_ROOT
SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
SCAN_BUILD ?= $(SCAN_ROOT)/build/scan
SCAN_THREADS ?= 2
SCAN_OPENROAD ?= openroad
SCAN_PYTHON ?= python3
SCAN_TESTS = $(SCAN_ROOT)/tests/scan
SCAN_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# NETLISTS
# The netlists are written from the placed databases, where the chains are
# stitched. SCAN_STAGE picks a later database (6_final for the lane), and
# SCAN_LANE_NETLIST and SCAN_TOP_NETLIST take a netlist directly.
SCAN_FLOW ?= $(SCAN_ROOT)/build/flow
SCAN_STAGE ?= 3_place
SCAN_LANE_BASE ?= $(SCAN_FLOW)/ime_lane
SCAN_TOP_BASE ?= $(SCAN_FLOW)/ime_top
SCAN_LANE_ODB ?= $(SCAN_LANE_BASE)/results/asap7/ime_lane/base/$(SCAN_STAGE).odb
SCAN_TOP_ODB ?= $(SCAN_TOP_BASE)/results/asap7/ime_top/base/$(SCAN_STAGE).odb
SCAN_LANE_REPORT ?= $(SCAN_LANE_BASE)/reports/asap7/ime_lane/base/scan_chains.rpt
SCAN_TOP_REPORT ?= $(SCAN_TOP_BASE)/reports/asap7/ime_top/base/scan_chains.rpt
SCAN_LANE_NETLIST ?= $(SCAN_BUILD)/netlists/ime_lane.v
SCAN_TOP_NETLIST ?= $(SCAN_BUILD)/netlists/ime_top.v

# Verilator builds several times faster without C++ optimization, which
# outweighs the slower runs.
SCAN_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN -j $(SCAN_THREADS) \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -I$(SCAN_TESTS)
SCAN_RUN = timeout 1200
SCAN_CHECK = $(SCAN_PYTHON) $(SCAN_TESTS)/scan_chains.py

# Shift past the longest reported chain, with 384 cycles to spare: the pattern
# must show 256 of them, which also bounds a chain that is too long. The
# reports' lockup latch lines are left out.
scan_shift_cycles = $$(awk '$$4 == "flops," {if ($$3 + 0 > longest) longest = $$3 + 0} END {print longest + 384}' $(1))

.PHONY: scan-lane scan-top scan-selftest

$(SCAN_BUILD)/netlists/ime_lane.v: $(SCAN_LANE_ODB)
	mkdir -p $(@D)
	SCAN_ODB=$< SCAN_VERILOG=$@ $(SCAN_OPENROAD) -no_splash -threads $(SCAN_THREADS) -exit \
		$(SCAN_TESTS)/write_netlist.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }

$(SCAN_BUILD)/netlists/ime_top.v: $(SCAN_TOP_ODB)
	mkdir -p $(@D)
	SCAN_ODB=$< SCAN_VERILOG=$@ $(SCAN_OPENROAD) -no_splash -threads $(SCAN_THREADS) -exit \
		$(SCAN_TESTS)/write_netlist.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }

$(SCAN_BUILD)/cells.v: $(SCAN_TESTS)/cell_models.py
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	mkdir -p $(@D)
	$(SCAN_PYTHON) $< --cells $(SCAN_CELLS) --output $@

# LANE
$(SCAN_BUILD)/lane/scan_lane_tb: $(SCAN_TESTS)/scan_lane_tb.sv $(SCAN_TESTS)/scan_steps.svh \
		$(SCAN_BUILD)/cells.v $(SCAN_LANE_NETLIST)
	mkdir -p $(@D)
	$(SCAN_VERILATOR) --top-module scan_lane_tb --Mdir $(@D)/obj -o ../scan_lane_tb \
		$(SCAN_TESTS)/scan_lane_tb.sv $(SCAN_BUILD)/cells.v $(SCAN_LANE_NETLIST) \
		> $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

# Runs A and B receive the same lines under different keys, run C other lines
# under a third key.
scan-lane: $(SCAN_BUILD)/lane/scan_lane_tb
	cd $(SCAN_BUILD)/lane && shift=$(call scan_shift_cycles,$(SCAN_LANE_REPORT)) && \
	$(SCAN_RUN) ./scan_lane_tb $(SCAN_LANE_A) +verilator+seed+11 +shift_cycles=$$shift > run_a.log 2>&1; \
	$(SCAN_RUN) ./scan_lane_tb $(SCAN_LANE_B) +verilator+seed+12 +shift_cycles=$$shift > run_b.log 2>&1; \
	$(SCAN_RUN) ./scan_lane_tb $(SCAN_LANE_C) +verilator+seed+13 +shift_cycles=$$shift > run_c.log 2>&1; \
	$(SCAN_CHECK) --netlist $(SCAN_LANE_NETLIST) --report $(SCAN_LANE_REPORT) --chain-list chains.txt \
		--run A=run_a.log --run B=run_b.log --run C=run_c.log \
		--same A:B:unload --same A:B:capture --same A:C:capture --received A:C:unload > check.log; \
	status=$$?; cat check.log; exit $$status

SCAN_LANE_A = +verilator+rand+reset+2 +key_seed=1 +data_seed=1
SCAN_LANE_B = +verilator+rand+reset+2 +key_seed=2 +cipher_seed=1 +data_seed=1
SCAN_LANE_C = +verilator+rand+reset+2 +key_seed=3 +data_seed=3

# TOP
$(SCAN_BUILD)/top/scan_top_tb: $(SCAN_TESTS)/scan_top_tb.sv $(SCAN_TESTS)/scan_steps.svh \
		$(SCAN_BUILD)/cells.v $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_ROOT)/macros/fakeregfile_128x64.sv
	mkdir -p $(@D)
	$(SCAN_VERILATOR) --top-module scan_top_tb --Mdir $(@D)/obj -o ../scan_top_tb \
		$(SCAN_TESTS)/scan_top_tb.sv $(SCAN_BUILD)/cells.v $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST) \
		$(SCAN_ROOT)/macros/fakeregfile_128x64.sv > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

# The two runs differ in bank contents, keys and power-up state, and run side
# by side.
scan-top: $(SCAN_BUILD)/top/scan_top_tb
	cd $(SCAN_BUILD)/top && shift=$(call scan_shift_cycles,$(SCAN_LANE_REPORT) $(SCAN_TOP_REPORT)) && \
	{ $(SCAN_RUN) ./scan_top_tb $(SCAN_TOP_1) +shift_cycles=$$shift > run_1.log 2>&1 & } && \
	$(SCAN_RUN) ./scan_top_tb $(SCAN_TOP_2) +shift_cycles=$$shift > run_2.log 2>&1; \
	wait; \
	$(SCAN_CHECK) --netlist $(SCAN_TOP_NETLIST) --report $(SCAN_TOP_REPORT) \
		--lane-netlist $(SCAN_LANE_NETLIST) --lane-report $(SCAN_LANE_REPORT) --chain-list chains.txt \
		--run 1=run_1.log --run 2=run_2.log --same 1:2:banks --same 1:2:unload --same 1:2:capture > check.log; \
	status=$$?; cat check.log; exit $$status

SCAN_TOP_1 = +verilator+rand+reset+2 +verilator+seed+21 +key_seed=1 +data_seed=1
SCAN_TOP_2 = +verilator+rand+reset+2 +verilator+seed+22 +key_seed=2 +data_seed=2

# SELF-TEST
# Each check must fail on a bad input: a lane chain stitched past one flop,
# a lane and a top chain with their lockup latch taken out, a lane scan_out
# gate whose chain tail pin is tied low, a lane that enters shift mode
# without its reset, a lane bench whose receive reset changes during a shift,
# and a top whose bank pairs no longer see test_mode. The target passes when
# all of them are caught.
SCAN_SELFTEST = $(SCAN_BUILD)/selftest

$(SCAN_SELFTEST)/ime_lane_skip.v: $(SCAN_LANE_NETLIST) $(SCAN_TESTS)/mutate_netlist.py
	mkdir -p $(@D)
	$(SCAN_PYTHON) $(SCAN_TESTS)/mutate_netlist.py $< $@ --skip-flop 0 1000

$(SCAN_SELFTEST)/ime_lane_no_lockup.v: $(SCAN_LANE_NETLIST) $(SCAN_TESTS)/mutate_netlist.py
	mkdir -p $(@D)
	$(SCAN_PYTHON) $(SCAN_TESTS)/mutate_netlist.py $< $@ --drop-lockup 0

$(SCAN_SELFTEST)/ime_lane_tied.v: $(SCAN_LANE_NETLIST) $(SCAN_TESTS)/mutate_netlist.py
	mkdir -p $(@D)
	$(SCAN_PYTHON) $(SCAN_TESTS)/mutate_netlist.py $< $@ --tie-gate-tail 1

# Chain 1's scan_out gate passes its tail whatever scan_en is.
$(SCAN_SELFTEST)/ime_lane_open.v: $(SCAN_LANE_NETLIST) $(SCAN_TESTS)/mutate_netlist.py
	mkdir -p $(@D)
	$(SCAN_PYTHON) $(SCAN_TESTS)/mutate_netlist.py $< $@ --tie-gate-enable 1

# The flow takes the smallest clock domain first, so the top's cfg_clk flops
# and their lockup latch lead chain 16.
$(SCAN_SELFTEST)/ime_top_no_lockup.v: $(SCAN_TOP_NETLIST) $(SCAN_TESTS)/mutate_netlist.py
	mkdir -p $(@D)
	$(SCAN_PYTHON) $(SCAN_TESTS)/mutate_netlist.py $< $@ --drop-lockup 16

$(SCAN_SELFTEST)/ime_top_free.v: $(SCAN_TOP_NETLIST) $(SCAN_TESTS)/mutate_netlist.py
	mkdir -p $(@D)
	$(SCAN_PYTHON) $(SCAN_TESTS)/mutate_netlist.py $< $@ --free-bank-reads u_bank_pair

scan-selftest: $(SCAN_BUILD)/lane/scan_lane_tb $(SCAN_SELFTEST)/ime_lane_skip.v $(SCAN_SELFTEST)/ime_lane_no_lockup.v \
		$(SCAN_SELFTEST)/ime_lane_tied.v $(SCAN_SELFTEST)/ime_lane_open.v $(SCAN_SELFTEST)/ime_top_no_lockup.v \
		$(SCAN_SELFTEST)/ime_top_free.v
	$(MAKE) -f $(SCAN_TESTS)/scan.mk --no-print-directory SCAN_BUILD=$(SCAN_SELFTEST)/skip \
		SCAN_LANE_NETLIST=$(SCAN_SELFTEST)/ime_lane_skip.v $(SCAN_SELFTEST)/skip/lane/scan_lane_tb
	cd $(SCAN_SELFTEST)/skip/lane && shift=$(call scan_shift_cycles,$(SCAN_LANE_REPORT)) && \
	$(SCAN_RUN) ./scan_lane_tb $(SCAN_LANE_A) +verilator+seed+11 +shift_cycles=$$shift > run_a.log 2>&1; \
	$(SCAN_CHECK) --netlist $(SCAN_SELFTEST)/ime_lane_skip.v --report $(SCAN_LANE_REPORT) \
		--run A=run_a.log > check.log; \
	status=$$?; grep FAIL check.log; test $$status -ne 0 && grep -q "FAIL A chain 0: measured" check.log
	cd $(SCAN_SELFTEST) && $(SCAN_CHECK) --netlist ime_lane_no_lockup.v --report $(SCAN_LANE_REPORT) > lane_no_lockup.log; \
	status=$$?; grep FAIL lane_no_lockup.log; test $$status -ne 0 && \
	grep -q "FAIL chain 0: .* 0 lockup latches on a change of clock root" lane_no_lockup.log
	$(MAKE) -f $(SCAN_TESTS)/scan.mk --no-print-directory SCAN_BUILD=$(SCAN_SELFTEST)/tied \
		SCAN_LANE_NETLIST=$(SCAN_SELFTEST)/ime_lane_tied.v $(SCAN_SELFTEST)/tied/lane/scan_lane_tb
	cd $(SCAN_SELFTEST)/tied/lane && shift=$(call scan_shift_cycles,$(SCAN_LANE_REPORT)) && \
	$(SCAN_RUN) ./scan_lane_tb $(SCAN_LANE_A) +verilator+seed+11 +shift_cycles=$$shift > run_a.log 2>&1; \
	$(SCAN_CHECK) --netlist $(SCAN_SELFTEST)/ime_lane_tied.v --report $(SCAN_LANE_REPORT) \
		--run A=run_a.log > check.log; \
	status=$$?; grep FAIL check.log; test $$status -ne 0 && grep -q "FAIL chain 1: netlist trace 0 flops" check.log && \
	grep -q "FAIL A chain 1: pattern found at no latency" check.log
	$(MAKE) -f $(SCAN_TESTS)/scan.mk --no-print-directory SCAN_BUILD=$(SCAN_SELFTEST)/open \
		SCAN_LANE_NETLIST=$(SCAN_SELFTEST)/ime_lane_open.v $(SCAN_SELFTEST)/open/lane/scan_lane_tb
	cd $(SCAN_SELFTEST)/open/lane && shift=$(call scan_shift_cycles,$(SCAN_LANE_REPORT)) && \
	$(SCAN_RUN) ./scan_lane_tb $(SCAN_LANE_A) +verilator+seed+11 +shift_cycles=$$shift > run_a.log 2>&1; \
	grep "CHECK FAIL" run_a.log | head -2; grep -q "CHECK FAIL .*scan_out 1. with scan_en 0" run_a.log
	cd $(SCAN_SELFTEST) && $(SCAN_CHECK) --netlist ime_top_no_lockup.v --report $(SCAN_TOP_REPORT) \
		--lane-netlist $(SCAN_LANE_NETLIST) --lane-report $(SCAN_LANE_REPORT) > top_no_lockup.log; \
	status=$$?; grep FAIL top_no_lockup.log; test $$status -ne 0 && \
	grep -q "FAIL chain 16: .* 0 lockup latches on a change of clock root" top_no_lockup.log
	mkdir -p $(SCAN_SELFTEST)/no_reset
	cd $(SCAN_SELFTEST)/no_reset && shift=$(call scan_shift_cycles,$(SCAN_LANE_REPORT)) && \
	$(SCAN_RUN) $(SCAN_BUILD)/lane/scan_lane_tb $(SCAN_LANE_A) +skip_reset +verilator+seed+11 +shift_cycles=$$shift > run_a.log 2>&1; \
	$(SCAN_RUN) $(SCAN_BUILD)/lane/scan_lane_tb $(SCAN_LANE_B) +skip_reset +verilator+seed+12 +shift_cycles=$$shift > run_b.log 2>&1; \
	$(SCAN_CHECK) --netlist $(SCAN_LANE_NETLIST) --report $(SCAN_LANE_REPORT) \
		--run A=run_a.log --run B=run_b.log --same A:B:unload > check.log; \
	status=$$?; grep -A12 "FAIL A against B" check.log; test $$status -ne 0 && grep -q "FAIL A against B unload" check.log
	mkdir -p $(SCAN_SELFTEST)/reset_in_shift
	cd $(SCAN_SELFTEST)/reset_in_shift && shift=$(call scan_shift_cycles,$(SCAN_LANE_REPORT)) && \
	$(SCAN_RUN) $(SCAN_BUILD)/lane/scan_lane_tb $(SCAN_LANE_A) +reset_in_shift +verilator+seed+11 +shift_cycles=$$shift > run_a.log 2>&1; \
	grep "CHECK FAIL" run_a.log | head -4; grep -q "CHECK FAIL .*resets static through shift flush" run_a.log
	$(MAKE) -f $(SCAN_TESTS)/scan.mk --no-print-directory SCAN_BUILD=$(SCAN_SELFTEST)/free \
		SCAN_LANE_NETLIST=$(SCAN_LANE_NETLIST) SCAN_TOP_NETLIST=$(SCAN_SELFTEST)/ime_top_free.v \
		$(SCAN_SELFTEST)/free/top/scan_top_tb
	cd $(SCAN_SELFTEST)/free/top && shift=$(call scan_shift_cycles,$(SCAN_LANE_REPORT) $(SCAN_TOP_REPORT)) && \
	{ $(SCAN_RUN) ./scan_top_tb $(SCAN_TOP_1) +shift_cycles=$$shift > run_1.log 2>&1 & } && \
	$(SCAN_RUN) ./scan_top_tb $(SCAN_TOP_2) +shift_cycles=$$shift > run_2.log 2>&1; \
	wait; \
	$(SCAN_CHECK) --netlist $(SCAN_SELFTEST)/ime_top_free.v --report $(SCAN_TOP_REPORT) \
		--lane-netlist $(SCAN_LANE_NETLIST) --lane-report $(SCAN_LANE_REPORT) \
		--run 1=run_1.log --run 2=run_2.log --same 1:2:banks > check.log; \
	status=$$?; grep -A12 "FAIL 1 against 2" check.log; test $$status -ne 0 && grep -q "FAIL 1 against 2 banks" check.log
