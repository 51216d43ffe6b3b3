# Hold cells, clock trees and wiring of the layout

REPORT_DIR ?= $(FLOW_DIR)/reports
HOLD_CELL_STAGES ?= cts final
CLOCK_CORNERS ?= SS TT FF
CLOCK_JOBS ?= 3
CLOCK_THREADS ?= 1

.PHONY: hold-correlation hold-correlation-case hold-cells hold-cells-case clock-report clock-report-case check-routing check-routing-case

# Hold cells by the class of their sinks, after the clock trees and routed
hold-cells:
	@mkdir -p $(REPORT_DIR)
	@for stage in $(HOLD_CELL_STAGES); do \
	    $(PYTHON) scripts/hold_cells $(FLOW_DIR)/$$stage.def $(REPORT_DIR)/hold_cells_$$stage.tsv || exit 1; \
	done

# The breakdown must fail on a hold cell that drives nothing, and on a
# layout without its component section
hold-cells-case:
	@mkdir -p $(REPORT_DIR)
	@if $(PYTHON) scripts/hold_cells tests/cases/hold_cells_bad.def $(REPORT_DIR)/hold_cells_bad.tsv \
	    > $(REPORT_DIR)/hold_cells_bad.log 2>&1; then \
	    echo "hold-cells-case: the breakdown passed a hold cell that drives nothing"; exit 1; \
	elif ! grep -q "cannot classify hold2" $(REPORT_DIR)/hold_cells_bad.log; then \
	    cat $(REPORT_DIR)/hold_cells_bad.log; echo "hold-cells-case: the breakdown failed for another reason"; exit 1; \
	else echo "hold-cells-case: the breakdown failed the unclassified hold cell, as it must"; fi
	@sed -f tests/cases/hold_cells_bad.sed tests/cases/hold_cells_bad.def > $(REPORT_DIR)/hold_cells_bad_components.def
	@if $(PYTHON) scripts/hold_cells $(REPORT_DIR)/hold_cells_bad_components.def $(REPORT_DIR)/hold_cells_bad.tsv \
	    > $(REPORT_DIR)/hold_cells_bad.log 2>&1; then \
	    echo "hold-cells-case: the breakdown passed a layout without components"; exit 1; \
	elif ! grep -q "has no COMPONENTS section" $(REPORT_DIR)/hold_cells_bad.log; then \
	    cat $(REPORT_DIR)/hold_cells_bad.log; echo "hold-cells-case: the breakdown failed for another reason"; exit 1; \
	else echo "hold-cells-case: the breakdown failed the layout without components, as it must"; fi

# Clock latency and skew of the routed layout at each corner, on extracted wires
clock-report:
	@mkdir -p $(REPORT_DIR)
	@$(PYTHON) scripts/clock_report --def $(FLOW_DIR)/final.def --sdc $(FUNC_SDC) \
	    --tsv $(REPORT_DIR)/clock_report.tsv --work $(REPORT_DIR)/clock_report \
	    --corners $(CLOCK_CORNERS) --jobs $(CLOCK_JOBS) --threads $(CLOCK_THREADS)

# The report must fail on a corner without libraries, on constraints that
# put cfg_clk on a pin reaching no register, and on an unrouted layout whose
# clock nets get no parasitics; the placed layout keeps the cases short
clock-report-case:
	@mkdir -p $(REPORT_DIR)
	@if $(PYTHON) scripts/clock_report --def $(FLOW_DIR)/place.def --sdc $(FUNC_SDC) \
	    --tsv $(REPORT_DIR)/clock_report_bad.tsv --work $(REPORT_DIR)/clock_report_bad --corners XX \
	    > $(REPORT_DIR)/clock_report_bad.log 2>&1; then \
	    echo "clock-report-case: the report passed a corner without libraries"; exit 1; \
	elif ! grep -q "library for corner XX" $(REPORT_DIR)/clock_report_bad.log; then \
	    cat $(REPORT_DIR)/clock_report_bad.log; echo "clock-report-case: the report failed for another reason"; exit 1; \
	else echo "clock-report-case: the report failed the corner without libraries, as it must"; fi
	@sed -f tests/cases/clock_report_bad.sed $(FUNC_SDC) > $(REPORT_DIR)/clock_report_bad.sdc
	@if $(PYTHON) scripts/clock_report --def $(FLOW_DIR)/place.def --sdc $(REPORT_DIR)/clock_report_bad.sdc \
	    --tsv $(REPORT_DIR)/clock_report_bad.tsv --work $(REPORT_DIR)/clock_report_bad --corners TT \
	    --parasitics placement --threads $(CLOCK_THREADS) > $(REPORT_DIR)/clock_report_bad.log 2>&1; then \
	    echo "clock-report-case: the report passed a clock that reaches no register"; exit 1; \
	elif ! grep -q "clock cfg_clk reaches no register" $(REPORT_DIR)/clock_report_bad.log; then \
	    cat $(REPORT_DIR)/clock_report_bad.log; echo "clock-report-case: the report failed for another reason"; exit 1; \
	else echo "clock-report-case: the report failed the clock that reaches no register, as it must"; fi
	@if $(PYTHON) scripts/clock_report --def $(FLOW_DIR)/place.def --sdc $(FUNC_SDC) \
	    --tsv $(REPORT_DIR)/clock_report_bad.tsv --work $(REPORT_DIR)/clock_report_bad --corners TT \
	    --threads $(CLOCK_THREADS) > $(REPORT_DIR)/clock_report_bad.log 2>&1; then \
	    echo "clock-report-case: the report passed clock nets without parasitics"; exit 1; \
	elif ! grep -q "no parasitics on the clock net" $(REPORT_DIR)/clock_report_bad.log; then \
	    cat $(REPORT_DIR)/clock_report_bad.log; echo "clock-report-case: the report failed for another reason"; exit 1; \
	else echo "clock-report-case: the report failed the clock nets without parasitics, as it must"; fi

# Router violations left by the routing and ECO stages, and the wiring of
# every signal net of the routed layout
ROUTING_REPORTS = $(FLOW_DIR)/route_drc_final.rpt $(FLOW_DIR)/eco_drc.rpt

check-routing:
	@$(PYTHON) scripts/check_routing $(foreach report,$(ROUTING_REPORTS),--drc $(report)) \
	    --def $(FLOW_DIR)/final.def $(foreach lef,$(GDS_LEFS),--lef $(lef))

# The check must fail on a report with a violation, on a report it cannot
# read, on a missing report, and on a layout with an unrouted net and a net
# cut off one of its pins. The cases run without the pending list, which
# could otherwise excuse them.
check-routing-case:
	@mkdir -p $(REPORT_DIR)
	@if $(PYTHON) scripts/check_routing --drc tests/cases/routing_drc_bad.rpt --pending /dev/null \
	    > $(REPORT_DIR)/check_routing_bad.log 2>&1; then \
	    cat $(REPORT_DIR)/check_routing_bad.log; echo "check-routing-case: the check passed a router violation"; exit 1; \
	elif ! grep -q "router violations, and routed_drc" $(REPORT_DIR)/check_routing_bad.log; then \
	    cat $(REPORT_DIR)/check_routing_bad.log; echo "check-routing-case: the check failed for another reason"; exit 1; \
	else echo "check-routing-case: the check failed the router violation, as it must"; fi
	@sed -f tests/cases/routing_drc_unread.sed tests/cases/routing_drc_bad.rpt > $(REPORT_DIR)/routing_drc_unread.rpt
	@if $(PYTHON) scripts/check_routing --drc $(REPORT_DIR)/routing_drc_unread.rpt --pending /dev/null \
	    > $(REPORT_DIR)/check_routing_bad.log 2>&1; then \
	    cat $(REPORT_DIR)/check_routing_bad.log; echo "check-routing-case: the check passed a report it cannot read"; exit 1; \
	elif ! grep -q "cannot parse line 3" $(REPORT_DIR)/check_routing_bad.log; then \
	    cat $(REPORT_DIR)/check_routing_bad.log; echo "check-routing-case: the check failed for another reason"; exit 1; \
	else echo "check-routing-case: the check failed the report it cannot read, as it must"; fi
	@rm -f $(REPORT_DIR)/routing_drc_missing.rpt
	@if $(PYTHON) scripts/check_routing --drc $(REPORT_DIR)/routing_drc_missing.rpt --pending /dev/null \
	    > $(REPORT_DIR)/check_routing_bad.log 2>&1; then \
	    cat $(REPORT_DIR)/check_routing_bad.log; echo "check-routing-case: the check passed a missing report"; exit 1; \
	elif ! grep -q "routing_drc_missing.rpt is missing" $(REPORT_DIR)/check_routing_bad.log; then \
	    cat $(REPORT_DIR)/check_routing_bad.log; echo "check-routing-case: the check failed for another reason"; exit 1; \
	else echo "check-routing-case: the check failed the missing report, as it must"; fi
	@sed -f tests/cases/routing_bad.sed $(FLOW_DIR)/final.def > $(REPORT_DIR)/routing_bad.def
	@if $(PYTHON) scripts/check_routing --def $(REPORT_DIR)/routing_bad.def $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	    --pending /dev/null > $(REPORT_DIR)/check_routing_bad.log 2>&1; then \
	    cat $(REPORT_DIR)/check_routing_bad.log; echo "check-routing-case: the check passed a layout with open nets"; exit 1; \
	elif ! grep -q "unrouted net cfg_rst_n" $(REPORT_DIR)/check_routing_bad.log \
	    || ! grep -q "open net cfg_clk" $(REPORT_DIR)/check_routing_bad.log; then \
	    cat $(REPORT_DIR)/check_routing_bad.log; echo "check-routing-case: the check failed for another reason"; exit 1; \
	else echo "check-routing-case: the check failed the unrouted and the open net, as it must"; fi
	@rm -f $(REPORT_DIR)/routing_bad.def

# Hold at FF as the ECO reads it, against a sign-off run's reading of the
# same layout: a study for the ECO's hold margin, outside sign-off and CI
HOLD_SIGNOFF_TABLE ?= $(BUILD)/signoff/lce-$(VARIANT)/timing/func/FF/sta.tsv
hold-correlation:
	@mkdir -p $(REPORT_DIR)
	@test -s $(HOLD_SIGNOFF_TABLE) || { echo "hold-correlation: no sign-off timing table $(HOLD_SIGNOFF_TABLE)"; exit 1; }
	@NETLIST=$(abspath $(NETLIST)) FLOW_DIR=$(abspath $(FLOW_DIR)) FLOW_SDC=$(FUNC_SDC) VARIANT=$(VARIANT) \
	    HOLD_ENDS=$(abspath $(REPORT_DIR))/hold_ends.txt $(LAYOUT) flow/hold_ends.tcl \
	    > $(REPORT_DIR)/hold_ends.log 2>&1 || { tail -n 20 $(REPORT_DIR)/hold_ends.log; exit 1; }
	@$(PYTHON) scripts/hold_correlation $(REPORT_DIR)/hold_ends.txt $(HOLD_SIGNOFF_TABLE) | tee $(REPORT_DIR)/hold_correlation.txt

# The comparison must fail on an end report with a line that it can't parse
hold-correlation-case:
	@mkdir -p $(REPORT_DIR)
	@if $(PYTHON) scripts/hold_correlation tests/cases/hold_ends_bad.txt tests/cases/hold_signoff_table.tsv \
	    > $(REPORT_DIR)/hold_correlation_bad.log 2>&1; then \
	    echo "hold-correlation-case: the comparison passed an end report with a stray line"; exit 1; \
	elif ! grep -q "can't parse" $(REPORT_DIR)/hold_correlation_bad.log; then \
	    cat $(REPORT_DIR)/hold_correlation_bad.log; echo "hold-correlation-case: the comparison failed for another reason"; exit 1; \
	else echo "hold-correlation-case: the comparison failed the stray line, as it must"; fi
