# Equivalence checks

# Check folder
# eqcheck refuses a path through a symbolic link, and build/ is one, so the
# runs take the real folder; their inputs lie one folder below it.
EQUIV_DIR := $(shell readlink -f $(BUILD))/equiv
EQUIV_PLATFORM = $(realpath $(PLATFORM_DIR))
EQUIV_THREADS ?= 4
EQUIV_DEF ?= $(FLOW_DIR)/final.def

# Libraries, as synthesis reads them
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
        $(wildcard $(EQUIV_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(EQUIV_PLATFORM)/lib/NLDM/$(macro).lib)

EQUIV_REFERENCE = gatesyn ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib))

.PHONY: equiv equiv-case equiv-routed equiv-hints equiv-reference

# Run the checks in bash, whose pipefail keeps the checker's exit code through tee
equiv equiv-case equiv-routed: SHELL = /bin/bash

# Write reference $(1)/ref.v from the RTL, with options $(2), and show its findings
# Findings of names in use are left out of the listing.
define equiv_reference
	@mkdir -p $(EQUIV_DIR)/$(1)
	@echo "Writing the reference $(EQUIV_DIR)/$(1)/ref.v"
	@$(EQUIV_REFERENCE) $(2) -o $(EQUIV_DIR)/$(1)/ref.v --findings $(EQUIV_DIR)/$(1)/ref.findings \
	    $(RTL_FILES) > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || { cat $(EQUIV_DIR)/$(1)/ref.log; exit 1; }
	@grep -v '^\(wire\|memory\|module\|file\|box\) ' $(EQUIV_DIR)/$(1)/ref.findings | sed 's/^/  finding: /' || true
endef

# Write job $(1).yaml from template $(2), with candidate $(3)
define equiv_job
	@libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	sed -e "s|@LIBERTY_FILES@|[$${libs%, }]|" -e "s|@CANDIDATE@|$(3)|" -e "s|@NAME@|$(1)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" $(2) > $(EQUIV_DIR)/$(1).yaml
	@echo "Wrote the job $(EQUIV_DIR)/$(1).yaml"
endef

# Run job $(1) in the check folder, and leave its exit code in $(1).code
# The output goes to $(1).out; time and peak memory to $(1).time.
define equiv_run
	set -o pipefail; cd $(EQUIV_DIR) && echo "Running $(PROVE_EQUAL) $(1).yaml in $(EQUIV_DIR)" \
	&& /usr/bin/time -f '%e %M' -o $(1).time $(PROVE_EQUAL) $(1).yaml 2>&1 | tee $(1).out; \
	echo $$? > $(1).code; \
	read seconds kilobytes < <(tail -1 $(1).time); \
	case $$(cat $(1).code) in \
	    0) meaning="equivalent";; 1) meaning="not equivalent";; 2) meaning="no answer";; \
	    3) meaning="the netlist was refused";; 4) meaning="the job, a library or the reference was refused";; \
	    *) meaning="the checker could not run";; esac; \
	echo "$(1): exit $$(cat $(1).code), $$meaning, in $$seconds s with a peak of $$((kilobytes / 1024)) MB"
endef

# Synthesize again with the inner stages, which guide the checker
# The stages come from a run of their own into the check folder, so that
# build/synth stays as it is; the netlist of that run must be the same.
equiv-hints:
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(EQUIV_DIR)/hints SYNTH_STAGES=$(EQUIV_DIR)/hints/stages SYNTH_SDC=$(FUNC_SDC) \
	    SYNTH_FILES="$(RTL_FILES)" THREADS=$(EQUIV_THREADS) \
	    $(STAGE) --dir $(EQUIV_DIR)/hints --name synth \
	    $(foreach file,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(DESIGN_JSON),--input $(file)) \
	    --output $(EQUIV_DIR)/hints/$(TOP).v --output $(EQUIV_DIR)/hints/stages/hints.lec -- $(SYNTHESIZE)
	@if cmp -s $(EQUIV_DIR)/hints/$(TOP).v $(NETLIST); then \
	    echo "equiv-hints: the run with stages gave $(NETLIST) again, byte for byte"; \
	else echo "equiv-hints: $(NETLIST) differs from a synthesis of the current sources, so the hints may not fit it"; fi

equiv-reference:
	$(call equiv_reference,synth,)

# Synthesized netlist against the RTL
equiv: equiv-hints equiv-reference
	@cp $(NETLIST) $(EQUIV_DIR)/synth/$(TOP).v
	$(call equiv_job,synth,tools/equiv_synth.yaml,synth/$(TOP).v)
	@$(call equiv_run,synth); \
	if [ $$(cat $(EQUIV_DIR)/synth.code) -eq 0 ]; then \
	    echo "equiv: $(NETLIST) is equivalent to the RTL"; \
	else echo "equiv: $(NETLIST) is not proved equivalent to the RTL, see $(EQUIV_DIR)/synth.log"; exit 1; fi

# The check must fail on a copy of the netlist with the one gate of the bad case changed
equiv-case: equiv-hints equiv-reference
	@mkdir -p $(EQUIV_DIR)/case
	@sed -f tests/cases/equiv_bad.sed $(NETLIST) > $(EQUIV_DIR)/case/$(TOP).v
	@edits=$$(diff $(NETLIST) $(EQUIV_DIR)/case/$(TOP).v | grep -c '^>'); \
	if [ $$edits -ne 1 ]; then \
	    echo "equiv-case: the edit changed $$edits lines of $(NETLIST), not 1"; exit 1; fi
	$(call equiv_job,case,tools/equiv_synth.yaml,case/$(TOP).v)
	@$(call equiv_run,case); \
	code=$$(cat $(EQUIV_DIR)/case.code); \
	if [ $$code -eq 1 ]; then \
	    echo "equiv-case: the check failed the bad netlist, as it must"; \
	elif [ $$code -eq 0 ]; then \
	    echo "equiv-case: the check passed a bad netlist"; exit 1; \
	else echo "equiv-case: the check ended with no verdict on the bad netlist, see $(EQUIV_DIR)/case.log"; exit 1; fi

# Routed netlist against the RTL, with scan held off and the scan outputs taken off both
equiv-routed: equiv-hints
	@FLOW_DIR=$(abspath $(FLOW_DIR)) NETLIST=$(abspath $(NETLIST)) FLOW_SDC=$(FUNC_SDC) \
	    LAYOUT_DEF=$(EQUIV_DEF) LAYOUT_NETLIST=$(EQUIV_DIR)/routed/$(TOP)_routed.v \
	    $(STAGE) --dir $(EQUIV_DIR)/routed --name netlist \
	    --input $(EQUIV_DEF) --input scripts/layout_netlist.tcl --input flow/config.tcl \
	    --output $(EQUIV_DIR)/routed/$(TOP)_routed.v \
	    -- openroad -no_init -no_splash -exit scripts/layout_netlist.tcl
	@$(PYTHON) scripts/equiv_remove_ports $(EQUIV_DIR)/routed/$(TOP)_routed.v $(EQUIV_DIR)/routed/$(TOP).v \
	    --top $(TOP) --port scan_out
	$(call equiv_reference,routed,--remove-port scan_out)
	$(call equiv_job,routed,tools/equiv_routed.yaml,routed/$(TOP).v)
	@$(call equiv_run,routed); \
	if [ $$(cat $(EQUIV_DIR)/routed.code) -eq 0 ]; then \
	    echo "equiv-routed: the routed netlist of $(EQUIV_DEF) is equivalent to the RTL with scan_en at 0"; \
	else echo "equiv-routed: the routed netlist is not proved equivalent to the RTL, see $(EQUIV_DIR)/routed.log"; exit 1; fi
