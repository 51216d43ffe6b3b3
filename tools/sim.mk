# Testbench runs in Verilator and in Poppy

BENCH_TOP = lce_tb
BENCH_RUNS ?= workload resets reset_offsets crc lookups aborts wrap axi errors csr_passthru full_ring ingest_rate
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

.PHONY: bench bench-four-state bench-random-start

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

# Every run in Poppy, in four states: no control output may be unknown after reset
bench-four-state:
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

# Rate bench: one engine each at one, two, three and four partitions, built apart because
# the sign-off bench may not set parameters. Every rate must reach 99% of its goal,
# or stand in the pending list as a miss.
RATES_DIR ?= build/rates
RATES_TOP = lce_rates_tb
RATES_PROGRAM = $(RATES_DIR)/obj/rates
RATES_SOURCES = $(BENCH_CELLS) $(BENCH_MODELS) $(BENCH_RTL) tests/rates/lce_rates_tb.sv

.PHONY: bench-rates bench-rates-pairs

$(RATES_PROGRAM): $(RATES_SOURCES) design.json
	@mkdir -p $(RATES_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	    --top-module $(RATES_TOP) -j $(BENCH_JOBS) --Mdir $(RATES_DIR)/obj -o rates \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(RATES_SOURCES) > $(RATES_DIR)/build.log 2>&1 \
	    || { tail -20 $(RATES_DIR)/build.log; exit 1; }

bench-rates: $(RATES_PROGRAM)
	@$(RATES_PROGRAM) > $(RATES_DIR)/rates.log 2>&1; \
	grep '^P=\|^BENCH ' $(RATES_DIR)/rates.log; \
	seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(RATES_DIR)/rates.log); \
	echo "$${seconds:--} s, log in $(RATES_DIR)/rates.log"; \
	python3 scripts/check_rates $(RATES_DIR)/rates.log signoff/pending

# Every pair of record lengths from 1 to 8 at one to four partitions, in shards side by
# side from the one program. Each shard's log is checked on its own, so a shard that
# stopped short fails for want of its verdict.
RATES_PAIR_SHARDS ?= 4

bench-rates-pairs: $(RATES_PROGRAM)
	@echo "bench-rates-pairs: $(RATES_PAIR_SHARDS) shards side by side, logs in $(RATES_DIR)/pairs*.log"; \
	pids=""; \
	for shard in $$(seq 0 $$(($(RATES_PAIR_SHARDS) - 1))); do \
	    $(RATES_PROGRAM) +pairs +pairs_shard=$$shard +pairs_shards=$(RATES_PAIR_SHARDS) \
	        > $(RATES_DIR)/pairs$$shard.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	failed=0; shard=0; \
	for pid in $$pids; do \
	    wait $$pid; code=$$?; \
	    log=$(RATES_DIR)/pairs$$shard.log; \
	    seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	    echo "Shard $$shard: exit $$code, $${seconds:--} s"; \
	    grep '^P=\|^BENCH ' $$log; \
	    python3 scripts/check_rates $$log signoff/pending && [ $$code -eq 0 ] || failed=$$((failed + 1)); \
	    shard=$$((shard + 1)); \
	done; \
	echo "bench-rates-pairs: $$failed of $(RATES_PAIR_SHARDS) shards failed"; [ $$failed -eq 0 ]

# Scan shift simulation of the routed netlist, written anew on every run
SCAN_DEF ?= $(BUILD)/flow/$(VARIANT)/final.def
SCAN_CHAIN_LIST ?= $(BUILD)/flow/$(VARIANT)/scan_chains.tsv
SCAN_SIM_DIR ?= $(BUILD)/scan-sim/$(VARIANT)
SCAN_SIM_SEED ?= 1
SCAN_SIM_THREADS ?= 4
SCAN_SIM_TOP = lce_scan_tb
SCAN_SIM_NETLIST = $(SCAN_SIM_DIR)/lce.v
SCAN_SIM_CELLS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v))
SCAN_SIM_SOURCES = $(SCAN_SIM_CELLS) $(BENCH_MODELS) $(SCAN_SIM_NETLIST) tests/scan/lce_scan_tb.sv

.PHONY: scan-sim scan-sim-case $(SCAN_SIM_NETLIST)

# Run both in bash, whose pipefail keeps the simulator's exit code through tee
scan-sim scan-sim-case: SHELL = /bin/bash

$(SCAN_SIM_NETLIST): $(SCAN_DEF) scripts/layout_netlist.tcl flow/config.tcl
	@mkdir -p $(SCAN_SIM_DIR)
	@echo "Writing $@ from $(SCAN_DEF)"
	@FLOW_DIR=$(abspath $(FLOW_DIR)) NETLIST=$(abspath $(NETLIST)) FLOW_SDC=$(FUNC_SDC) \
	    LAYOUT_DEF=$(SCAN_DEF) LAYOUT_NETLIST=$@ LAYOUT_RVT_TWINS=1 \
	    openroad -no_init -no_splash -exit scripts/layout_netlist.tcl > $(SCAN_SIM_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(SCAN_SIM_DIR)/netlist.log; rm -f $@; exit 1; }
	@grep -v '^\[INFO' $(SCAN_SIM_DIR)/netlist.log

# Shift through every chain of list $(1), run named $(2), in four states from unknown flops
define scan_shift
	set -o pipefail; \
	$(PYTHON) scripts/scan_chain_data $(1) $(SCAN_SIM_DIR)/$(2).txt \
	&& printf '%s\n' $(SCAN_SIM_SOURCES) > $(SCAN_SIM_DIR)/files.f \
	&& $(SIMULATE) -f $(SCAN_SIM_DIR)/files.f --top $(SCAN_SIM_TOP) --seed $(SCAN_SIM_SEED) \
	    --threads $(SCAN_SIM_THREADS) -nospecify +chains=$(SCAN_SIM_DIR)/$(2).txt +seed=$(SCAN_SIM_SEED) \
	    2>&1 | tee $(SCAN_SIM_DIR)/$(2).log
endef

scan-sim: $(SCAN_SIM_NETLIST)
	@$(call scan_shift,$(SCAN_CHAIN_LIST),scan); code=$$?; \
	if [ $$code -eq 0 ] && grep -qx 'SCAN PASS' $(SCAN_SIM_DIR)/scan.log; then \
	    echo "scan-sim: every chain of $(SCAN_CHAIN_LIST) shifts as listed"; \
	else echo "scan-sim: failed on $(SCAN_CHAIN_LIST) (exit $$code), see $(SCAN_SIM_DIR)/scan.log"; exit 1; fi

# The simulation must fail on a chain list with one length and one inversion count off by one
scan-sim-case: $(SCAN_SIM_NETLIST)
	@awk -f tests/cases/scan_sim_bad.awk $(SCAN_CHAIN_LIST) > $(SCAN_SIM_DIR)/scan_chains_bad.tsv
	@edits=$$(diff $(SCAN_CHAIN_LIST) $(SCAN_SIM_DIR)/scan_chains_bad.tsv | grep -c '^>'); \
	if [ $$edits -ne 2 ]; then \
	    echo "scan-sim-case: the edit changed $$edits chains of $(SCAN_CHAIN_LIST), not 2"; exit 1; fi
	@$(call scan_shift,$(SCAN_SIM_DIR)/scan_chains_bad.tsv,scan_bad); \
	if grep -q '^SCAN FAIL: ' $(SCAN_SIM_DIR)/scan_bad.log; then \
	    echo "scan-sim-case: the simulation failed the bad chain list, as it must"; \
	elif grep -qx 'SCAN PASS' $(SCAN_SIM_DIR)/scan_bad.log; then \
	    echo "scan-sim-case: the simulation passed a bad chain list"; exit 1; \
	else echo "scan-sim-case: the simulation ended with no verdict, see $(SCAN_SIM_DIR)/scan_bad.log"; exit 1; fi
