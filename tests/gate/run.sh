#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh    Gate-level scan shift and reset simulations
# ----------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/../.."

usage() {
  echo "usage: $0 [--out DIR] [--chains TABLE] [--reset-cycles N,...] scan|reset tile|top [NETLIST [TILE_NETLIST]]" >&2
  exit 2
}

out=
given_table=
reset_lengths=4,16
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --out)          out=$2; shift 2 ;;
    --chains)       given_table=$2; shift 2 ;;
    --reset-cycles) reset_lengths=$2; shift 2 ;;
    *)              usage ;;
  esac
done
[[ $# -ge 2 ]] || usage
mode=$1
level=$2
shift 2

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------
tile_results=build/sd_tile/results/asap7/sd_tile/base
tile_synth=build/sd_tile/results/asap7/sd_tile/base
top_results=build/sd_top/results/asap7/sd_top/base
top_synth=build/sd_top/results/asap7/sd_top/base
case $mode in
  scan)  stage=6_final.v ;;
  reset) stage=1_2_yosys.v; tile_results=$tile_synth; top_results=$top_synth ;;
  *)     usage ;;
esac
case $level in
  tile)
    tile_netlist=${1:-$tile_results/$stage}
    top_netlist=
    ;;
  top)
    top_netlist=${1:-$top_results/$stage}
    tile_netlist=${2:-$tile_results/$stage}
    ;;
  *)
    usage
    ;;
esac
out=${out:-build/gate/${mode}_$level}
name="$mode sd_$level"

fail() {
  echo "FAIL $name: $*"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for netlist in $tile_netlist $top_netlist; do
  [[ -s $netlist ]] || fail "no netlist $netlist"
done

rm -rf "$out"
mkdir -p "$out"
cells=$out/asap7_cells.v
python3 tests/gate/cell_models.py "$cells" > "$out/cells.log" 2>&1 || fail "cell models: $(tail -1 "$out/cells.log")"

# The top's SRAMs use the project's own macro models, because the platform
# ships only an empty stub of the 128x64 macro.
sources="$tile_netlist $cells"
defines=
if [[ $level == top ]]; then
  sources="$top_netlist $sources tb/macros/fakeram_256x64.sv tb/macros/fakeram7_128x64.sv"
  defines=-DSD_TOP
fi

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
iverilog -g2012 $defines -o "$out/sim.vvp" tests/gate/${mode}_tb.sv $sources > "$out/build.log" 2>&1 \
  || fail "does not compile, see $out/build.log: $(grep -m1 -i error "$out/build.log")"

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------
if [[ $mode == scan ]]; then
  table=$out/chains.hex
  trace_top=
  [[ $level == top ]] && trace_top="--top $top_netlist"
  python3 tests/gate/scan_chains.py --cells "$cells" tb/macros/fakeram_256x64.sv tb/macros/fakeram7_128x64.sv \
    --tile "$tile_netlist" $trace_top --table "$table" > "$out/trace.log" 2>&1
  traced=$?
  [[ $traced -eq 0 || $traced -eq 3 ]] || fail "netlist not read: $(tail -1 "$out/trace.log")"
  if [[ $level == top ]]; then
    grep -v "^trace sd_tile chain [0-9]*: [0-9]* flops" "$out/trace.log"
  else
    cat "$out/trace.log"
  fi
  [[ -n $given_table ]] && table=$given_table

  timeout "${GATE_TIMEOUT:-1800}" vvp -n "$out/sim.vvp" +chains="$table" > "$out/sim.log" 2>&1
  status=$?
  [[ $status -eq 124 ]] && fail "simulation timed out, see $out/sim.log"
  grep -E "^(PASS|FAIL) " "$out/sim.log"
  passed=$(grep -c "^PASS scan" "$out/sim.log")
  failed=$(grep -c "^FAIL scan" "$out/sim.log")
  [[ $status -eq 0 && $((passed + failed)) -eq 8 ]] || fail "simulation ended without a verdict, see $out/sim.log"
  if [[ $traced -ne 0 ]]; then
    echo "FAIL $name: trace found broken chains or unchained flops"
    failed=$((failed + 1))
  fi
  echo "$passed passed, $failed failed"
  [[ $failed -eq 0 ]]
  exit
fi

# ----------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------
passed=0
failed=0
for cycles in ${reset_lengths//,/ }; do
  log=$out/sim_$cycles.log
  timeout "${GATE_TIMEOUT:-1800}" vvp -n "$out/sim.vvp" +reset_cycles=$cycles > "$log" 2>&1
  status=$?
  [[ $status -eq 124 ]] && fail "simulation with rst_n low for $cycles cycles timed out, see $log"
  grep -E "^(reset|unknown|unexpected) " "$log" | sed "s/^/  /"
  if [[ $status -eq 0 ]] && grep -q "^PASS reset" "$log"; then
    echo "PASS $name, rst_n low for $cycles cycles"
    passed=$((passed + 1))
  else
    echo "FAIL $name, rst_n low for $cycles cycles"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
