# ==============================================================================
# settings.mk - layout settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

FLOW_HOME             ?= /opt/orfs/flow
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

# Fast corner (FF, 0.77 V, 0 C), for hold. The macros have one view for all.
# The kit's later copy of one RVT library is left out, so each cell is read once.
FAST_LIB_FILES        ?= $(filter-out %_250407.lib.gz,$(foreach vt,RVT LVT SLVT, \
                         $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))) \
                         $(LIB_DIR)/fakeram_256x128.lib \
                         $(LIB_DIR)/fakeregfile_128x64.lib

# Typical corner (TT, 0.7 V, 25 C), for the hand-off views
TYP_LIB_FILES         ?= $(foreach vt,RVT LVT SLVT, \
                         $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)) \
                         $(LIB_DIR)/fakeram_256x128.lib \
                         $(LIB_DIR)/fakeregfile_128x64.lib

EXTRACTION_RULES      ?= $(PLATFORM_DIR)/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

DESIGN_NAME           ?= snoop_agent
LAYOUT_NETLIST        ?= $(BUILD)/synth/snoop_agent.v
LAYOUT_SDC            ?= constraints/func/snoop_agent.sdc
SHIFT_SDC             ?= constraints/shift/snoop_agent.sdc
IDEAL_SKEW_TCL        ?= flow/ideal_skew.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

CORE_UTILIZATION      ?= 53
CORE_MARGIN           ?= 2.16

# Die width over height, long east-west
DIE_ASPECT_RATIO      ?= 1.6

# Core of the release 1.1 RTL freeze (commit bcdeafb), from the die of
# 294.192 x 183.870 um (1.6:1 and 54,093.1 um2) less CORE_MARGIN on each side
FROZEN_CORE           ?= 289.872 179.550

DIR_MACRO             ?= fakeram_256x128
DIR_MACRO_COUNT       ?= 12
BUF_MACRO             ?= fakeregfile_128x64
BUF_MACRO_COUNT       ?= 4
MACRO_CHANNEL         ?= 10
# Each buffer macro has 212 pins on one 33.6 um edge, so a pair's channel
# carries over 400 nets out to the logic band.
BUF_MACRO_CHANNEL     ?= 24
BUF_MACRO_OFFSET      ?= 24

# The directory row stands one M4 pitch below the core's top, since placing a
# macro moves its pins onto the tracks.
MACRO_TRACK_MARGIN    ?= 0.048

# Keep-outs around macros, cut from the rows
MACRO_ROWS_HALO_X     ?= 1.0
MACRO_ROWS_HALO_Y     ?= 1.08

# Power grid: the M5 strap pitch also spaces the buffer macro pairs
PDN_M5_PITCH          ?= 5.4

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
# first placement, from the L2 update pins into the in-flight compare. The
# placer's own buffering only steers the net weights and is not kept, since
# it left about 5,000 buffers that the repair after the tree did not need.
GLOBAL_PLACEMENT_ARGS ?= -timing_driven_net_weight_max 10 -timing_driven_nets_percentage 20 \
                         -keep_resize_below_overflow 0
SLEW_MARGIN           ?= 20
MAX_FANOUT            ?= 48
CAP_MARGIN            ?= 20
# LVT is the base flavour: repair may not fall back to RVT, and SLVT is taken
# only where a path needs it.
DONT_USE_CELLS        ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R
TIME_CORNER           ?= SS
REPORT_PATHS          ?= 10

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# Clock wires are estimated on M5, where the trunks run, not at the
# platform's average.
CTS_WIRE_LAYER        ?= M5
# SLVT buffers keep the insertion delay under 350 ps at SS; they are about
# 2% of the cells.
CTS_BUF_LIST          ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CTS_ROOT_BUF          ?= BUFx24_ASAP7_75t_SL
# Sizes that a scheduled group's own leaf may take to balance the group, in the
# tree's flavour and no wider than its largest buffer
SKEW_BALANCE_BUFFERS  ?= BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                         BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CLOCK_MUX_PATTERN     ?= *clock_mux.mux_cell
CLOCK_MUX_CELL        ?= AO22x2_ASAP7_75t_SL
CTS_MAX_SKEW          ?= 50
CTS_MAX_SLEW          ?= 50
CTS_SETUP_MARGIN      ?= 10
# The macros' 50 ps input hold and 8 ps of uncertainty are in the
# constraints; the margin covers the estimate's error against extraction.
HOLD_MARGIN           ?= 5

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

ROUTE_SETUP_MARGIN    ?= 5

# Repair on extracted wires. The hold margin covers the gap between this
# extraction and sign-off's, seen at about 6 ps on input ports at FF. At 10 it
# left 11.9 ps of hold in sign-off on the release 1.1 outline, under release
# 1.0's 13.0 ps, and 12 costs about 190 more hold buffers.
ECO_SETUP_MARGIN      ?= 0
ECO_HOLD_MARGIN       ?= 12
# Functional ECO (flow/functional_eco.tcl). The patch's cells are spread by
# the global placer with routes in view among the locked start cells, and the
# signal nets of the cells whose outline comes within ECO_NEIGHBOUR_RADIUS um of
# a new cell's are routed again with the patch. Without spreading and
# neighbours, a patch of 1,556 cells left about 1,000 router violations in the
# densest area of the place unit (run record eco_1_2, run I), and with
# spreading alone the router stalled at about 265 (run N). Repair aims at
# margins above release 1.0's +45.7 ps setup and +13.0 ps hold in the
# functional mode (the start layout had +14.5 ps of hold on the router's
# extraction and +14.0 ps in sign-off); scan links are held to the start
# layout's own ECO_HOLD_MARGIN. The radius and the hold margin keep the nets
# that the ECO routes again under the goal (runs M to R).
ECO_NEIGHBOUR_RADIUS  ?= 0.5
ECO_SPREAD_DENSITY    ?= 0.6
PATCH_SETUP_MARGIN    ?= 50
PATCH_HOLD_MARGIN     ?= 13
PORT_BUFFER           ?= BUFx3_ASAP7_75t_L
# Fill of every threshold voltage, since each implant row must be continued
FILL_CELLS            ?= $(foreach vt,R L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5, \
                         $(cell)_ASAP7_75t_$(vt)))

export PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEFS MAKE_TRACKS SET_RC_TCL PLACE_SITE
export SLOW_LIB_FILES FAST_LIB_FILES TYP_LIB_FILES EXTRACTION_RULES DESIGN_NAME LAYOUT_NETLIST LAYOUT_SDC SHIFT_SDC IDEAL_SKEW_TCL
export FLOW_HOME
export CORE_UTILIZATION DIE_ASPECT_RATIO CORE_MARGIN FROZEN_CORE
export DIR_MACRO DIR_MACRO_COUNT BUF_MACRO BUF_MACRO_COUNT MACRO_CHANNEL BUF_MACRO_CHANNEL BUF_MACRO_OFFSET MACRO_TRACK_MARGIN
export PDN_M5_PITCH MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAP_CELL_NAME TAP_DISTANCE
export IO_PLACER_H IO_PLACER_V PIN_CORNER_SPAN PIN_MIN_TRACKS
export SCAN_SWAP SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_DOMAINS SCAN_SYNC_PATTERN SCAN_OUT_BUFFER
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
export ROUTE_SETUP_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_NEIGHBOUR_RADIUS ECO_SPREAD_DENSITY PATCH_SETUP_MARGIN PATCH_HOLD_MARGIN PORT_BUFFER FILL_CELLS
export CLOCK_MUX_PATTERN CLOCK_MUX_CELL CTS_WIRE_LAYER CTS_BUF_LIST CTS_ROOT_BUF SKEW_BALANCE_BUFFERS CTS_MAX_SKEW CTS_MAX_SLEW CTS_SETUP_MARGIN HOLD_MARGIN
export PLACE_DENSITY GLOBAL_PLACEMENT_ARGS SLEW_MARGIN MAX_FANOUT CAP_MARGIN DONT_USE_CELLS TIME_CORNER REPORT_PATHS
