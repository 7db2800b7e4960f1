#!/usr/bin/env bash
# ----------------------------------------------------------------------
# flat_timing.sh    Flat timing and clock skew at both corners
# ----------------------------------------------------------------------

set -u

repository=$(cd "$(dirname "$0")/.." && pwd)
tile_results=$repository/build/sd_tile/results/asap7/sd_tile/base
top_results=$repository/build/sd_top/results/asap7/sd_top/base

top_netlist=$top_results/6_final.v
top_spef=$top_results/6_final.spef
tile_netlist=$tile_results/6_final.v
tile_spef=$tile_results/6_final.spef
sdc=$repository/constraints/sd_top.sdc
scan_out=held
out=$repository/build/flat
checks="timing skew"
corners="slow fast"
jobs=3
threads=2

usage() {
  cat <<EOF
usage: $0 [options]
  --top-netlist FILE   default $top_netlist
  --top-spef FILE      default $top_spef (none: top without parasitics)
  --tile-netlist FILE  default $tile_netlist
  --tile-spef FILE     default $tile_spef
  --sdc FILE           default $sdc
  --scan-out MODE      timed, or held where a gate holds the ports in func mode; default $scan_out
  --out DIR            default $out
  --checks LIST        default "$checks"
  --corners LIST       default "$corners"
  --jobs N             sessions at a time, default $jobs
EOF
  exit 2
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --top-netlist)  top_netlist=$2 ;;
    --top-spef)     top_spef=$2 ;;
    --tile-netlist) tile_netlist=$2 ;;
    --tile-spef)    tile_spef=$2 ;;
    --sdc)          sdc=$2 ;;
    --scan-out)     scan_out=$2 ;;
    --out)          out=$2 ;;
    --checks)       checks=$2 ;;
    --corners)      corners=$2 ;;
    --jobs)         jobs=$2 ;;
    *)              usage ;;
  esac
  shift 2
done

export FLAT_TOP_NETLIST=$top_netlist
export FLAT_TOP_SPEF=$top_spef
export FLAT_TILE_NETLIST=$tile_netlist
export FLAT_TILE_SPEF=$tile_spef
export FLAT_SDC=$(realpath "$sdc")
export FLAT_SCAN_OUT=$scan_out
mkdir -p "$out"

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------
# One corner and one mode are loaded in each session, because the SDC
# refers its port budgets to the clock arrivals of the corner in use.
sessions=()
for corner in $corners; do
  for check in $checks; do
    case $check in
      timing) sessions+=("flat_timing $corner func" "flat_timing $corner shift") ;;
      skew)   sessions+=("clock_skew $corner func") ;;
      *)      usage ;;
    esac
  done
done

run_session() {
  local script=$1 corner=$2 mode=$3
  local name=${script}_${corner}_${mode}
  local began=$SECONDS
  FLAT_CORNER=$corner FLAT_MODE=$mode \
    sta -no_init -no_splash -threads $threads -exit "$repository/scripts/$script.tcl" \
    > "$out/$name.log" 2>&1
  echo $? > "$out/$name.rc"
  echo "$name finished in $((SECONDS - began)) s with status $(cat "$out/$name.rc")"
}

for session in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_session $session &
done
wait

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------
status=0
: > "$out/summary.txt"
for session in "${sessions[@]}"; do
  set -- $session
  name=${1}_${2}_${3}
  result=$(cat "$out/$name.rc")
  grep -E '^(ok|MISS|NONE|ODD|PART|ERROR|note:|annotation|loaded|reference|flat timing|clock skew|sram inputs|corner|status) |^(slow|fast) ' \
    "$out/$name.log" >> "$out/summary.txt"
  # A session that ends without its closing line has crashed.
  if ! grep -qE '^(flat timing|clock skew) ' "$out/$name.log"; then
    result=2
  fi
  if [ "$result" -ne 0 ]; then
    echo "FAIL  $name (status $result, see $out/$name.log)" >> "$out/summary.txt"
    [ "$result" -gt "$status" ] && status=$result
  fi
done

cat "$out/summary.txt"
exit $status
