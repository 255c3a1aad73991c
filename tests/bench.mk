# Taken while this file is read: a later include would change the last name.
ifndef BENCH_ROOT
BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
BENCH_BUILD ?= $(BENCH_ROOT)/build/bench
BENCH_THREADS ?= 4
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

BENCH_RTL = $(sort $(wildcard $(BENCH_ROOT)/rtl/*.sv)) $(BENCH_ROOT)/macros/fakeregfile_128x64.sv
BENCH_FILES = $(BENCH_ROOT)/tb/ime_tb_aes.sv $(BENCH_ROOT)/tb/ime_tb.sv
BENCH_CELL_MODELS = \
	$(BENCH_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(BENCH_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(BENCH_CELLS)/asap7sc7p5t_OA_RVT_TT_201020.v \
	$(BENCH_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(BENCH_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# One entry per run: test name and seed
BENCH_RUNS = workload:1 latency:2 ordering:3 failures:4 backpressure:5 key_commit:6 \
	rx_reset:7 core_reset:8 cfg_reset:9 all_resets:10 overflow:11 random:12

.PHONY: bench four_state

$(BENCH_BUILD)/ime_tb: $(BENCH_FILES) $(BENCH_RTL)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN -j $(BENCH_THREADS) \
		--top-module ime_tb --Mdir $(BENCH_BUILD)/obj -o ../ime_tb \
		$(BENCH_CELL_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
		|| { tail -40 $(BENCH_BUILD)/build.log; exit 1; }

# Every run is judged by its last line that is not a Verilator note, so a crash,
# a watchdog or a missing line fails it.
bench: $(BENCH_BUILD)/ime_tb
	@cd $(BENCH_ROOT); failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
		test=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_BUILD)/$$test.log; \
		start=$$(date +%s.%N); \
		timeout 120 $(BENCH_BUILD)/ime_tb +test=$$test +seed=$$seed +period_ns=1 > $$log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
			printf '%-14s PASS %6.2f s\n' $$test $$seconds; \
		else \
			printf '%-14s FAIL %6.2f s  %s\n' $$test $$seconds "$$(grep -m 1 -e 'BENCH ERROR' -e 'BENCH FAIL' -e '%Error' $$log)"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	printf 'all runs %.2f s, %d failed\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc) $$failed; \
	grep -h '^FIGURE' $(BENCH_BUILD)/*.log; \
	test $$failed -eq 0

four_state:
	FOUR_STATE_BUILD=$(BENCH_ROOT)/build/four_state $(BENCH_ROOT)/tests/four_state/run.sh
