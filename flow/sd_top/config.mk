# ----------------------------------------------------------------------
# config.mk    Detector top settings for OpenROAD-flow-scripts
# ----------------------------------------------------------------------

PROJECT_ROOT  := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW_DIR  := $(PROJECT_ROOT)/flow/sd_top
COMMON_DIR    := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME     = sd_top
export DESIGN_NICKNAME = sd_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------
# The tile is a hard macro here, so only the top's own modules are read.
TILE_SOURCES = sd_tile.sv sd_fwd_stage.sv sd_ret_stage.sv sd_factor_bank.sv \
               sd_slot_queue.sv sd_rotation.sv sd_search%.sv \
               sd_symbol_setup%.sv sd_decide%.sv

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/sd_pkg.sv \
                       $(filter-out $(addprefix $(PROJECT_ROOT)/rtl/,$(TILE_SOURCES) sd_pkg.sv), \
                                    $(sort $(wildcard $(PROJECT_ROOT)/rtl/sd_*.sv)))

export SDC_FILE   = $(PROJECT_ROOT)/constraints/sd_top.sdc
export TIMING_SDC = $(SDC_FILE)

# The SDC selects its period by mode, which the flow's own scan of the
# file cannot follow.
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Scan controls stay free in the flow, and sign-off holds them by mode.
export SCAN_CONTROLS_FREE = 1

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
TILE_VIEWS ?= $(PROJECT_ROOT)/build/sd_tile/views
RAM_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
              $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
RAM_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
              $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

export ADDITIONAL_LEFS = $(TILE_VIEWS)/sd_tile.lef $(RAM_LEFS)
export ADDITIONAL_LIBS = $(TILE_VIEWS)/sd_tile_slow.lib $(RAM_LIBS)

# The SRAMs have no layout and stay empty in the GDS.
TILE_GDS ?= $(PROJECT_ROOT)/build/sd_tile/results/asap7/sd_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT. The SRAMs have
# one view, which serves both corners.
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/sd_tile_slow.lib $(RAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/sd_tile_fast.lib $(RAM_LIBS)

export LAYER_PARASITICS_FILE = $(COMMON_DIR)/set_rc.tcl

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The platform's adder map builds ripple chains of FAx1, which put the
# QR multiplier stage 270 ps over the period after placement. Without it
# ABC maps the carry logic for delay.
export ADDER_MAP_FILE =
# Keeps state registers as written, so the RTL comparison can pair them.
export SYNTH_SCRIPT = $(COMMON_DIR)/synth.tcl

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# The die is built around the outline of the tile view in use: a strip at
# the west end, two rows of four tiles with their channels, and the turn
# column at the east.
TILE_OUTLINE := $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(TILE_VIEWS)/sd_tile.lef)
export TILE_WIDTH  := $(word 1,$(TILE_OUTLINE))
export TILE_HEIGHT := $(word 2,$(TILE_OUTLINE))

# Strip: 3,354 um2 synthesized plus 0.073 um2 for each of 3,532 scan twins
# gives 3,612 um2 of cells, and with 2,468 um2 of SRAMs at 52% it needs
# 11,691 um2, which over the 188.73 um core height is 1,148 sites wide.
export STRIP_WIDTH    = 61.992
# Channels and margins are whole sites (0.054 um) and rows (0.27 um), so
# every macro edge falls on the placement grid.
export COLUMN_CHANNEL = 4.968
export ROW_CHANNEL    = 9.990
export TURN_WIDTH     = 7.992
export EDGE_MARGIN    = 1.080

CORE_WIDTH  := $(shell echo "$(STRIP_WIDTH) + 4 * $(TILE_WIDTH) + 3 * $(COLUMN_CHANNEL) + $(TURN_WIDTH)" | bc)
CORE_HEIGHT := $(shell echo "2 * $(TILE_HEIGHT) + $(ROW_CHANNEL)" | bc)
DIE_WIDTH   := $(shell echo "$(CORE_WIDTH) + 2 * $(EDGE_MARGIN)" | bc)
DIE_HEIGHT  := $(shell echo "$(CORE_HEIGHT) + 2 * $(EDGE_MARGIN)" | bc)

export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(EDGE_MARGIN) $(EDGE_MARGIN) \
                   $(shell echo "$(EDGE_MARGIN) + $(CORE_WIDTH)" | bc) \
                   $(shell echo "$(EDGE_MARGIN) + $(CORE_HEIGHT)" | bc)

export POST_FLOORPLAN_TCL   = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/floorplan.tcl
export PDN_TCL              = $(TOP_FLOW_DIR)/pdn.tcl

# Rows stop 2.5 um from a macro, so the 5 um channels between tiles keep
# no rows and carry the ring nets alone.
export MACRO_ROWS_HALO_X = 2.5
export MACRO_ROWS_HALO_Y = 2.0

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL        = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY                = 0.60

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/clock_hold.tcl
# With clusters sized by buffer load, leaves under the configuration
# registers' gates drove up to 24 pins over 55 um, and their clock slew
# reached 64 ps at TT against 60 ps, so clusters hold at most 12 sinks
# within 25 um. The builder's own wiring rule is off, and clock_rule.tcl
# sets one before global routing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -buf_list BUFx12f_ASAP7_75t_L \
                  -sink_clustering_size 12 -sink_clustering_max_diameter 25
# Delay stages ahead of the column taps and the turn tap. A trial tree
# without them clocked the tiles' registers 39 ps (SS) and 27 ps (FF)
# before the strip's, counting the tiles' own insertion of 157 to 222 ps
# at SS, and the turn registers 57 ps before.
export TILE_CLOCK_PAD         = 2
export STRIP_CLOCK_PAD        = 0
export TURN_CLOCK_PAD         = 6
# After the trunk, the strip's gated branches are raised in whole buffer
# stages to within 35 ps of its latest register, and the input stream's
# registers to 25 ps below that floor (clock_balance.tcl).
export STRIP_CLOCK_WINDOW     = 35
export STRIP_PORT_EARLY       = 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
# Hold at the SRAM inputs, over the clock's 10 ps (constraints/sd_top.sdc).
# SRAMs modelled by a typical view alone must hold 15 ps at FF in flat
# timing. Routing takes about 9 ps of the flow's estimate there (30 ps
# repaired, 20.8 ps read in release 1.2.1), so the margin stays at 20.
export SRAM_HOLD_MARGIN       = 20
export SETUP_SLACK_MARGIN     = 0
# A scan lockup latch's net to u_tile0 reached 0.327 ns of slew after
# routing against 0.32 ns, so repair aims 20% below the limit. The repair
# on global-route parasitics aims 30% below it (tile_pin_drivers.tcl).
export SLEW_MARGIN            = 20

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
# Runs after the last repair, so no buffer that repair leaves without a
# load is routed.
export PRE_DETAIL_ROUTE_TCL = $(COMMON_DIR)/dead_buffers.tcl

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
export SKIP_REPORT_METRICS  = 1
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final.tcl
