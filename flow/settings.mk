# ==============================================================================
# settings.mk - layout settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

PLATFORM_DIR          ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR               ?= $(PLATFORM_DIR)/lib/NLDM
TECH_LEF              ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF                ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS            ?= $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MAKE_TRACKS           ?= $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SET_RC_TCL            ?= $(PLATFORM_DIR)/setRC.tcl
PLACE_SITE            ?= asap7sc7p5t

# Slow corner (SS, 0.63 V, 100 C), every threshold voltage, macros last
SLOW_LIB_FILES        ?= $(foreach vt,RVT LVT SLVT, \
                         $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                         $(LIB_DIR)/fakeram_256x128.lib \
                         $(LIB_DIR)/fakeregfile_128x64.lib

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

DESIGN_NAME           ?= snoop_agent
LAYOUT_NETLIST        ?= $(BUILD)/synth/snoop_agent.v
LAYOUT_SDC            ?= constraints/func/snoop_agent.sdc
IDEAL_SKEW_TCL        ?= flow/ideal_skew.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

CORE_UTILIZATION      ?= 53
CORE_MARGIN           ?= 2.16

# Core height over width, for 1.6:1 long east-west
CORE_ASPECT_RATIO     ?= 0.625

DIR_MACRO             ?= fakeram_256x128
DIR_MACRO_COUNT       ?= 12
BUF_MACRO             ?= fakeregfile_128x64
BUF_MACRO_COUNT       ?= 4
MACRO_CHANNEL         ?= 10
BUF_MACRO_OFFSET      ?= 24

# The directory row stands one M4 pitch below the core's top, since placing a
# macro moves its pins onto the tracks.
MACRO_TRACK_MARGIN    ?= 0.048

# Keep-outs around macros, cut from the rows
MACRO_ROWS_HALO_X     ?= 1.0
MACRO_ROWS_HALO_Y     ?= 1.08

TAP_CELL_NAME         ?= TAPCELL_ASAP7_75t_R
TAP_DISTANCE          ?= 25

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

IO_PLACER_H           ?= M4 M6
IO_PLACER_V           ?= M5 M7
PIN_CORNER_SPAN       ?= 8
PIN_MIN_TRACKS        ?= 2

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Scan twin of each plain flop; the kit has none for flops with asynchronous
# set or reset, which the reset synchronizers use.
SCAN_SWAP             ?= DFFHQNx([123])_ASAP7_75t_(R|L|SL)=SDFHx\1_ASAP7_75t_\2 \
                         DFFLQNx([123])_ASAP7_75t_(R|L|SL)=SDFLx\1_ASAP7_75t_\2
SCAN_ENABLE           ?= scan_en
SCAN_IN               ?= scan_in
SCAN_OUT              ?= scan_out
SCAN_DOMAINS          ?= clk_nest:15 clk_reg:1

# Synchronizer stages by name, beside those found from their clocks
SCAN_SYNC_PATTERN     ?= _sync\.first_stage
SCAN_OUT_BUFFER       ?= BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

MIN_ROUTING_LAYER     ?= M2
MAX_ROUTING_LAYER     ?= M7
MIN_CLK_ROUTING_LAYER ?= M5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

PLACE_DENSITY         ?= 0.55

# Heavier timing weights and repair margins shorten the worst path of the
# first placement, from the L2 update pins into the in-flight compare.
GLOBAL_PLACEMENT_ARGS ?= -timing_driven_net_weight_max 10 -timing_driven_nets_percentage 20
SLEW_MARGIN           ?= 20
MAX_FANOUT            ?= 48
CAP_MARGIN            ?= 20
# LVT is the base flavour: repair may not fall back to RVT, and SLVT is taken
# only where a path needs it.
DONT_USE_CELLS        ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R
TIME_CORNER           ?= SS
REPORT_PATHS          ?= 10

export PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEFS MAKE_TRACKS SET_RC_TCL PLACE_SITE
export SLOW_LIB_FILES DESIGN_NAME LAYOUT_NETLIST LAYOUT_SDC IDEAL_SKEW_TCL
export CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN
export DIR_MACRO DIR_MACRO_COUNT BUF_MACRO BUF_MACRO_COUNT MACRO_CHANNEL BUF_MACRO_OFFSET MACRO_TRACK_MARGIN
export MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAP_CELL_NAME TAP_DISTANCE
export IO_PLACER_H IO_PLACER_V PIN_CORNER_SPAN PIN_MIN_TRACKS
export SCAN_SWAP SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_DOMAINS SCAN_SYNC_PATTERN SCAN_OUT_BUFFER
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
export PLACE_DENSITY GLOBAL_PLACEMENT_ARGS SLEW_MARGIN MAX_FANOUT CAP_MARGIN DONT_USE_CELLS TIME_CORNER REPORT_PATHS
