#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci_flow.sh    Tile flow through global placement, with checks
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/sd_tile/ci
logs=$work/logs/asap7/sd_tile/base
results=$work/results/asap7/sd_tile/base
flow=(make --no-print-directory -C "$root" -f flow/flow.mk TILE_WORK="$work")
status=0

# ----------------------------------------------------------------------
# Flow from a clean folder
# ----------------------------------------------------------------------
rm -rf "$work"
mkdir -p "$work"
"${flow[@]}" tile-gpl > "$root/build/sd_tile/ci.log" 2>&1 || {
  tail -40 "$root/build/sd_tile/ci.log"
  echo "FAIL  tile flow through global placement"
  exit 1
}

# ----------------------------------------------------------------------
# Constraints, macros and supplies
# ----------------------------------------------------------------------
if ! "${flow[@]}" tile-ci-checks CHECK_SOURCE=3_3_place_gp > "$work/ci_checks.log" 2>&1; then
  status=1
fi
grep -E '^(ok|MISS)  |^      endpoint ' "$work/ci_checks.log" || true

# Every name in the SDC must match an object, in every stage that read it.
unmatched=$(sed -n '/== reading constraints/,/== constraints read/p' "$work/ci_checks.log" |
  grep -E 'WARNING STA-[0-9]+\].*(not found|no valid objects)' || true)
unmatched+=$(grep -hE 'WARNING STA-[0-9]+\].*(not found|no valid objects)' "$logs"/[123]_*.log || true)
if [[ -n $unmatched ]]; then
  echo "MISS  SDC names that match nothing"
  echo "$unmatched" | sort -u
  status=1
else
  echo "ok    every SDC name matches"
fi

# ----------------------------------------------------------------------
# Cells that drive nothing
# ----------------------------------------------------------------------
if DEAD_CELLS_NETLIST=$results/1_2_yosys.v openroad -no_init -no_splash -exit -threads 1 \
     "$root/scripts/dead_cells.tcl" > "$work/dead_cells.log" 2>&1; then
  echo "ok    no cell drives nothing at synthesis"
else
  grep -E '^(dead|ERROR) ' "$work/dead_cells.log" || true
  echo "MISS  cells that drive nothing at synthesis"
  status=1
fi

# ----------------------------------------------------------------------
# Floorplan and scan
# ----------------------------------------------------------------------
"${flow[@]}" tile-check CHECK_SOURCE=3_3_place_gp > "$work/check_floorplan.log" 2>&1 || status=1
grep -E '^(ok|MISS)  |misses|all items' "$work/check_floorplan.log" || true

if [[ $status -ne 0 ]]; then
  echo "FAIL  tile flow checks"
else
  echo "PASS  tile flow checks"
fi
exit $status
