# ==============================================================================
# layout.mk - floorplan and placement stages
# ==============================================================================

include flow/settings.mk

PYTHON       ?= python3
STAMP        ?= $(PYTHON) scripts/stamp.py
PNR_RUN      ?= $(PNR) $(PNR_FLAGS)
OPENROAD     ?= openroad
SIGNOFF      ?= signoff

LAYOUT_DIR   := $(BUILD)/layout
LAYOUT_STAMP := $(LAYOUT_DIR)/stamps
export LAYOUT_DIR

.PHONY: floorplan place check-layout early-layout doc-picture FORCE

FORCE:

# Run a layout script with its log kept, and show the log's end on failure
define layout_run
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	$(PNR_RUN) $(1) > $(LAYOUT_DIR)/logs/$(2).log 2>&1 || { tail -40 $(LAYOUT_DIR)/logs/$(2).log; exit 1; }; \
	if grep -E '$(UNMATCHED_CONSTRAINT)' $(LAYOUT_DIR)/logs/$(2).log; then \
	    echo "layout: $(2): a constraint matches nothing"; exit 1; fi; \
	echo "layout: $(2) took $$(( $$(date +%s) - start )) s"
endef

# Timer warnings for a name that matches nothing and an exception left empty
UNMATCHED_CONSTRAINT := \[WARNING STA-0(36[0-9]|471)\]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/floorplan.py flow/pins.tcl flow/pdn.tcl flow/scan.tcl
FLOORPLAN_INPUTS  = $(LAYOUT_NETLIST) $(wildcard $(dir $(LAYOUT_SDC))*.sdc) \
                    $(FLOORPLAN_SCRIPTS) flow/settings.mk
FLOORPLAN_VALUES  = LAYOUT_NETLIST LAYOUT_SDC PLATFORM_DIR CORE_UTILIZATION CORE_ASPECT_RATIO \
                    CORE_MARGIN MACRO_CHANNEL BUF_MACRO_OFFSET MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
                    TAP_DISTANCE IO_PLACER_H IO_PLACER_V PIN_MIN_TRACKS SCAN_SWAP

floorplan: $(LAYOUT_DIR)/floorplan.odb

$(LAYOUT_STAMP)/floorplan: $(LAYOUT_NETLIST) FORCE
	@$(STAMP) $@ $(foreach name,$(FLOORPLAN_VALUES),--value '$(name)=$($(name))') $(FLOORPLAN_INPUTS)

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_STAMP)/floorplan
	@mkdir -p $(LAYOUT_DIR)/reports
	$(PYTHON) flow/floorplan.py --netlist $(LAYOUT_NETLIST) --lef $(SC_LEF) $(MACRO_LEFS) \
	    --tcl $(LAYOUT_DIR)/floorplan_plan.tcl --report $(LAYOUT_DIR)/reports/outline.rpt
	$(call layout_run,flow/floorplan.tcl,floorplan)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

PLACE_INPUTS = $(LAYOUT_DIR)/floorplan.odb $(wildcard $(dir $(LAYOUT_SDC))*.sdc) $(IDEAL_SKEW_TCL) \
               flow/place.tcl flow/scan.tcl flow/settings.mk
PLACE_VALUES = LAYOUT_SDC IDEAL_SKEW_TCL PLACE_DENSITY GLOBAL_PLACEMENT_ARGS SLEW_MARGIN MAX_FANOUT CAP_MARGIN \
               DONT_USE_CELLS SCAN_DOMAINS \
               SCAN_SYNC_PATTERN MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER

place: $(LAYOUT_DIR)/placed.odb $(LAYOUT_DIR)/placed.png
	@cat $(LAYOUT_DIR)/reports/place_summary.rpt

$(LAYOUT_STAMP)/place: $(LAYOUT_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $(foreach name,$(PLACE_VALUES),--value '$(name)=$($(name))') $(PLACE_INPUTS)

$(LAYOUT_DIR)/placed.odb: $(LAYOUT_STAMP)/place
	$(call layout_run,flow/place.tcl,place)

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	    flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

LAYOUT_CHECK = $(PYTHON) scripts/check_layout.py --def $(LAYOUT_DIR)/placed.def --settings flow/settings.mk \
               --interface doc/interface.rst --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

# The check itself must fail on every spoiled copy of the layout
check-layout: $(LAYOUT_DIR)/placed.odb
	@$(LAYOUT_CHECK)
	@$(LAYOUT_CHECK) --mutate all

early-layout: $(LAYOUT_DIR)/placed.odb
	$(SIGNOFF) run signoff/snoop_agent.toml --early $(LAYOUT_DIR)/placed.def --out $(LAYOUT_DIR)/early

# The README's picture, a small copy committed with its generator
doc-picture: $(LAYOUT_DIR)/placed.png flow/scale_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd src=$(LAYOUT_DIR)/placed.png -rd dst=doc/placed.png \
	    -rd width=800 -r flow/scale_picture.py
