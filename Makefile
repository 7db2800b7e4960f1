# ----------------------------------------------------------------------
# Makefile    Detector build, checks and sign-off
# ----------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
BUILD   ?= build
SIGNOFF ?= signoff

export TMPDIR := /tmp

.PHONY: ci model-test cases cases-check unit bench-tile bench-top ci-flow ci-views early-tile early-top \
        signoff flat-timing clock-skew gate-scan gate-reset gate-self-test pictures power-sources \
        own-checks own-checks-selftest dead-cells handoff handoff-selftest scan-in-proof scan-in-selftest \
        flat-selftest endpoints-selftest readback clean

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
ci: model-test cases-check unit bench-tile bench-top endpoints-selftest ci-flow own-checks-selftest early-tile ci-views early-top

# ----------------------------------------------------------------------
# Model and generated cases
# ----------------------------------------------------------------------
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases
	$(PYTHON) tests/unit/gen_tile_bench_cases.py --out tests/cases

cases-check:
	rm -rf $(BUILD)/ci/cases
	mkdir -p $(BUILD)/ci/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/ci/cases
	$(PYTHON) tests/unit/gen_tile_bench_cases.py --out $(BUILD)/ci/cases
	diff -r -x 'unit_*' $(BUILD)/ci/cases tests/cases

# ----------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------
unit:
	bash tests/unit/run.sh $(BUILD)/unit

# ----------------------------------------------------------------------
# Sign-off: function
# ----------------------------------------------------------------------
# The tile's own bench is its design bench, and the top's bench tests all
# eight tiles where they stand. Mutants are drawn in CI at the top, whose RTL
# holds the tile's. The tile's own draw runs with the full sign-off, because
# the equivalence proof of one control mutant has only 2 to 4 s of its fixed
# 11 s processor limit to spare, and a survivor there misses the bar.
MUTANT_CORES ?= 12

bench-tile:
	$(SIGNOFF) run signoff/sd_tile.toml --only lock,design,bench,coverage -j $(MUTANT_CORES) --out $(BUILD)/ci/signoff_tile

bench-top:
	$(SIGNOFF) run signoff/sd_top.toml --only lock,design,bench,coverage,mutants -j $(MUTANT_CORES) --out $(BUILD)/ci/signoff_top

# ----------------------------------------------------------------------
# Flow and constraints
# ----------------------------------------------------------------------
# The tile runs through global placement with the floorplan check. The top
# is synthesized against views written from that placement, which serve
# only the constraint checks below.
ci-flow:
	bash scripts/ci_flow.sh

# Endpoint count of the flow check
endpoints-selftest:
	FLOW_HOME=$(FLOW_HOME) ENDPOINTS_OUT=$(BUILD)/ci/endpoints \
	  openroad -no_init -no_splash -exit -threads 1 tests/ci/unconstrained_selftest.tcl

early-tile:
	$(SIGNOFF) run signoff/sd_tile.toml --early $(TILE_CI_ODB) --out $(BUILD)/ci/early_tile

ci-views:
	$(MAKE) tile-views TILE_WORK=$(CURDIR)/$(BUILD)/sd_tile/ci VIEW_SOURCE=3_3_place_gp
	$(MAKE) top-synth

early-top:
	$(SIGNOFF) run signoff/sd_top.toml --early $(TOP_SYNTH_V) --out $(BUILD)/ci/early_top

# ----------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------
signoff:
	bash scripts/signoff.sh

# ----------------------------------------------------------------------
# Flat timing and gate-level runs
# ----------------------------------------------------------------------
flat-timing:
	bash scripts/flat_timing.sh --checks timing --out $(BUILD)/flat/timing

clock-skew:
	bash scripts/flat_timing.sh --checks skew --out $(BUILD)/flat/skew

gate-scan:
	bash tests/gate/run.sh scan tile
	bash tests/gate/run.sh scan top

gate-reset:
	bash tests/gate/run.sh reset tile
	bash tests/gate/run.sh reset top

gate-self-test:
	bash tests/gate/self_test.sh

# ----------------------------------------------------------------------
# Scan exception proof and flat timing self-test
# ----------------------------------------------------------------------
scan-in-proof:
	bash scripts/scan_in_proof.sh --out $(BUILD)/proof/scan_in

scan-in-selftest:
	$(PYTHON) scripts/scan_in_selftest.py --out $(BUILD)/proof/scan_in_selftest

flat-selftest:
	bash scripts/flat_timing_selftest.sh --jobs 2 --out $(BUILD)/flat/selftest

# ----------------------------------------------------------------------
# Committed pictures and bump points
# ----------------------------------------------------------------------
# The flow's final report draws the layouts; these are scaled copies.
TILE_REPORTS = $(BUILD)/sd_tile/reports/asap7/sd_tile/base
TOP_REPORTS  = $(BUILD)/sd_top/reports/asap7/sd_top/base

pictures:
	convert $(TILE_REPORTS)/final_all.webp.png -resize 480x -colors 64 doc/images/sd_tile_routed.png
	convert $(TOP_REPORTS)/final_all.webp.png -resize 900x -colors 64 doc/images/sd_top_routed.png
	convert $(TOP_REPORTS)/final_clocks.webp.png -resize 900x -colors 32 doc/images/sd_top_clock.png

power-sources:
	$(PYTHON) scripts/power_sources.py --def $(TOP_RESULTS)/6_final.def --out signoff/sd_top.power.toml

# ----------------------------------------------------------------------
# Own layout checks
# ----------------------------------------------------------------------
# The self-test makes its bad inputs from the tile that ci-flow placed.
own-checks:
	status=0; \
	$(PYTHON) scripts/check_floorplan.py tile --targets-only \
	  --def $(TILE_RESULTS)/6_final.def --config flow/sd_tile/config.mk || status=1; \
	$(PYTHON) scripts/check_floorplan.py top --targets-only \
	  --def $(TOP_RESULTS)/6_final.def --config flow/sd_top/config.mk \
	  --lef $(TOP_TILE_VIEWS)/sd_tile.lef || status=1; \
	exit $$status

own-checks-selftest:
	$(PYTHON) scripts/test_own_checks.py --jobs 4 --out $(BUILD)/checks/selftest \
	  --tile $(BUILD)/sd_tile/ci/results/asap7/sd_tile/base/3_3_place_gp.def

# ----------------------------------------------------------------------
# Cells that drive nothing
# ----------------------------------------------------------------------
# The tile is checked as synthesized and both levels as routed. Clock
# tree dummy loads are listed apart and pass.
DEAD_CELLS = openroad -no_init -no_splash -exit -threads 1 scripts/dead_cells.tcl

dead-cells:
	status=0; \
	DEAD_CELLS_NETLIST=$(TILE_RESULTS)/1_2_yosys.v $(DEAD_CELLS) || status=1; \
	DEAD_CELLS_NETLIST=$(TILE_RESULTS)/6_final.odb $(DEAD_CELLS) || status=1; \
	DEAD_CELLS_NETLIST=$(TOP_RESULTS)/6_final.odb $(DEAD_CELLS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------
# Router read-back
# ----------------------------------------------------------------------
# The router's first pass on each level's routed database, with the route
# stage's arguments and no edit, must find nothing, so that a later metal
# ECO reroutes only what it touches.
readback:
	bash scripts/readback/readback.sh \
	  tile=$(BUILD)/sd_tile/results/asap7/sd_tile/base/5_2_route.odb \
	  top=$(BUILD)/sd_top/results/asap7/sd_top/base/5_2_route.odb

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------
# Views, ring pin report and read-back of both routed levels in BUILD.
HANDOFF_OUT ?= $(BUILD)/handoff

handoff:
	bash scripts/handoff/handoff.sh --build $(BUILD) --out $(HANDOFF_OUT)

# The view read-back's self-test reads the sessions of the last make handoff.
handoff-selftest:
	$(PYTHON) scripts/handoff/ring_pins_selftest.py --work $(HANDOFF_OUT)/work/selftest \
	  --def $(BUILD)/sd_top/results/asap7/sd_top/base/6_final.def --lef $(BUILD)/sd_tile/views/sd_tile.lef
	$(PYTHON) scripts/handoff/views_selftest.py check --dir $(HANDOFF_OUT)/work/readback \
	  --work $(HANDOFF_OUT)/work/selftest_views

-include flow/flow.mk
-include flow/top.mk

clean:
	rm -rf $(BUILD)/ci
