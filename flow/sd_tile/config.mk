# ----------------------------------------------------------------------
# config.mk    Search tile settings for OpenROAD-flow-scripts
# ----------------------------------------------------------------------

REPOSITORY    := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_FLOW_DIR := $(REPOSITORY)/flow/sd_tile
COMMON_DIR    := $(REPOSITORY)/flow/common

export DESIGN_NAME     = sd_tile
export DESIGN_NICKNAME = sd_tile
export PLATFORM        = asap7

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------
export VERILOG_FILES = $(REPOSITORY)/rtl/sd_pkg.sv \
                       $(REPOSITORY)/rtl/sd_clock_gate.sv \
                       $(REPOSITORY)/rtl/sd_tile.sv \
                       $(REPOSITORY)/rtl/sd_fwd_stage.sv \
                       $(REPOSITORY)/rtl/sd_ret_stage.sv \
                       $(REPOSITORY)/rtl/sd_factor_bank.sv \
                       $(REPOSITORY)/rtl/sd_slot_queue.sv \
                       $(REPOSITORY)/rtl/sd_rotation.sv \
                       $(wildcard $(REPOSITORY)/rtl/sd_search*.sv) \
                       $(wildcard $(REPOSITORY)/rtl/sd_symbol_setup*.sv) \
                       $(wildcard $(REPOSITORY)/rtl/sd_decide*.sv)

export SDC_FILE    = $(REPOSITORY)/constraints/sd_tile.sdc
export TIMING_SDC  = $(SDC_FILE)

# Scan controls stay free in the flow, and sign-off holds them by mode.
export SCAN_CONTROLS_FREE = 1

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# The typical corner serves only the boundary view that sign-off reads for power.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

export LAYER_PARASITICS_FILE = $(COMMON_DIR)/set_rc.tcl

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1176
# The stock adder map builds every adder from ripple chains of full-adder
# cells, which missed the rotation products by 85 ps. Left empty, the
# carry logic is mapped for delay.
export ADDER_MAP_FILE =
# Keeps state registers as written, so the RTL comparison can pair them.
export SYNTH_SCRIPT = $(COMMON_DIR)/synth.tcl

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# With CHILDREN_PER_CYCLE = 1 the placed tile holds 4,427 um2 of cells,
# scan flops included, so 58% asks for a core of 7,633 um2. The 84.672 x
# 90.720 um core holds it at 57.6%. Width is about 1.1 h - 15, so eight
# tiles, the strip, channels and turn column make a die near 2.2:1. Sides
# are whole numbers of sites, rows and M4 and M5 pitches, so the top can set
# a tile on its tracks in both orientations.
export DIE_AREA  = 0 0 86.832 92.880
export CORE_AREA = 1.080 1.080 85.752 91.800

export FOOTPRINT_TCL      = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export PDN_TCL            = $(TILE_FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export PLACE_DENSITY         = 0.64
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------
# Register leaves take BUFx4f and the H-tree levels BUFx6f. The tree
# builder puts its root buffer at the root and first fan-out of every gated
# branch, so those stay BUFx12f, which keeps the insertion delay within
# 10 ps of an all-BUFx12f tree (BUFx6f there added 25 ps). The builder's
# own wiring rule is off, and clock_rule.tcl sets one before global routing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -root_buf BUFx12f_ASAP7_75t_L \
                  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
                  -sink_clustering_buffer BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
# One search net reached 0.349 ns of slew after routing against 0.32 ns,
# 9% over its estimate, so repair aims 20% below the limit.
export SLEW_MARGIN            = 20

# An ECO's router found no access to this pin (DRT-1231), so its net is
# routed afresh there.
export ECO_REROUTE_PINS = u_banks/g_bank[1].g_beat[4].beat_q[46]$$_DFF_P_/SI

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/clock_rule.tcl
# Runs after the last repair, so no buffer that repair leaves without a
# load is routed.
export PRE_DETAIL_ROUTE_TCL = $(COMMON_DIR)/dead_buffers.tcl

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
export SKIP_REPORT_METRICS = 1
