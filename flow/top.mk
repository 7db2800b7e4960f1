# ----------------------------------------------------------------------
# top.mk    Detector top flow targets
# ----------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
BUILD      ?= build

TOP_CONFIG  := $(CURDIR)/flow/sd_top/config.mk
TOP_WORK    ?= $(CURDIR)/$(BUILD)/sd_top
TOP_RESULTS  = $(TOP_WORK)/results/asap7/sd_top/base
TOP_SYNTH_V  = $(TOP_RESULTS)/1_2_yosys.v
TOP_GPL_ODB  = $(TOP_RESULTS)/3_3_place_gp.odb
TOP_TILE_VIEWS ?= $(CURDIR)/$(BUILD)/sd_tile/views

# The platform sets DONT_USE_CELLS itself, so the list is given here.
# The x4 flops have no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* \
               DFFASRHQNx1_ASAP7_75t_*

# Runs repeat exactly only at one thread count, so it is pinned.
TOP_CORES ?= 8

TOP_FLOW = $(MAKE) -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(TOP_CONFIG) \
             WORK_HOME=$(TOP_WORK) \
             TILE_VIEWS=$(TOP_TILE_VIEWS) \
             NUM_CORES=$(TOP_CORES) \
             DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-gpl top-cts top-final top-eco top-views top-report

# ----------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------
# The top reads the routed tile as a hard macro.
top-views: $(TOP_TILE_VIEWS)/sd_tile.lef

$(TOP_TILE_VIEWS)/sd_tile.lef:
	$(MAKE) tile-abstract

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
top-synth: top-views
	$(TOP_FLOW) synth

top-floorplan: top-views
	$(TOP_FLOW) floorplan

top-gpl: top-views
	$(TOP_FLOW) $(TOP_GPL_ODB)

top-place: top-views
	$(TOP_FLOW) place

top-cts: top-views
	$(TOP_FLOW) cts

top-final: top-views
	$(TOP_FLOW) finish

# The last fixes run on a copy of the routed database, as the eco variant.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/sd_top/eco

top-eco:
	rm -rf $(TOP_ECO_RESULTS) $(TOP_WORK)/logs/asap7/sd_top/eco $(TOP_WORK)/reports/asap7/sd_top/eco
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/
	$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds

# ----------------------------------------------------------------------
# Figures and picture
# ----------------------------------------------------------------------
TOP_STAGE ?= 3_place

top-report:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/sd_top/report.tcl \
	  RUN_LOG_NAME_STEM=report_$(TOP_STAGE) REPORT_STAGE=$(TOP_STAGE) \
	  REPORT_CLOCK=$(if $(filter 4_% 5_% 6_%,$(TOP_STAGE)),1,0) \
	  REPORT_BOXES=$(TOP_WORK)/$(TOP_STAGE)_boxes.txt
	$(PYTHON_EXE) $(CURDIR)/flow/sd_top/picture.py $(TOP_WORK)/$(TOP_STAGE)_boxes.txt \
	  $(TOP_WORK)/$(TOP_STAGE).png
