# ----------------------------------------------------------------------
# flow.mk    Make targets of the tile flow
# ----------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
REPOSITORY     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

TILE_CONFIG    := $(REPOSITORY)/flow/sd_tile/config.mk
TILE_WORK      ?= $(REPOSITORY)/build/sd_tile
TILE_VARIANT   ?= base
TILE_RESULTS    = $(TILE_WORK)/results/asap7/sd_tile/$(TILE_VARIANT)
TILE_VIEWS      = $(REPOSITORY)/build/sd_tile/views
TILE_CELL_LEFS  = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*L_1x_*.lef)
TILE_GPL_ODB    = $(TILE_RESULTS)/3_3_place_gp.odb
TILE_CI_ODB     = $(REPOSITORY)/build/sd_tile/ci/results/asap7/sd_tile/base/3_3_place_gp.odb

# ----------------------------------------------------------------------
# Flow invocation
# ----------------------------------------------------------------------
# The platform assigns DONT_USE_CELLS itself, so only the command line can
# set it. DFFHQx4 and DFFLQx4 have no scan twin, and scan flops and clock
# gates stay free for sizing.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*

# Runs repeat exactly only at one thread count, so it is pinned.
TILE_CORES ?= 8

TILE_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(TILE_CONFIG) \
            WORK_HOME=$(TILE_WORK) \
            FLOW_VARIANT=$(TILE_VARIANT) \
            NUM_CORES=$(TILE_CORES) \
            DONT_USE_CELLS='$(TILE_DONT_USE)'

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-route tile-final tile-eco tile-abstract tile-views tile-check tile-report tile-ci-checks tile-ci

tile-synth:
	$(TILE_MAKE) synth

tile-floorplan: tile-synth
	$(TILE_MAKE) floorplan

tile-gpl: tile-floorplan
	$(TILE_MAKE) 3_3_place_gp

tile-place: tile-floorplan
	$(TILE_MAKE) place
	ODB_FILE=$(TILE_RESULTS)/3_place.odb DEF_FILE=$(TILE_RESULTS)/3_place.def \
	  openroad -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl
	python3 $(REPOSITORY)/flow/common/layout_image.py $(TILE_RESULTS)/3_place.def \
	  $(TILE_WORK)/sd_tile_placed.png $(foreach lef,$(TILE_CELL_LEFS),--lef $(lef))

tile-cts: tile-place
	$(TILE_MAKE) cts

tile-route: tile-cts
	$(TILE_MAKE) route

tile-final: tile-cts
	$(TILE_MAKE) finish

# The last fixes run on a copy of the routed database, as the eco variant.
TILE_ECO_RESULTS = $(TILE_WORK)/results/asap7/sd_tile/eco
TILE_ECO_MAKE    = $(TILE_MAKE) FLOW_VARIANT=eco

tile-eco:
	rm -rf $(TILE_ECO_RESULTS) $(TILE_WORK)/logs/asap7/sd_tile/eco $(TILE_WORK)/reports/asap7/sd_tile/eco
	mkdir -p $(TILE_ECO_RESULTS)
	cp $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_ECO_RESULTS)/
	$(TILE_ECO_MAKE) run RUN_SCRIPT=$(REPOSITORY)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(TILE_ECO_MAKE) do-6_report do-gds

# ----------------------------------------------------------------------
# Boundary views
# ----------------------------------------------------------------------
# One corner per session, because with both loaded the fast view takes
# the slow clock-to-output.
VIEW_SOURCE ?= 6_final

tile-abstract: tile-final
	$(MAKE) -f $(REPOSITORY)/flow/flow.mk tile-views

tile-views:
	mkdir -p $(TILE_VIEWS)
	for corner in slow fast typical; do \
	  $(TILE_MAKE) run RUN_SCRIPT=$(REPOSITORY)/flow/common/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner SKIP_DRIVING_CELL=1 \
	    VIEW_SOURCE=$(VIEW_SOURCE) VIEW_DIR=$(TILE_VIEWS) || exit 1; \
	done

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
REPORT_SOURCE ?= 3_place

tile-report:
	$(TILE_MAKE) run RUN_SCRIPT=$(REPOSITORY)/flow/common/report_stage.tcl \
	  RUN_LOG_NAME_STEM=report_$(REPORT_SOURCE) REPORT_SOURCE=$(REPORT_SOURCE)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
CHECK_SOURCE ?= 3_place

tile-check:
	ODB_FILE=$(TILE_RESULTS)/$(CHECK_SOURCE).odb DEF_FILE=$(TILE_RESULTS)/$(CHECK_SOURCE).def \
	  openroad -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl
	python3 $(REPOSITORY)/scripts/check_floorplan.py tile \
	  --def $(TILE_RESULTS)/$(CHECK_SOURCE).def --config $(TILE_CONFIG)

tile-ci-checks:
	$(TILE_MAKE) run RUN_SCRIPT=$(REPOSITORY)/flow/common/ci_checks.tcl \
	  RUN_LOG_NAME_STEM=ci_checks_func CHECK_SOURCE=$(CHECK_SOURCE) \
	  SIGNOFF_MODE=func SCAN_CONTROLS_FREE=0
	$(TILE_MAKE) run RUN_SCRIPT=$(REPOSITORY)/flow/common/ci_checks.tcl \
	  RUN_LOG_NAME_STEM=ci_checks_shift CHECK_SOURCE=$(CHECK_SOURCE) \
	  SIGNOFF_MODE=shift SCAN_CONTROLS_FREE=0

tile-ci:
	bash $(REPOSITORY)/scripts/ci_flow.sh
