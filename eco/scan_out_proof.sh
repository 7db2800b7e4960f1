#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_out_proof.sh    Proof that scan_en low holds scan_out low
# ----------------------------------------------------------------------

set -uo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
netlist=$repository/build/sd_top/results/asap7/sd_top/eco/6_final.v
out=$repository/build/proof/scan_out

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
  echo "FAIL  scan_out proof: $*"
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
PROOF_NETLIST=$netlist timeout 1800 yosys -c "$repository/eco/scan_out_proof.tcl" > "$out/yosys.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "timed out, see $out/yosys.log"
[ $status -eq 0 ] || fail "yosys ended with status $status, see $out/yosys.log"

# The proof counts only with both constraints read as written.
grep -q "^Final constraint equation: .scan_en = 1'0$" "$out/yosys.log" || fail "scan_en constraint not read"
grep -q "^Final proof equation: .scan_out = 8'00000000$" "$out/yosys.log" || fail "scan_out goal not read"
if grep -q "^SAT proof finished - no model found: SUCCESS!" "$out/yosys.log"; then
  echo "PASS  scan_out proof on $netlist in $((SECONDS - began)) s"
  exit 0
fi
grep -q "^SAT proof finished - model found: FAIL!" "$out/yosys.log" && fail "a state or input with scan_en low drives scan_out high, see $out/yosys.log"
fail "no verdict, see $out/yosys.log"
