#!/usr/bin/env bash
# ----------------------------------------------------------------------
# handoff.sh    Hand-off views of both levels, with their reports
# ----------------------------------------------------------------------

set -uo pipefail

repository=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repository"

usage() {
  echo "usage: $0 [--build DIR] [--out DIR] [--top-variant NAME] [--top-sdc FILE] [--top-signoff NAME]" >&2
  exit 2
}

build=build
out=
top_variant=base
top_sdc=constraints/sd_top.sdc
top_signoff=sd_top
while [[ $# -gt 0 ]]; do
  [[ $# -ge 2 ]] || usage
  case $1 in
    --build)       build=$2 ;;
    --out)         out=$2 ;;
    --top-variant) top_variant=$2 ;;
    --top-sdc)     top_sdc=$2 ;;
    --top-signoff) top_signoff=$2 ;;
    *)             usage ;;
  esac
  shift 2
done
[[ -f $top_sdc ]] || { echo "FAIL  no $top_sdc"; exit 2; }
top_sdc=$(realpath "$top_sdc")

build=$(cd "$build" 2>/dev/null && pwd) || { echo "FAIL  no build folder"; exit 2; }
out=${out:-$build/handoff}
python=${PYTHON:-python3}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
status=0

tile_results=$build/sd_tile/results/asap7/sd_tile/base
top_results=$build/sd_top/results/asap7/sd_top/$top_variant
tile_views=$build/sd_tile/views

# The top may be an ECO of the routed top, with its own SDC and sign-off.
declare -A results_of=([sd_tile]=$tile_results [sd_top]=$top_results)
declare -A sdc_of=([sd_tile]=$repository/constraints/sd_tile.sdc [sd_top]=$top_sdc)
declare -A signoff_of=([sd_tile]=sd_tile [sd_top]=$top_signoff)

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
missing=0
for file in "$tile_results"/6_final.{gds,odb,v,spef} "$top_results"/6_final.{gds,odb,v,spef,def} \
            "$tile_views"/sd_tile.lef "$tile_views"/sd_tile_{slow,fast}.lib; do
  if [[ ! -f $file ]]; then
    echo "FAIL  no $file"
    missing=1
  fi
done
for folder in "$build"/signoff/sd_tile/liberty "$build/signoff/$top_signoff/liberty"; do
  if [[ ! -d $folder ]]; then
    echo "FAIL  no $folder (the read-back times with sign-off's Liberty copies)"
    missing=1
  fi
done
[[ $missing -eq 0 ]] || exit 2

# The folder is emptied, so it must not be the build itself.
if [[ $(realpath -m "$out") == "$build" || $(realpath -m "$out") == / ]]; then
  echo "FAIL  refusing to empty $out"
  exit 2
fi
rm -rf "$out"
mkdir -p "$out"/sd_tile "$out"/sd_top "$out"/reports "$out"/work
out=$(cd "$out" && pwd)
work=$out/work

step() {
  local name=$1
  shift
  if "$@" > "$work/$name.out" 2>&1; then
    echo "ok    $name"
  else
    echo "FAIL  $name (see $work/$name.out)"
    tail -5 "$work/$name.out"
    status=1
    return 1
  fi
}

# ----------------------------------------------------------------------
# Layout, netlist and parasitics
# ----------------------------------------------------------------------
# ASAP7 ships one OpenRCX rule set, so the flow's SPEF serves both
# corners.
for level in sd_tile sd_top; do
  results=${results_of[$level]}
  cp "$results/6_final.gds"  "$out/$level/$level.gds"
  cp "$results/6_final.v"    "$out/$level/$level.v"
  cp "$results/6_final.spef" "$out/$level/$level.spef"
done

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------
# One corner a session, at most two sessions at once, one thread each.
flow() {
  local level=$1
  shift
  make --no-print-directory -C "$flow_home" \
    DESIGN_CONFIG="$repository/flow/$level/config.mk" \
    WORK_HOME="$work/$level" \
    RESULTS_DIR="${results_of[$level]}" \
    TILE_VIEWS="$tile_views" \
    NUM_CORES=1 \
    "$@"
}

sessions=${HANDOFF_SESSIONS:-2}
launched=()

launch() {
  local name=$1
  shift
  while [[ $(jobs -rp | wc -l) -ge $sessions ]]; do
    wait -n
  done
  rm -f "$work/$name.rc"
  ( "$@" > "$work/$name.out" 2>&1; echo $? > "$work/$name.rc" ) &
  launched+=("$name")
}

settle() {
  wait
  local name
  for name in "${launched[@]}"; do
    if [[ $(cat "$work/$name.rc" 2>/dev/null) == 0 ]]; then
      echo "ok    $name"
    else
      echo "FAIL  $name (see $work/$name.out)"
      tail -5 "$work/$name.out"
      status=1
    fi
  done
  launched=()
}

readback=$work/readback
mkdir -p "$readback"

measure_routed() {
  local level=$1 mode=$2 corner=$3 sdc=$4 name=$5
  shift 5
  flow "$level" run RUN_SCRIPT="$repository/scripts/handoff/measure.tcl" \
    RUN_LOG_NAME_STEM="measure_$name" CORNERS=$corner SIGNOFF_MODE=$mode SCAN_CONTROLS_FREE=0 \
    MEASURE_SOURCE=routed MEASURE_SDC="$sdc" \
    MEASURE_ODB="${results_of[$level]}/6_final.odb" \
    MEASURE_SPEF="${results_of[$level]}/6_final.spef" \
    MEASURE_LIBERTY_COPIES="$build/signoff/${signoff_of[$level]}/liberty" MEASURE_OUT="$readback/$name.tsv" "$@"
}

measure_view() {
  local level=$1 corner=$2 early=$3 late=$4 name=$5
  flow "$level" run RUN_SCRIPT="$repository/scripts/handoff/measure.tcl" \
    RUN_LOG_NAME_STEM="measure_$name" CORNERS=$corner SIGNOFF_MODE=func \
    MEASURE_SOURCE=view MEASURE_SDC="$out/$level/${level}_func.sdc" \
    MEASURE_LIB_EARLY="$early" MEASURE_LIB_LATE="$late" MEASURE_LEF="$out/$level/$level.lef" \
    MEASURE_WRAPPER="$readback/${level}_wrapper.v" MEASURE_WRAPPER_TOP="${level}_wrapper" \
    MEASURE_REFERENCE="$readback/${level}_func_${corner}_reference.tsv" \
    MEASURE_LIBERTY_COPIES="$build/signoff/${signoff_of[$level]}/liberty" MEASURE_OUT="$readback/$name.tsv"
}

# ----------------------------------------------------------------------
# Signed-off timing and raw views
# ----------------------------------------------------------------------
# Each routed level is timed with its project SDC in each mode, as signoff
# times it. The raw views come from write_timing_model, which leaves out
# the derates and gives one clock-to-output delay per arc. The top's raw
# view is written from an SDC without its driving cell, because the view
# writer would count that cell into every arc.
sed '/^[[:space:]]*set_driving_cell /d' "$top_sdc" > "$work/sd_top_views.sdc"
if [[ $(grep -c '^[[:space:]]*set_driving_cell ' "$top_sdc") -ne 1 ]] || \
   grep -q 'set_driving_cell' "$work/sd_top_views.sdc"; then
  echo "FAIL  $top_sdc does not hold exactly one set_driving_cell line"
  exit 1
fi

mkdir -p "$work/raw/sd_tile" "$work/raw/sd_top"
for level in sd_tile sd_top; do
  for mode in func shift; do
    for corner in slow fast; do
      launch "${level}_${mode}_${corner}_signoff" measure_routed $level $mode $corner \
        "${sdc_of[$level]}" "${level}_${mode}_${corner}_signoff"
    done
  done
done
for corner in slow fast; do
  launch "raw_sd_tile_$corner" flow sd_tile run RUN_SCRIPT="$repository/flow/common/write_views.tcl" \
    RUN_LOG_NAME_STEM="views_$corner" CORNERS=$corner VIEW_SOURCE=6_final VIEW_DIR="$work/raw/sd_tile" \
    SIGNOFF_MODE=func SCAN_CONTROLS_FREE=0 SKIP_DRIVING_CELL=1
  launch "raw_sd_top_$corner" flow sd_top run RUN_SCRIPT="$repository/flow/common/write_views.tcl" \
    RUN_LOG_NAME_STEM="views_$corner" CORNERS=$corner VIEW_SOURCE=6_final VIEW_DIR="$work/raw/sd_top" \
    SIGNOFF_MODE=func SCAN_CONTROLS_FREE=0 TIMING_SDC="$work/sd_top_views.sdc"
done
settle

# ----------------------------------------------------------------------
# Stand-alone SDC
# ----------------------------------------------------------------------
# Sign-off picks its reference register at each corner on its own. The
# hand-off SDC names, for each kind of port delay, the register nearest
# to both picks on their pessimistic side, and the read-back below shows
# how far its slack moves.
for level in sd_tile sd_top; do
  cp "$work/raw/$level/$level.lef" "$out/$level/$level.lef"
  step "wrapper_$level" "$python" scripts/handoff/views.py wrapper \
    --netlist "${results_of[$level]}/6_final.v" --module $level \
    --out "$readback/${level}_wrapper.v"
  for mode in func shift; do
    step "reference_${level}_$mode" "$python" scripts/handoff/views.py reference \
      --out "$readback/${level}_${mode}_reference.txt" \
      "$readback/${level}_${mode}_slow_signoff.tsv" "$readback/${level}_${mode}_fast_signoff.tsv" || continue
    for corner in slow fast; do
      step "arrivals_${level}_${mode}_$corner" "$python" scripts/handoff/views.py arrivals \
        --references "$readback/${level}_${mode}_reference.txt" \
        --session "$readback/${level}_${mode}_${corner}_signoff.tsv" \
        --out "$readback/${level}_${mode}_${corner}_reference.tsv"
    done
    step "sdc_${level}_$mode" tclsh scripts/handoff/resolve_sdc.tcl "${sdc_of[$level]}" $mode \
      "$readback/${level}_${mode}_reference.txt" "$out/$level/${level}_$mode.sdc"
  done
done

# ----------------------------------------------------------------------
# Views at sign-off
# ----------------------------------------------------------------------
# Each raw view is read back under a wrapper with the hand-off SDC. Every
# arc is then moved by its difference to the signed-off figure, rounded
# toward pessimism, into an early view (shortest clock-to-output) and a
# late view (longest). Setup, hold and the clock tree paths are the same
# in both.
for level in sd_tile sd_top; do
  for corner in slow fast; do
    launch "${level}_${corner}_raw" measure_view $level $corner "$work/raw/$level/${level}_$corner.lib" \
      "$work/raw/$level/${level}_$corner.lib" "${level}_${corner}_raw"
  done
done
settle

for corner in slow fast; do
  for level in sd_tile sd_top; do
    blocks=()
    [[ $level == sd_top ]] && blocks=(--block "sd_tile=$readback/sd_tile_func_${corner}_signoff.tsv")
    step "correct_${level}_$corner" "$python" scripts/handoff/views.py correct \
      --lib "$work/raw/$level/${level}_$corner.lib" --corner $corner \
      --signoff "$readback/${level}_func_${corner}_signoff.tsv" --raw "$readback/${level}_${corner}_raw.tsv" \
      "${blocks[@]}" --early "$out/$level/${level}_${corner}_early.lib" --late "$out/$level/${level}_${corner}_late.lib" \
      --log "$readback/${level}_${corner}_corrections.tsv"
  done
done

# ----------------------------------------------------------------------
# Views read back
# ----------------------------------------------------------------------
# The hand-off views and SDC against the routed levels, and two broken
# copies of the tile's slow views that the read-back must fail.
step views_selftest_break "$python" scripts/handoff/views_selftest.py break \
  --early "$out/sd_tile/sd_tile_slow_early.lib" --late "$out/sd_tile/sd_tile_slow_late.lib" --work "$work/selftest_views"

for level in sd_tile sd_top; do
  for corner in slow fast; do
    launch "${level}_${corner}_view" measure_view $level $corner "$out/$level/${level}_${corner}_early.lib" \
      "$out/$level/${level}_${corner}_late.lib" "${level}_${corner}_view"
  done
done
for case in optimistic pessimistic; do
  launch "selftest_$case" measure_view sd_tile slow "$work/selftest_views/${case}_early.lib" \
    "$work/selftest_views/${case}_late.lib" "selftest_$case"
done
for level in sd_tile sd_top; do
  for mode in func shift; do
    for corner in slow fast; do
      launch "${level}_${mode}_${corner}_handoff" measure_routed $level $mode $corner \
        "$out/$level/${level}_$mode.sdc" "${level}_${mode}_${corner}_handoff"
    done
  done
done
settle

# A view more pessimistic than 25 ps must have its cause in the list.
causes=()
[[ -f scripts/handoff/readback_causes.txt ]] && causes=(--causes scripts/handoff/readback_causes.txt)
step readback "$python" scripts/handoff/views.py report --dir "$readback" "${causes[@]}" --out "$out/reports/readback.rpt"
step views_selftest "$python" scripts/handoff/views_selftest.py check --dir "$readback" --work "$work/selftest_views"
cp "$work/views_selftest.out" "$out/reports/views_selftest.log"

# ----------------------------------------------------------------------
# Ring pin offsets
# ----------------------------------------------------------------------
# Six tile-to-tile links of 176 ring pins each (112 forward, 56 return,
# 8 scan). The link from u_tile3 to u_tile4 passes the turn column.
step ring_pins "$python" scripts/handoff/ring_pins.py \
  --def "$top_results/6_final.def" --lef "$tile_views/sd_tile.lef" \
  --expect 1056 --out "$out/reports/ring_pins.rpt"
step ring_pins_selftest "$python" scripts/handoff/ring_pins_selftest.py \
  --def "$top_results/6_final.def" --lef "$tile_views/sd_tile.lef" --work "$work/selftest"
cp "$work/ring_pins_selftest.out" "$out/reports/ring_pins_selftest.log"
step pin_map "$python" scripts/handoff/pin_map.py --def "$top_results/6_final.def" --out "$out/reports/pin_map.rpt"

# ----------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------
step manifest "$python" scripts/handoff/manifest.py --build "$build" --out "$out" \
  --top-variant "$top_variant" --top-signoff "$top_signoff"
cat "$work/ring_pins.out"
sed -n '/^Files/q;p' "$out/manifest.txt"

exit $status
