#!/usr/bin/env bash
# ----------------------------------------------------------------------
# self_test.sh    ECO checks against inputs that must fail
# ----------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."

eco_netlist=${1:-build/sd_top/results/asap7/sd_top/eco/6_final.v}
base_netlist=${2:-build/sd_top/results/asap7/sd_top/base/6_final.v}
tile_netlist=${3:-build/sd_tile/results/asap7/sd_tile/base/6_final.v}
out=${ECO_SELF_TEST_OUT:-build/eco/self_test}
jobs_max=${ECO_SELF_TEST_JOBS:-4}
victim=5

src=build/eco/src
gate=$src/tests/gate
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
labels=()

problem() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

# Expects one run to end as given (pass or fail) with a line matching a
# pattern in its output. Runs go to the background, at most jobs_max at a
# time, and leave their verdict in a file that is read at the end.
expect() {
  local label=$1 outcome=$2 pattern=$3
  shift 3
  labels+=("$label")
  while (( $(jobs -rp | wc -l) >= jobs_max )); do
    wait -n
  done
  (
    start=$SECONDS
    "$@" > "$out/$label.log" 2>&1
    status=$?
    seen=no
    grep -qE "$pattern" "$out/$label.log" && seen=yes
    if [[ $outcome == pass && $status -eq 0 && $seen == yes ]] || [[ $outcome == fail && $status -ne 0 && $seen == yes ]]; then
      echo "PASS $label: ${outcome}ed as expected, $((SECONDS - start)) s" > "$out/$label.verdict"
    else
      echo "FAIL $label: expected to $outcome, exit status $status, see $out/$label.log" > "$out/$label.verdict"
    fi
  ) &
}

# Counts the lines of a finished run's log that match a pattern.
expect_lines() {
  local label=$1 count=$2 pattern=$3
  local found
  found=$(grep -cE "$pattern" "$out/$label.log" 2>/dev/null)
  if [[ $found -eq $count ]]; then
    echo "PASS $label: $count lines match \"$pattern\""
    passed=$((passed + 1))
  else
    problem "$label: $found lines match \"$pattern\", expected $count"
  fi
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
for tool in signoff iverilog vvp python3 patch; do
  command -v $tool >/dev/null || problem "inputs: $tool not found"
done
for netlist in "$eco_netlist" "$base_netlist" "$tile_netlist"; do
  [[ -s $netlist ]] || problem "inputs: no netlist $netlist"
done

# The copies under build/eco/src must carry every patch, so each patch
# has to reverse cleanly there.
for patch in eco/*.patch; do
  patch -p1 -R --dry-run -s -d "$src" < "$patch" > /dev/null 2>&1 \
    || problem "inputs: $patch is not applied in $src, run make eco-sources"
done

# Copies of the ECO netlist in which the gate of one port is removed,
# which leaves the port undriven, has its B pin tied low, or is replaced
# by a constant high
python3 - "$eco_netlist" "$out" $victim > "$out/copies.log" 2>&1 <<'EOF'
import re
import sys

source, out, victim = sys.argv[1:]
with open(source) as netlist:
    text = netlist.read()
found = re.search(r"\n\s*\S+\s+\\?eco_scan_out_gate_%s\s*\((.*?)\);" % victim, text, re.S)
if not found:
    sys.exit("no instance eco_scan_out_gate_%s" % victim)
statement, count = re.subn(r"\.B\([^()]*\)", ".B(1'b0)", found.group(0))
if count != 1:
    sys.exit("no B pin on eco_scan_out_gate_%s" % victim)
output = re.search(r"\.Y\(([^()]*)\)", found.group(0))
if not output:
    sys.exit("no Y pin on eco_scan_out_gate_%s" % victim)
copies = {
    "gate_missing": "",
    "gate_tied": statement,
    "gate_high": "\n assign %s = 1'b1;" % output.group(1).strip(),
}
for name, replacement in copies.items():
    with open("%s/%s.v" % (out, name), "w") as copy:
        copy.write(text[:found.start()] + replacement + text[found.end():])
print("copies of eco_scan_out_gate_%s: removed, B pin tied low, output tied high" % victim)
EOF
[[ -s $out/gate_missing.v && -s $out/gate_tied.v && -s $out/gate_high.v ]] \
  || problem "inputs: no broken copies of $eco_netlist, $(tail -1 "$out/copies.log")"

# Copy of the patched RTL whose scan_out follows scan_in
eco_rtl=$src/rtl/sd_top.sv
mkdir -p "$out/rtl"
sed 's/^  assign scan_out = scan_chain\[TILES-1\] & {8{scan_en}};$/  assign scan_out = scan_in;/' "$eco_rtl" > "$out/rtl/sd_top.sv"
cmp -s "$eco_rtl" "$out/rtl/sd_top.sv" && problem "inputs: scan_out assignment not found in $eco_rtl"
sed "s#\"$eco_rtl\"#\"$out/rtl/sd_top.sv\"#" designs/sd_top_eco.json > "$out/bad_rtl.json"
cmp -s designs/sd_top_eco.json "$out/bad_rtl.json" && problem "inputs: $eco_rtl not listed in designs/sd_top_eco.json"
for name in good_rtl bad_rtl; do
  design=designs/sd_top_eco.json
  [[ $name == bad_rtl ]] && design=$out/bad_rtl.json
  sed "s#^design .*#design   = \"$design\"#" signoff/sd_top.toml > "$out/$name.toml"
done

if [[ $failed -gt 0 ]]; then
  echo "$passed passed, $failed failed"
  exit 1
fi

# Chain table of the good ECO netlist, for the shift of the tied copy
mkdir -p "$out/cells"
cells=$out/cells/asap7_cells.v
macros="tb/macros/fakeram_256x64.sv tb/macros/fakeram7_128x64.sv"
python3 "$gate/cell_models.py" "$cells"
python3 "$gate/scan_chains.py" --cells "$cells" $macros --tile "$tile_netlist" --top "$eco_netlist" \
  --table "$out/eco_chains.hex" > "$out/eco_chains.log" 2>&1 || problem "inputs: ECO netlist not traced, see $out/eco_chains.log"

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
# The two full shifts take the longest, so they start first.
expect scan_eco pass "^8 passed, 0 failed" \
  bash "$gate/run.sh" --out "$out/scan_eco" scan top "$eco_netlist" "$tile_netlist"
expect scan_gate_tied fail "^FAIL scan sd_top chain $victim: .*(known value|bits wrong)" \
  bash "$gate/run.sh" --out "$out/scan_gate_tied" --chains "$out/eco_chains.hex" scan top "$out/gate_tied.v" "$tile_netlist"

expect bench_good_rtl pass "^SIGNOFF PARTIAL" \
  signoff run "$out/good_rtl.toml" --only design,bench -j 1 --out "$out/bench_good_rtl"
expect bench_bad_rtl fail "fail run/test=.*scan_out is [01]+ while scan_en is low" \
  signoff run "$out/bad_rtl.toml" --only design,bench -j 1 --out "$out/bench_bad_rtl"

expect reset_eco pass "reset sd_top: scan_out 00000000 after the last edge" \
  bash "$gate/run.sh" --out "$out/reset_eco" --reset-cycles 4 reset top "$eco_netlist" "$tile_netlist"
expect reset_base fail "^  unknown sd_top scan_out after edge" \
  bash "$gate/run.sh" --out "$out/reset_base" --reset-cycles 4 reset top "$base_netlist" "$tile_netlist"
expect reset_gate_missing fail "^  unknown sd_top scan_out after edge" \
  bash "$gate/run.sh" --out "$out/reset_gate_missing" --reset-cycles 4 reset top "$out/gate_missing.v" "$tile_netlist"
expect reset_gate_high fail "^  unexpected sd_top scan_out after edge" \
  bash "$gate/run.sh" --out "$out/reset_gate_high" --reset-cycles 4 reset top "$out/gate_high.v" "$tile_netlist"

# Flat timing's held check on the base, whose ports carry chain data
base_results=build/sd_top/results/asap7/sd_top/base
expect flat_held_base fail "^MISS +slow +func +held +scan +port " \
  bash scripts/flat_timing.sh --checks timing --corners slow --jobs 1 \
  --top-netlist "$base_netlist" --top-spef "$base_results/6_final.spef" \
  --sdc "$src/constraints/sd_top.sdc" --scan-out held --out "$out/flat_held_base"

# A removed gate is seen by the trace alone, to save a third full shift.
expect scan_gate_missing fail "^trace sd_top chain $victim: chain ends" \
  python3 "$gate/scan_chains.py" --cells "$cells" $macros --tile "$tile_netlist" --top "$out/gate_missing.v" \
  --table "$out/gate_missing_chains.hex"

wait

# ----------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------
for label in "${labels[@]}"; do
  if [[ -s $out/$label.verdict ]]; then
    cat "$out/$label.verdict"
    grep -q "^PASS" "$out/$label.verdict" && passed=$((passed + 1)) || failed=$((failed + 1))
  else
    problem "$label: no verdict"
  fi
done

# Every chain of the ECO netlist passes one scan_en gate, and the tied
# copy breaks its own chain in the trace and no other chain in the shift.
expect_lines scan_eco 8 "^trace sd_top chain [0-9]: .*, 1 scan_en gate$"
expect_lines scan_gate_tied 1 "^trace sd_top chain $victim: chain ends after"
expect_lines scan_gate_tied 7 "^PASS scan sd_top chain"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
