#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_in_proof.sh    Proof that functional mode ignores scan_in
# ----------------------------------------------------------------------

set -uo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
netlist=$repository/build/sd_tile/results/asap7/sd_tile/base/6_final.v
out=$repository/build/proof/scan_in
sat_seconds=600

usage() {
  echo "usage: $0 [--out DIR] [NETLIST]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    -*)    usage ;;
    *)     netlist=$1; shift ;;
  esac
done

fail() {
  echo "FAIL  scan_in proof: $*"
  exit 1
}

[ -r "$netlist" ] || fail "cannot read $netlist"
command -v yosys > /dev/null || fail "yosys not found"
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------
began=$SECONDS
PROOF_NETLIST=$netlist PROOF_OUT=$out PROOF_SAT_SECONDS=$sat_seconds \
  timeout $((sat_seconds + 600)) yosys -c "$repository/scripts/scan_in_proof.tcl" > "$out/yosys.log" 2>&1
status=$?

grep -E '^(compare|PROVED|UNDECIDED|DIFFERS|FAILED) ' "$out/yosys.log"
if [ $status -eq 0 ] && grep -q '^PROVED ' "$out/yosys.log"; then
  echo "PASS  scan_in proof on $netlist in $((SECONDS - began)) s"
  exit 0
fi
[ $status -eq 124 ] && fail "timed out, see $out/yosys.log"
grep -m1 '^ERROR' "$out/yosys.log"
fail "not proved (status $status), see $out/yosys.log"
