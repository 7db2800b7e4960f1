# ----------------------------------------------------------------------
# Makefile    Detector build, checks and sign-off
# ----------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
BUILD   ?= build
SIGNOFF ?= signoff

export TMPDIR := /tmp

.PHONY: ci model-test cases cases-check unit bench-tile bench-top ci-flow ci-views early-tile early-top clean

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
ci: model-test cases-check unit bench-tile bench-top ci-flow early-tile ci-views early-top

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
# The tile is tested where it stands, by the top's bench, and by a bench of
# its own. Mutants are drawn in CI at the top, whose RTL holds the tile's;
# the tile's own draw runs with the full sign-off, because one of its
# control mutants is proved equivalent in some runs and not in others.
MUTANT_CORES ?= 12

bench-tile:
	$(SIGNOFF) run signoff/sd_tile.toml --only lock,design,bench -j $(MUTANT_CORES) --out $(BUILD)/ci/signoff_tile

bench-top:
	$(SIGNOFF) run signoff/sd_top.toml --only lock,design,bench,mutants -j $(MUTANT_CORES) --out $(BUILD)/ci/signoff_top

# ----------------------------------------------------------------------
# Flow and constraints
# ----------------------------------------------------------------------
# The tile runs through global placement with the floorplan check. The top
# is synthesized against views written from that placement, which serve
# only the constraint checks below.
ci-flow:
	bash scripts/ci_flow.sh

early-tile:
	$(SIGNOFF) run signoff/sd_tile.toml --early $(TILE_CI_ODB) --out $(BUILD)/ci/early_tile

ci-views:
	$(MAKE) tile-views TILE_WORK=$(CURDIR)/$(BUILD)/sd_tile/ci VIEW_SOURCE=3_3_place_gp
	$(MAKE) top-synth

early-top:
	$(SIGNOFF) run signoff/sd_top.toml --early $(TOP_SYNTH_V) --out $(BUILD)/ci/early_top

-include flow/flow.mk
-include flow/top.mk

clean:
	rm -rf $(BUILD)/ci
