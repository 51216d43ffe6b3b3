# Testbench runs in Verilator and in Poppy

BENCH_TOP = lce_tb
BENCH_RUNS ?= workload resets reset_offsets crc lookups aborts wrap axi errors csr_passthru
BENCH_RANDOM_START_RUNS ?= resets reset_offsets
BENCH_SEED ?= 1
BENCH_PERIOD ?= 0.851
BENCH_DIR ?= build/tb
BENCH_JOBS ?= 2
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS = $(wildcard rtl/models/*.v)
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES = $(BENCH_CELLS) $(BENCH_MODELS) $(BENCH_RTL) tb/lce_tb.sv
BENCH_PROGRAM = $(BENCH_DIR)/obj/bench
# Four states by default; --x-initial 0 starts every register at zero instead
BENCH_POPPY_FLAGS ?=

.PHONY: bench bench-poppy bench-random-start

# Build as the sign-off command does: Verilator with timing, registers from zero
$(BENCH_PROGRAM): $(BENCH_SOURCES) tb/lce_tb_tests.svh design.json
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	    -Itb --top-module $(BENCH_TOP) -j $(BENCH_JOBS) --Mdir $(BENCH_DIR)/obj -o bench \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# Every run in Verilator, with its processor time
bench: $(BENCH_PROGRAM)
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	    $(BENCH_PROGRAM) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	    seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(BENCH_DIR)/$$run.log); \
	    verdict=$$(grep -v '^- \|^FIGURE ' $(BENCH_DIR)/$$run.log | grep -v '^ *$$' | tail -1); \
	    [ "$$verdict" = "BENCH PASS" ] || verdict=$$(grep -m1 'BENCH FAIL' $(BENCH_DIR)/$$run.log || echo "no verdict"); \
	    figure=$$(grep '^FIGURE ' $(BENCH_DIR)/$$run.log); \
	    printf '%-14s %6s s  %s %s\n' $$run "$${seconds:--}" "$$verdict" "$$figure"; \
	    total=$$(echo "$$total + $${seconds:-0}" | bc); \
	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "$$failed failed, $$total s in all"; [ $$failed -eq 0 ]

# Every run in Poppy
bench-poppy:
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' +incdir+tb $(BENCH_SOURCES) > $(BENCH_DIR)/poppy/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    poppy sim -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) $(BENCH_POPPY_FLAGS) \
	        +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy/$$run.log 2>&1; \
	    code=$$?; \
	    verdict=$$(grep -v '^FIGURE ' $(BENCH_DIR)/poppy/$$run.log | grep 'BENCH ' | tail -1); \
	    printf '%-14s %-10s exit %s\n' $$run "$$verdict" $$code; \
	    [ "$$verdict" = "BENCH PASS" ] && [ $$code -eq 0 ] || failed=$$((failed + 1)); \
	done; \
	echo "$$failed failed"; [ $$failed -eq 0 ]

# Reset runs from a random start state of every register, three starts in each simulator
bench-random-start: $(BENCH_PROGRAM)
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' +incdir+tb $(BENCH_SOURCES) > $(BENCH_DIR)/poppy/files.f
	@failed=0; \
	for run in $(BENCH_RANDOM_START_RUNS); do \
	    for start in 1 2 3; do \
	        $(BENCH_PROGRAM) +verilator+rand+reset+2 +verilator+seed+$$start +test=$$run +seed=$(BENCH_SEED) \
	            +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.random$$start.log 2>&1; \
	        verdict=$$(grep 'BENCH ' $(BENCH_DIR)/$$run.random$$start.log | tail -1); \
	        printf '%-14s verilator start %s  %s\n' $$run $$start "$$verdict"; \
	        [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	        poppy sim -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	            --two-state=random:$$start --two-state-module lce \
	            +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy/$$run.random$$start.log 2>&1; \
	        verdict=$$(grep 'BENCH ' $(BENCH_DIR)/poppy/$$run.random$$start.log | tail -1); \
	        printf '%-14s poppy start %s      %s\n' $$run $$start "$$verdict"; \
	        [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	    done; \
	done; \
	echo "$$failed failed"; [ $$failed -eq 0 ]
