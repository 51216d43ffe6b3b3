# Layout pictures

PICTURE_DIR ?= doc/img
PICTURE_WORK ?= $(BUILD)/pictures/$(VARIANT)
PICTURE_THREADS ?= 3
PICTURE_TIMEOUT ?= 1200
CONGESTION_DEF ?= $(FLOW_DIR)/final.def
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
PICTURE = $(PYTHON) scripts/picture $(foreach lef,$(PICTURE_LEFS),--lef $(lef))

DESIGN_PNG = $(PICTURE_DIR)/$(TOP)_$(VARIANT).png
ROUTED_PNG = $(PICTURE_DIR)/$(TOP)_$(VARIANT)_routed.png
CONGESTION_PNG = $(PICTURE_DIR)/$(TOP)_$(VARIANT)_congestion.png

.PHONY: picture picture-design picture-routed picture-congestion

picture: picture-design picture-routed picture-congestion

# Cells by unit, macros and pins of the placed layout
picture-design:
	@rm -f $(DESIGN_PNG)
	@$(PICTURE) design --def $(FLOW_DIR)/place.def --png $(DESIGN_PNG) --title "$(TOP) $(VARIANT), placed"
	@test -s $(DESIGN_PNG) || { echo "picture-design: $(DESIGN_PNG) is missing or empty"; exit 1; }

# Wires of the routed layout
picture-routed:
	@rm -f $(ROUTED_PNG)
	@$(PICTURE) routed --def $(FLOW_DIR)/final.def --png $(ROUTED_PNG) --title "$(TOP) $(VARIANT), routed"
	@test -s $(ROUTED_PNG) || { echo "picture-routed: $(ROUTED_PNG) is missing or empty"; exit 1; }

# Global route of the routed netlist, its wires dropped, as a heat map. The
# heat map is only filled in the GUI, which stays open on an error outside
# the script's own catch and exits with status 0 even after exit 1, so the
# session runs under a time limit and is judged by its log and map.
picture-congestion:
	@rm -f $(CONGESTION_PNG) $(PICTURE_WORK)/congestion.csv
	@mkdir -p $(PICTURE_WORK)
	@echo "picture-congestion: routing $(CONGESTION_DEF) globally, log in $(PICTURE_WORK)/congestion.log"
	@FLOW_DIR=$(abspath $(FLOW_DIR)) NETLIST=$(abspath $(NETLIST)) FLOW_SDC=$(FUNC_SDC) VARIANT=$(VARIANT) \
	    PICTURE_THREADS=$(PICTURE_THREADS) CONGESTION_DEF=$(CONGESTION_DEF) \
	    CONGESTION_MAP=$(PICTURE_WORK)/congestion.csv QT_QPA_PLATFORM=offscreen \
	    timeout $(PICTURE_TIMEOUT) openroad -no_init -no_splash -gui scripts/congestion.tcl \
	    > $(PICTURE_WORK)/congestion.log 2>&1; \
	if ! grep -q "^congestion: wrote" $(PICTURE_WORK)/congestion.log || ! test -s $(PICTURE_WORK)/congestion.csv; then \
	    tail -n 20 $(PICTURE_WORK)/congestion.log; echo "picture-congestion: the global route failed"; exit 1; \
	fi
	@grep "^congestion:" $(PICTURE_WORK)/congestion.log
	@$(PICTURE) congestion --def $(CONGESTION_DEF) --map $(PICTURE_WORK)/congestion.csv \
	    --log $(PICTURE_WORK)/congestion.log --png $(CONGESTION_PNG) --title "$(TOP) $(VARIANT)"
	@test -s $(CONGESTION_PNG) || { echo "picture-congestion: $(CONGESTION_PNG) is missing or empty"; exit 1; }
