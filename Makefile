# Log commit engine build

THREADS ?= 8
BUILD ?= build
VARIANT ?= base
DESIGN_JSON ?= design.json
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
export THREADS PLATFORM_DIR

include tools/tools.mk
include mk/views.mk
include mk/checks.mk
include mk/pictures.mk

TOP = lce
FUNC_SDC = constraints/lce_func.sdc
SHIFT_SDC = constraints/lce_shift.sdc
RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(TOP).v
FLOW_DIR = $(BUILD)/flow/$(VARIANT)
STAGE = scripts/run_stage
FLOW_COMMON = flow/config.tcl flow/stage.tcl $(FUNC_SDC)

.PHONY: ci-base ci-short feed-points check-feed-points signoff synth synth-counts floorplan place cts grt route eco gds check-floorplan check-floorplan-case check-slack-case bench-rates-case slvt-share-case slvt-share early model ci scan-plan versions clean-flow

# Synthesis
synth:
	@test -f $(DESIGN_JSON) || { echo "synth: $(DESIGN_JSON) is missing"; exit 1; }
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) SYNTH_FILES="$(RTL_FILES)" \
	    $(STAGE) --dir $(SYNTH_DIR) --name synth \
	    $(foreach file,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(DESIGN_JSON),--input $(file)) \
	    --output $(NETLIST) -- $(SYNTHESIZE)

# Synthesis with the units kept apart, for counts by unit only
synth-counts:
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR)/by_unit SYNTH_SDC=$(FUNC_SDC) SYNTH_FILES="$(RTL_FILES)" SYNTH_KEEP_HIERARCHY=1 \
	    $(STAGE) --dir $(SYNTH_DIR)/by_unit --name synth \
	    $(foreach file,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(DESIGN_JSON),--input $(file)) \
	    --output $(SYNTH_DIR)/by_unit/$(TOP).v -- $(SYNTHESIZE)
	@$(PYTHON) scripts/unit_counts $(SYNTH_DIR)/by_unit/cells.rpt $(TOP) | tee $(SYNTH_DIR)/by_unit/units.txt

# Layout stages, each run again only when the hash of its inputs changes
define layout_stage
	@NETLIST=$(abspath $(NETLIST)) FLOW_DIR=$(abspath $(FLOW_DIR)) FLOW_SDC=$(FUNC_SDC) VARIANT=$(VARIANT) \
	    $(STAGE) --dir $(FLOW_DIR) --name $(1) \
	    --input flow/$(1).tcl $(foreach file,$(FLOW_COMMON) $(2),--input $(file)) \
	    --value VARIANT=$(VARIANT) \
	    --output $(FLOW_DIR)/$(1).odb --output $(FLOW_DIR)/$(1).def \
	    -- $(LAYOUT) flow/$(1).tcl
endef

floorplan: synth
	$(call layout_stage,floorplan,$(NETLIST))
	$(call layout_stage,scan_swap,$(FLOW_DIR)/floorplan.odb)
	$(call layout_stage,macros,$(FLOW_DIR)/scan_swap.odb)
	$(call layout_stage,tapcell,$(FLOW_DIR)/macros.odb)
	$(call layout_stage,pdn,$(FLOW_DIR)/tapcell.odb)
	$(call layout_stage,pins,$(FLOW_DIR)/pdn.odb)

place: floorplan
	$(call layout_stage,global_place,$(FLOW_DIR)/pins.odb)
	$(call layout_stage,scan_stitch,$(FLOW_DIR)/global_place.odb)
	$(call layout_stage,place,$(FLOW_DIR)/scan_stitch.odb)

cts: place
	$(call layout_stage,cts,$(FLOW_DIR)/place.odb)

grt: cts
	$(call layout_stage,grt,$(FLOW_DIR)/cts.odb)

route: grt
	$(call layout_stage,route,$(FLOW_DIR)/grt.odb)

# Repair the last misses on the routed layout, at sign-off's corners
eco: route
	$(call layout_stage,eco,$(FLOW_DIR)/route.odb)

# Stream the routed layout to GDS with the cells' layouts; the SRAM macros
# of the kit have an abstract alone and stay empty
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: eco
	@$(STAGE) --dir $(FLOW_DIR) --name gds --input $(FLOW_DIR)/final.def --input scripts/gds_merge \
	    --output $(FLOW_DIR)/final.gds -- $(PYTHON) scripts/gds_merge --def $(FLOW_DIR)/final.def --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	    $(foreach gds,$(GDS_CELLS),--gds $(gds)) $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,--allow-empty $(macro)) --out $(FLOW_DIR)/final.gds

# Feed points of the static IR drop check, from the power grid
feed-points:
	@$(PYTHON) scripts/feed_points $(FLOW_DIR)/pdn.def $(VARIANT) signoff/feeds_$(VARIANT).toml

# The committed feed points must be those of the layout's grid
check-feed-points:
	@$(PYTHON) scripts/feed_points $(FLOW_DIR)/pdn.def $(VARIANT) $(FLOW_DIR)/feeds.toml
	@if cmp -s $(FLOW_DIR)/feeds.toml signoff/feeds_$(VARIANT).toml; then \
	    echo "check-feed-points: signoff/feeds_$(VARIANT).toml matches the grid"; \
	else echo "check-feed-points: signoff/feeds_$(VARIANT).toml differs from the grid; run make feed-points"; exit 1; fi

# Checks of the placed layout
check-floorplan:
	@FLOW_DIR=$(abspath $(FLOW_DIR)) NETLIST=$(abspath $(NETLIST)) FLOW_SDC=$(FUNC_SDC) VARIANT=$(VARIANT) \
	    CHECK_DEF=$(abspath $(FLOW_DIR))/place.def \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a copy of the layout, and on one of the chain list, with the edits of the bad cases
check-floorplan-case:
	@sed -f tests/cases/floorplan_bad.sed $(FLOW_DIR)/place.def > $(FLOW_DIR)/place_bad.def
	@if FLOW_DIR=$(abspath $(FLOW_DIR)) NETLIST=$(abspath $(NETLIST)) FLOW_SDC=$(FUNC_SDC) VARIANT=$(VARIANT) \
	    CHECK_DEF=$(abspath $(FLOW_DIR))/place_bad.def \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl; then \
	    echo "check-floorplan-case: the check passed a bad floorplan"; exit 1; \
	else echo "check-floorplan-case: the check failed the bad floorplan, as it must"; fi
	@sed -f tests/cases/scan_chains_bad.sed $(FLOW_DIR)/scan_chains.tsv > $(FLOW_DIR)/scan_chains_bad.tsv
	@if FLOW_DIR=$(abspath $(FLOW_DIR)) NETLIST=$(abspath $(NETLIST)) FLOW_SDC=$(FUNC_SDC) VARIANT=$(VARIANT) \
	    CHECK_DEF=$(abspath $(FLOW_DIR))/place.def CHECK_CHAINS=$(abspath $(FLOW_DIR))/scan_chains_bad.tsv \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl; then \
	    echo "check-floorplan-case: the check passed a bad chain list"; exit 1; \
	else echo "check-floorplan-case: the check failed the bad chain list, as it must"; fi

slvt-share:
	@$(PYTHON) scripts/slvt_share $(FLOW_DIR)/place.def

# The count must fail on a layout where half the cells are SLVT
slvt-share-case:
	@if $(PYTHON) scripts/slvt_share tests/cases/slvt_bad.def; then \
	    echo "slvt-share-case: the count passed a bad share"; exit 1; \
	else echo "slvt-share-case: the count failed the bad share, as it must"; fi

scan-plan:
	@PLAN_DEF=$(FLOW_DIR)/place.def PLAN_TSV=$(FLOW_DIR)/scan_plan.tsv FLOW_DIR=$(abspath $(FLOW_DIR)) \
	    NETLIST=$(abspath $(NETLIST)) FLOW_SDC=$(FUNC_SDC) \
	    openroad -no_init -no_splash -exit scripts/scan_plan.tcl

# Constraints and taps against the specification's limits, before routing
early:
	signoff run signoff/lce.toml -D variant=$(VARIANT) --early $(FLOW_DIR)/place.def \
	    --out $(BUILD)/signoff/lce-$(VARIANT).early -j $(THREADS)

# Protocol and scoreboard models, each checked by the model checker
model:
	$(MAKE) -C model

# The slack check must fail on a log with a negative slack that no pending row names
check-slack-case:
	@if $(PYTHON) scripts/check_slack tests/cases/slack_bad.log /dev/null placed_slack setup; then \
	    echo "check-slack-case: the check passed a negative slack"; exit 1; \
	else echo "check-slack-case: the check failed the negative slack, as it must"; fi

# The rate check must fail on a log with unlisted misses, one of them of transactions
# in turn, and a lost completion, and on one whose rates read above their bounds, and
# the rate bench on a log beat that differs from the record's
bench-rates-case: $(RATES_PROGRAM)
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/check_rates tests/cases/rates_bad.log signoff/pending > $(BUILD)/rates_bad.log 2>&1; then \
	    cat $(BUILD)/rates_bad.log; echo "bench-rates-case: the check passed an unlisted miss"; exit 1; \
	elif ! grep -q "rates_p4_4x4t8_0 .* not in signoff/pending" $(BUILD)/rates_bad.log; then \
	    cat $(BUILD)/rates_bad.log; echo "bench-rates-case: the check did not fail the miss of transactions in turn"; exit 1; \
	else cat $(BUILD)/rates_bad.log; echo "bench-rates-case: the check failed the unlisted misses, as it must"; fi
	@if $(PYTHON) scripts/check_rates tests/cases/rates_high.log signoff/pending > $(BUILD)/rates_high.log 2>&1; then \
	    echo "bench-rates-case: the check passed rates above their bounds"; exit 1; \
	elif ! grep -q "more than 0.5% above its bound" $(BUILD)/rates_high.log; then \
	    cat $(BUILD)/rates_high.log; echo "bench-rates-case: the check failed the high rates for another reason"; exit 1; \
	else echo "bench-rates-case: the check failed the rates above their bounds, as it must"; fi
	@$(RATES_PROGRAM) +log_fault=3000 > $(BUILD)/rates_log_fault.log 2>&1; \
	if grep -q '^BENCH PASS' $(BUILD)/rates_log_fault.log; then \
	    echo "bench-rates-case: the bench passed a wrong log beat"; exit 1; \
	elif ! grep -q "differs from partition" $(BUILD)/rates_log_fault.log; then \
	    tail -5 $(BUILD)/rates_log_fault.log; echo "bench-rates-case: the bench failed the wrong log beat for another reason"; exit 1; \
	else echo "bench-rates-case: the bench failed the wrong log beat, as it must"; fi

# Continuous integration: sources, bench, mutants and coverage, the rates at
# one to four partitions with every pair of record lengths, both revisions through placement with their checks
# and on through routing to GDS side by side, the router violations and open
# nets of each routed layout, the four-state bench, the scan shift simulation,
# the hold cells, the pins of the two revisions, and the equivalence of both
# netlists to the RTL
CI_SHORT_THREADS ?= 6

ci:
	$(MAKE) synth
	$(MAKE) -j2 --no-print-directory ci-base ci-short
	$(MAKE) compare-pins
	$(MAKE) compare-pins-case

ci-base:
	signoff run signoff/lce.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/lce-$(VARIANT).ci
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-case
	$(MAKE) slvt-share
	$(MAKE) slvt-share-case
	$(PYTHON) scripts/check_slack $(FLOW_DIR)/place.log signoff/pending placed_slack setup
	$(MAKE) check-slack-case
	$(MAKE) bench-rates
	$(MAKE) bench-rates-case
	$(MAKE) bench-rates-pairs
	$(MAKE) bench-four-state
	$(MAKE) gds
	$(PYTHON) scripts/check_slack $(FLOW_DIR)/eco.log signoff/pending routed_slack
	$(MAKE) check-routing
	$(MAKE) check-routing-case
	$(MAKE) check-feed-points
	$(MAKE) scan-sim
	$(MAKE) scan-sim-case
	$(MAKE) hold-cells
	$(MAKE) hold-cells-case
	$(MAKE) equiv
	$(MAKE) equiv-case
	$(MAKE) equiv-routed

ci-short:
	$(MAKE) gds VARIANT=short THREADS=$(CI_SHORT_THREADS)
	$(MAKE) check-floorplan VARIANT=short
	$(MAKE) slvt-share VARIANT=short
	$(PYTHON) scripts/check_slack $(BUILD)/flow/short/eco.log signoff/pending routed_slack
	$(MAKE) check-routing VARIANT=short
	$(MAKE) check-feed-points VARIANT=short

# Sign-off of one revision: the layout to GDS with its ECO, the sign-off
# command with its figures recorded, and the project's own checks. Every step
# runs, and the target fails at the end if any of them failed.
SIGNOFF_JOBS ?= 6
# RELEASE=1 applies the release bars, under which any open item fails, and
# compares the figures with runs/signoff.csv; a run without it records them
RELEASE ?=
SIGNOFF_MODE = $(if $(filter 1,$(RELEASE)),--release,--record)
SIGNOFF_OUT = $(BUILD)/signoff/lce-$(VARIANT)
PROJECT_CHECKS = check-feed-points check-floorplan check-floorplan-case check-routing check-routing-case \
    bench-rates bench-rates-case bench-rates-pairs slvt-share slvt-share-case \
    bench-four-state scan-sim scan-sim-case hold-cells hold-cells-case clock-report clock-report-case
ifeq ($(VARIANT),short)
PROJECT_CHECKS += compare-pins compare-pins-case
endif

signoff:
ifeq ($(VARIANT),short)
	@# The pin comparison reads the base's routed pins, so a clean checkout builds the base too
	@test -s $(BASE_DEF) || $(MAKE) gds VARIANT=base || { echo "signoff: the base layout, whose pins the short's are compared with, did not reach GDS"; exit 1; }
endif
	@$(MAKE) gds || { echo "signoff: the layout of $(VARIANT) did not reach GDS"; exit 1; }
	@failed=""; \
	mkdir -p $(BUILD)/signoff; \
	signoff run signoff/lce.toml -D variant=$(VARIANT) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_MODE) \
	    2>&1 | tee $(BUILD)/signoff/lce-$(VARIANT).log; \
	tail -n 1 $(BUILD)/signoff/lce-$(VARIANT).log | grep -q '^SIGNOFF PASS' || failed="$$failed sign-off"; \
	for check in $(PROJECT_CHECKS); do \
	    echo "signoff: make $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: $(VARIANT) failed:$$failed"; exit 1; fi; \
	echo "signoff: $(VARIANT) passed the sign-off command and every project check"

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(FLOW_DIR)
