#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff.sh    Both levels to GDS, then sign-off and own checks
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
logs=build/signoff_logs
mkdir -p "$logs"
status=0

# ----------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------
# A level is rebuilt from an empty folder when the content of its inputs
# changed, because a fresh checkout gives every file a new date.
inputs_hash() {
  cat "$@" | sha256sum | cut -d' ' -f1
}

build_level() {
  local name=$1 work=$2 final=$3
  shift 3
  local hash
  hash=$(inputs_hash "${inputs[@]}")
  if [[ -f $work/inputs.sha256 && $(cat "$work/inputs.sha256") == "$hash" && -f $final ]]; then
    echo "kept  $name (inputs unchanged)"
    return 0
  fi
  rm -rf "$work"
  mkdir -p "$work"
  if ! "$@" > "$logs/$name.log" 2>&1; then
    tail -30 "$logs/$name.log"
    echo "FAIL  $name (see $logs/$name.log)"
    exit 1
  fi
  echo "$hash" > "$work/inputs.sha256"
  echo "built $name"
}

tile_final=build/sd_tile/results/asap7/sd_tile/base
top_final=build/sd_top/results/asap7/sd_top/base

step() {
  local name=$1
  shift
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "ok    $name"
  else
    echo "FAIL  $name (see $logs/$name.log)"
    grep -E '^SIGNOFF ' "$logs/$name.log" || true
    return 1
  fi
  grep -E '^SIGNOFF ' "$logs/$name.log" || true
}

# ----------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------
inputs=(rtl/*.sv constraints/sd_tile.sdc flow/flow.mk flow/sd_tile/* flow/common/*)
build_level tile build/sd_tile "$tile_final/6_final.gds" \
  bash -c "make tile-final && make tile-views"

# The tile's sign-off runs beside the top's build, which needs only its
# views and GDS. Eight flow threads and six sign-off jobs fit the machine.
step signoff_tile signoff run signoff/sd_tile.toml -j 6 --record --out build/signoff/sd_tile &
tile_signoff=$!

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------
inputs=(rtl/*.sv constraints/sd_top.sdc flow/top.mk flow/sd_top/* flow/common/*
        build/sd_tile/views/sd_tile.lef build/sd_tile/views/sd_tile_slow.lib
        build/sd_tile/views/sd_tile_fast.lib "$tile_final/6_final.gds")
build_level top build/sd_top "$top_final/6_final.gds" make top-final

wait $tile_signoff || status=1

# ----------------------------------------------------------------------
# Sign-off of the top and own checks
# ----------------------------------------------------------------------
# The top's level check reads the tile's finished report, so it starts
# only now. Flat timing and the gate-level runs share the other cores.
step signoff_top signoff run signoff/sd_top.toml -j 8 --record --out build/signoff/sd_top &
top_signoff=$!

flat=(--scan-out held)
step flat_timing    bash scripts/flat_timing.sh "${flat[@]}" --checks timing --out build/flat/timing || status=1
step clock_skew     bash scripts/flat_timing.sh "${flat[@]}" --checks skew --out build/flat/skew || status=1
step layout_checks  make own-checks TOP_RESULTS="$PWD/$top_final" || status=1
step dead_cells     make dead-cells TOP_RESULTS="$PWD/$top_final" || status=1
step scan_shift     bash -c "bash tests/gate/run.sh scan tile && bash tests/gate/run.sh scan top" || status=1
step reset_x        bash -c "bash tests/gate/run.sh reset tile && bash tests/gate/run.sh reset top" || status=1
step gate_selftest  bash tests/gate/self_test.sh || status=1
step check_selftest python3 scripts/test_own_checks.py --jobs 2 --out build/checks/selftest \
  --tile build/sd_tile/results/asap7/sd_tile/base/3_place.def || status=1
step scan_in_proof  bash scripts/scan_in_proof.sh "$tile_final/6_final.v" || status=1
step proof_selftest python3 scripts/scan_in_selftest.py "$tile_final/6_final.v" || status=1
step flat_selftest  bash scripts/flat_timing_selftest.sh --jobs 2 || status=1
step hold_buffers   python3 scripts/hold_buffers.py "$top_final/6_final.v" || status=1

wait $top_signoff || status=1

exit $status
