# Log commit engine build

THREADS ?= 8
BUILD ?= build
VARIANT ?= base
DESIGN_JSON ?= design.json
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
export THREADS PLATFORM_DIR

include tools/tools.mk

TOP = lce
FUNC_SDC = constraints/lce_func.sdc
SHIFT_SDC = constraints/lce_shift.sdc
RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(TOP).v
FLOW_DIR = $(BUILD)/flow/$(VARIANT)
STAGE = scripts/run_stage
FLOW_COMMON = flow/config.tcl flow/stage.tcl $(FUNC_SDC)

# An empty PLACED_CELL_AREA lets the floorplan size the core from the netlist
PLACED_CELL_AREA ?=
ifneq ($(PLACED_CELL_AREA),)
export PLACED_CELL_AREA
endif

.PHONY: synth synth-counts floorplan place cts grt route gds check-floorplan check-floorplan-case check-slack-case slvt-share-case slvt-share picture picture-routed early model ci scan-plan versions clean-flow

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
	@NETLIST=$(abspath $(NETLIST)) FLOW_DIR=$(abspath $(FLOW_DIR)) FLOW_SDC=$(FUNC_SDC) \
	    $(STAGE) --dir $(FLOW_DIR) --name $(1) \
	    --input flow/$(1).tcl $(foreach file,$(FLOW_COMMON) $(2),--input $(file)) \
	    --value PLACED_CELL_AREA=$(PLACED_CELL_AREA) \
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

# Stream the routed layout to GDS with the cells' layouts; the SRAM macros
# of the kit have an abstract alone and stay empty
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: route
	@$(STAGE) --dir $(FLOW_DIR) --name gds --input $(FLOW_DIR)/final.def --input scripts/gds_merge \
	    --output $(FLOW_DIR)/final.gds -- $(PYTHON) scripts/gds_merge --def $(FLOW_DIR)/final.def --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	    $(foreach gds,$(GDS_CELLS),--gds $(gds)) $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,--allow-empty $(macro)) --out $(FLOW_DIR)/final.gds

# Checks of the placed layout
check-floorplan:
	@FLOW_DIR=$(abspath $(FLOW_DIR)) NETLIST=$(abspath $(NETLIST)) FLOW_SDC=$(FUNC_SDC) \
	    CHECK_DEF=$(abspath $(FLOW_DIR))/place.def \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a copy of the layout, and on one of the chain list, with the edits of the bad cases
check-floorplan-case:
	@sed -f tests/cases/floorplan_bad.sed $(FLOW_DIR)/place.def > $(FLOW_DIR)/place_bad.def
	@if FLOW_DIR=$(abspath $(FLOW_DIR)) NETLIST=$(abspath $(NETLIST)) FLOW_SDC=$(FUNC_SDC) \
	    CHECK_DEF=$(abspath $(FLOW_DIR))/place_bad.def \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl; then \
	    echo "check-floorplan-case: the check passed a bad floorplan"; exit 1; \
	else echo "check-floorplan-case: the check failed the bad floorplan, as it must"; fi
	@sed -f tests/cases/scan_chains_bad.sed $(FLOW_DIR)/scan_chains.tsv > $(FLOW_DIR)/scan_chains_bad.tsv
	@if FLOW_DIR=$(abspath $(FLOW_DIR)) NETLIST=$(abspath $(NETLIST)) FLOW_SDC=$(FUNC_SDC) \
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

picture:
	@mkdir -p doc/img
	@PICTURE_DEF=$(FLOW_DIR)/place.def PICTURE_PNG=doc/img/lce_placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui scripts/picture.tcl

picture-routed:
	@mkdir -p doc/img
	@PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=doc/img/lce_routed.png PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui scripts/picture.tcl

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

# Continuous integration: sources, bench and mutants, the layout through
# placement with its checks, the four-state bench, the scan shift simulation,
# the layout on through routing to GDS, and the equivalence of both netlists
# to the RTL
ci:
	signoff run signoff/lce.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/lce-$(VARIANT).ci
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-case
	$(MAKE) slvt-share
	$(MAKE) slvt-share-case
	$(PYTHON) scripts/check_slack $(FLOW_DIR)/place.log signoff/pending placed_slack setup
	$(MAKE) check-slack-case
	$(MAKE) bench-four-state
	$(MAKE) scan-sim
	$(MAKE) scan-sim-case
	$(MAKE) gds
	$(PYTHON) scripts/check_slack $(FLOW_DIR)/route.log signoff/pending routed_slack
	$(MAKE) equiv
	$(MAKE) equiv-case
	$(MAKE) equiv-routed

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(FLOW_DIR)
