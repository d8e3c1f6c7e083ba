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

.PHONY: floorplan place cts route eco gds views ir-sources ir-sources-check layout-script check-layout check-layout-final early-layout doc-picture FORCE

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
# Each stage is stamped with the settings it reads, so a change to another
# stage's settings redoes nothing here.
FLOORPLAN_INPUTS  = $(LAYOUT_NETLIST) $(wildcard $(dir $(LAYOUT_SDC))*.sdc) $(FLOORPLAN_SCRIPTS)
FLOORPLAN_VALUES  = LAYOUT_NETLIST LAYOUT_SDC PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEFS MAKE_TRACKS PLACE_SITE \
                    SLOW_LIB_FILES DESIGN_NAME CORE_UTILIZATION DIE_ASPECT_RATIO CORE_MARGIN FROZEN_CORE \
                    DIR_MACRO DIR_MACRO_COUNT BUF_MACRO BUF_MACRO_COUNT MACRO_CHANNEL BUF_MACRO_CHANNEL BUF_MACRO_OFFSET \
                    MACRO_TRACK_MARGIN MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PDN_M5_PITCH TAP_CELL_NAME TAP_DISTANCE \
                    IO_PLACER_H IO_PLACER_V PIN_CORNER_SPAN PIN_MIN_TRACKS \
                    SCAN_SWAP SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_DOMAINS SCAN_SYNC_PATTERN SCAN_OUT_BUFFER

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

PLACE_INPUTS = $(LAYOUT_DIR)/floorplan.odb $(wildcard $(dir $(LAYOUT_SDC))*.sdc) $(IDEAL_SKEW_TCL) flow/skew_schedule.tcl \
               flow/place.tcl flow/scan.tcl $(PNR_HOOKS)
PLACE_VALUES = LAYOUT_SDC SLOW_LIB_FILES SET_RC_TCL IDEAL_SKEW_TCL PLACE_DENSITY GLOBAL_PLACEMENT_ARGS SLEW_MARGIN \
               MAX_FANOUT CAP_MARGIN DONT_USE_CELLS TIME_CORNER REPORT_PATHS SCAN_DOMAINS SCAN_ENABLE SCAN_IN SCAN_OUT \
               SCAN_SYNC_PATTERN SCAN_OUT_BUFFER MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER

place: $(LAYOUT_DIR)/placed.odb $(LAYOUT_DIR)/placed.png
	@cat $(LAYOUT_DIR)/reports/place_summary.rpt

$(LAYOUT_STAMP)/place: $(LAYOUT_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $(foreach name,$(PLACE_VALUES),--value '$(name)=$($(name))') $(PLACE_INPUTS)

$(LAYOUT_DIR)/placed.odb: $(LAYOUT_STAMP)/place
	$(call layout_run,flow/place.tcl,place)

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.odb flow/picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	    flow/picture.tcl > $(LAYOUT_DIR)/logs/picture_$*.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/picture_$*.log; exit 1; }

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

LAYOUT_CHECK = $(PYTHON) scripts/check_layout.py --settings flow/settings.mk \
               --interface doc/interface.rst --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

# The check itself must fail on every spoiled copy of the layout
check-layout: $(LAYOUT_DIR)/placed.odb
	@$(LAYOUT_CHECK) --def $(LAYOUT_DIR)/placed.def
	@$(LAYOUT_CHECK) --def $(LAYOUT_DIR)/placed.def --mutate all

# The routed layout, whose chains the clock tree stage stitched again
check-layout-final: $(LAYOUT_DIR)/final.odb
	@$(LAYOUT_CHECK) --def $(LAYOUT_DIR)/final.def

early-layout: $(LAYOUT_DIR)/placed.odb
	$(SIGNOFF) run signoff/snoop_agent.toml --early $(LAYOUT_DIR)/placed.def --out $(LAYOUT_DIR)/early

# The README's picture, a small copy committed with its generator
doc-picture: $(LAYOUT_DIR)/final.png flow/scale_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd src=$(LAYOUT_DIR)/final.png -rd dst=doc/layout.png \
	    -rd width=800 -r flow/scale_picture.py

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

CTS_INPUTS = $(LAYOUT_DIR)/placed.odb $(wildcard $(dir $(LAYOUT_SDC))*.sdc) $(IDEAL_SKEW_TCL) flow/skew_schedule.tcl flow/skew_groups.tcl \
             flow/cts.tcl flow/shift_mode.tcl flow/scan.tcl $(wildcard $(dir $(SHIFT_SDC))*.sdc) $(PNR_HOOKS)
CTS_VALUES = LAYOUT_SDC SHIFT_SDC MAX_FANOUT SLOW_LIB_FILES FAST_LIB_FILES SET_RC_TCL REPORT_PATHS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
             MIN_CLK_ROUTING_LAYER CLOCK_MUX_PATTERN CLOCK_MUX_CELL CTS_WIRE_LAYER CTS_BUF_LIST CTS_ROOT_BUF CTS_MAX_SKEW CTS_MAX_SLEW \
             CTS_SETUP_MARGIN HOLD_MARGIN DONT_USE_CELLS SCAN_ENABLE SLEW_MARGIN CAP_MARGIN \
             SCAN_DOMAINS SCAN_IN SCAN_OUT SCAN_SYNC_PATTERN

cts: $(LAYOUT_DIR)/cts.odb
	@cat $(LAYOUT_DIR)/reports/cts_summary.rpt

$(LAYOUT_STAMP)/cts: $(LAYOUT_DIR)/placed.odb FORCE
	@$(STAMP) $@ $(foreach name,$(CTS_VALUES),--value '$(name)=$($(name))') $(CTS_INPUTS)

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_STAMP)/cts
	$(call layout_run,flow/cts.tcl,cts)

# ------------------------------------------------------------------------------
# Scripts run by hand in the flow's environment
# ------------------------------------------------------------------------------

layout-script:
	$(call layout_run,$(SCRIPT),$(notdir $(basename $(SCRIPT))))

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

ROUTE_INPUTS = $(LAYOUT_DIR)/cts.odb $(wildcard $(dir $(LAYOUT_SDC))*.sdc) flow/route.tcl flow/shift_mode.tcl $(PNR_HOOKS) \
               $(wildcard $(dir $(SHIFT_SDC))*.sdc)
ROUTE_VALUES = LAYOUT_SDC SHIFT_SDC MAX_FANOUT SLOW_LIB_FILES FAST_LIB_FILES SET_RC_TCL EXTRACTION_RULES SLEW_MARGIN CAP_MARGIN CTS_WIRE_LAYER ROUTE_SETUP_MARGIN HOLD_MARGIN DONT_USE_CELLS \
               SCAN_ENABLE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER

route: $(LAYOUT_DIR)/routed.odb
	@cat $(LAYOUT_DIR)/reports/route_summary.rpt

$(LAYOUT_STAMP)/route: $(LAYOUT_DIR)/cts.odb FORCE
	@$(STAMP) $@ $(foreach name,$(ROUTE_VALUES),--value '$(name)=$($(name))') $(ROUTE_INPUTS)

$(LAYOUT_DIR)/routed.odb: $(LAYOUT_STAMP)/route
	$(call layout_run,flow/route.tcl,route)

# ------------------------------------------------------------------------------
# Repair on extracted wires and fill
# ------------------------------------------------------------------------------

ECO_INPUTS = $(LAYOUT_DIR)/routed.odb $(wildcard $(dir $(LAYOUT_SDC))*.sdc) $(wildcard $(dir $(SHIFT_SDC))*.sdc) \
             flow/eco.tcl flow/shift_mode.tcl flow/skew_schedule.tcl flow/skew_groups.tcl $(PNR_HOOKS)
ECO_VALUES = LAYOUT_SDC SHIFT_SDC SLOW_LIB_FILES FAST_LIB_FILES SET_RC_TCL EXTRACTION_RULES MAX_FANOUT SLEW_MARGIN \
             CAP_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN PORT_BUFFER FILL_CELLS DONT_USE_CELLS SCAN_ENABLE \
             MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER REPORT_PATHS SKEW_BALANCE_BUFFERS

eco: $(LAYOUT_DIR)/final.odb
	@cat $(LAYOUT_DIR)/reports/eco_summary.rpt

$(LAYOUT_STAMP)/eco: $(LAYOUT_DIR)/routed.odb FORCE
	@$(STAMP) $@ $(foreach name,$(ECO_VALUES),--value '$(name)=$($(name))') $(ECO_INPUTS)

$(LAYOUT_DIR)/final.odb: $(LAYOUT_STAMP)/eco
	$(call layout_run,flow/eco.tcl,eco)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

CELL_GDS ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt

gds: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb flow/gds.py
	@mkdir -p $(LAYOUT_DIR)/logs
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(LAYOUT_DIR)/final.def -rd gds=$@ \
	    -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	    -r flow/gds.py > $(LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/logs/gds.log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEW_DIR      := $(LAYOUT_DIR)/views
VIEW_WORK     := $(LAYOUT_DIR)/view_work
VIEW_CORNERS  := SS TT FF
VIEW_MODES    := func shift
VIEW_LIBS_SS  := $(SLOW_LIB_FILES)
VIEW_LIBS_TT  := $(TYP_LIB_FILES)
VIEW_LIBS_FF  := $(FAST_LIB_FILES)
VIEW_SDC_func  := $(LAYOUT_SDC)
VIEW_SDC_shift := $(SHIFT_SDC)

VIEW_SPEFS     = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/snoop_agent_$(corner).spef)
VIEW_LIBERTY   = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/snoop_agent_$(corner).lib)
VIEW_SDCS      = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/snoop_agent_$(mode)_$(corner).sdc))

.PHONY: views-check integration-tables

views: $(LAYOUT_DIR)/final.gds $(VIEW_DIR)/snoop_agent.lef $(VIEW_DIR)/snoop_agent.v $(VIEW_SPEFS) $(VIEW_LIBERTY) \
       $(VIEW_SDCS) views-check

# Run a view script with its log kept
define view_run
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK) $(LAYOUT_DIR)/logs
	@echo "views: $(2)"
	@$(3) $(PNR_RUN) $(1) > $(LAYOUT_DIR)/logs/views_$(2).log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/views_$(2).log; exit 1; }
	@if grep -E '$(UNMATCHED_CONSTRAINT)' $(LAYOUT_DIR)/logs/views_$(2).log; then \
	    echo "views: $(2): a constraint matches nothing"; exit 1; fi
endef

# The kit has one extraction corner, so the three SPEF names share one file.
$(VIEW_WORK)/layout.done: $(LAYOUT_DIR)/final.odb flow/views_layout.tcl
	$(call view_run,flow/views_layout.tcl,layout)
	@for corner in $(VIEW_CORNERS); do ln -f $(VIEW_DIR)/snoop_agent.spef $(VIEW_DIR)/snoop_agent_$$corner.spef; done
	@rm $(VIEW_DIR)/snoop_agent.spef
	@touch $@

$(VIEW_DIR)/snoop_agent.lef $(VIEW_DIR)/snoop_agent.v $(VIEW_SPEFS): $(VIEW_WORK)/layout.done

# Stand-alone constraints of each mode and corner, with the budgets counted
# from that corner's arrivals
$(VIEW_DIR)/snoop_agent_%.sdc: $(VIEW_WORK)/layout.done flow/views_sdc.tcl flow/skew_schedule.tcl \
                               $(wildcard constraints/*/*.sdc)
	$(call view_run,flow/views_sdc.tcl,sdc_$*,\
	    VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    VIEW_MODE_SDC=$(VIEW_SDC_$(word 1,$(subst _, ,$*))) VIEW_LIB_FILES="$(VIEW_LIBS_$(word 2,$(subst _, ,$*)))" \
	    VIEW_SPEF=$(VIEW_DIR)/snoop_agent_$(word 2,$(subst _, ,$*)).spef VIEW_SDC=$@ SKEW_SCHEDULE=flow/skew_schedule.tcl)

$(VIEW_DIR)/snoop_agent_%.lib: $(VIEW_WORK)/layout.done $(VIEW_DIR)/snoop_agent_func_%.sdc flow/views.tcl
	$(call view_run,flow/views.tcl,lib_$*,\
	    VIEW_CORNER=$* VIEW_LIB_FILES="$(VIEW_LIBS_$*)" VIEW_SPEF=$(VIEW_DIR)/snoop_agent_$*.spef \
	    VIEW_SDC=$(VIEW_DIR)/snoop_agent_func_$*.sdc VIEW_MODEL_SDC=$(VIEW_WORK)/model_$*.sdc VIEW_LIB=$@)

# ------------------------------------------------------------------------------
# Hand-off constraints read with the netlist
# ------------------------------------------------------------------------------

STA ?= sta

sdc_check = CHECK_SDC=$(1) CHECK_NETLIST=$(VIEW_DIR)/snoop_agent.v CHECK_LIB_FILES="$(VIEW_LIBS_SS)" \
    $(STA) -no_init -no_splash -exit flow/check_sdc.tcl > $(2) 2>&1

# Every hand-off SDC, then two spoiled copies that must fail for their fault:
# an unknown command and a port that the netlist lacks
views-check: $(VIEW_SDCS) $(VIEW_DIR)/snoop_agent.v flow/check_sdc.tcl
	@mkdir -p $(VIEW_WORK)
	@for sdc in $(VIEW_SDCS); do \
	    log=$(VIEW_WORK)/check_$$(basename $$sdc .sdc).log; \
	    $(call sdc_check,$$sdc,$$log) || { tail -20 $$log; exit 1; }; \
	    tail -1 $$log; \
	done
	@{ cat $(VIEW_DIR)/snoop_agent_func_SS.sdc; echo 'set_ideal_net_of_ports [get_ports clk_nest]'; } \
	    > $(VIEW_WORK)/spoiled_command.sdc
	@{ cat $(VIEW_DIR)/snoop_agent_func_SS.sdc; echo 'set_load 10 [get_ports ring_presp_spare]'; } \
	    > $(VIEW_WORK)/spoiled_port.sdc
	@for fault in 'command:invalid command name' "port:port 'ring_presp_spare' not found"; do \
	    spoiled=$${fault%%:*}; log=$(VIEW_WORK)/check_spoiled_$$spoiled.log; \
	    if $(call sdc_check,$(VIEW_WORK)/spoiled_$$spoiled.sdc,$$log); then \
	        echo "views-check: the spoiled SDC ($$spoiled) read cleanly, so the check sees nothing"; exit 1; fi; \
	    grep -q "$${fault#*:}" $$log || { tail -5 $$log; echo "views-check: the spoiled SDC ($$spoiled) failed for another cause"; exit 1; }; \
	    echo "views-check: spoiled SDC ($$spoiled) refused"; \
	done

# ------------------------------------------------------------------------------
# Integration tables
# ------------------------------------------------------------------------------

# The generated tables of the integration notes, from the views of the layout
# that VIEW_SOURCE names (a run or commit). TABLE_VIEWS may name the views
# folder of another layout, with its final.def one level up, and that folder is
# then only read, never rebuilt.
TABLE_VIEWS ?= $(VIEW_DIR)
TABLE_DEF   ?= $(dir $(patsubst %/,%,$(TABLE_VIEWS)))final.def

ifeq ($(TABLE_VIEWS),$(VIEW_DIR))
TABLE_INPUTS := $(VIEW_LIBERTY) $(VIEW_DIR)/snoop_agent.lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/snoop_agent_func_$(corner).sdc)
endif

integration-tables: $(TABLE_INPUTS) scripts/port_timing_table.py
	@test -n "$(VIEW_SOURCE)" || { echo "integration-tables: name the layout in VIEW_SOURCE"; exit 1; }
	$(PYTHON) scripts/port_timing_table.py --lib $(foreach corner,$(VIEW_CORNERS),$(corner)=$(TABLE_VIEWS)/snoop_agent_$(corner).lib) \
	    --schedule $(foreach corner,$(VIEW_CORNERS),$(corner)=$(TABLE_VIEWS)/snoop_agent_func_$(corner).sdc) \
	    --constraints $(wildcard $(dir $(LAYOUT_SDC))*.sdc) --lef $(TABLE_VIEWS)/snoop_agent.lef --def $(TABLE_DEF) \
	    --document doc/integration.rst --source "$(VIEW_SOURCE)"

# ------------------------------------------------------------------------------
# IR-drop feed points
# ------------------------------------------------------------------------------

# The top's M8 pitch of each net, as the integration notes, section 5, assume
TOP_M8_PITCH ?= 32
IR_SOURCES   := signoff/power_sources.toml

ir-sources: $(LAYOUT_DIR)/floorplan.odb scripts/ir_sources.py
	$(PYTHON) scripts/ir_sources.py --def $(LAYOUT_DIR)/floorplan.def --pitch $(TOP_M8_PITCH) --out $(IR_SOURCES)

# The committed feed points must be those of the current floorplan
ir-sources-check: $(LAYOUT_DIR)/floorplan.odb scripts/ir_sources.py
	$(PYTHON) scripts/ir_sources.py --def $(LAYOUT_DIR)/floorplan.def --pitch $(TOP_M8_PITCH) \
	    --out $(LAYOUT_DIR)/power_sources.toml
	@cmp $(LAYOUT_DIR)/power_sources.toml $(IR_SOURCES) || \
	    { echo "$(IR_SOURCES) is not that of the current floorplan: run make ir-sources"; exit 1; }
