#!/usr/bin/env bash
# ----------------------------------------------------------------------
# self_test.sh    Gate-level checks against netlists that must fail
# ----------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/../.."

scan_netlist=${1:-build/sd_tile/results/asap7/sd_tile/base/6_final.v}
reset_netlist=${2:-build/sd_tile/results/asap7/sd_tile/base/1_2_yosys.v}
top_netlist=${3:-build/sd_top/results/asap7/sd_top/base/6_final.v}
out=${GATE_SELF_TEST_OUT:-build/gate/self_test}
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0

# Expects one run to end as given (pass or fail) with a line matching a
# pattern in its output.
expect() {
  local label=$1 outcome=$2 pattern=$3
  shift 3
  "$@" > "$out/$label.log" 2>&1
  local status=$?
  local seen=no
  grep -qE "$pattern" "$out/$label.log" && seen=yes
  if [[ $outcome == pass && $status -eq 0 && $seen == yes ]] || [[ $outcome == fail && $status -ne 0 && $seen == yes ]]; then
    echo "PASS $label: ${outcome}ed as expected"
    passed=$((passed + 1))
  else
    echo "FAIL $label: expected to $outcome, exit status $status, see $out/$label.log"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------
expect scan_good pass "^8 passed, 0 failed" \
  bash tests/gate/run.sh --out "$out/scan_good" scan tile "$scan_netlist"

# The broken copy has the scan input of flop 10 of chain 3 tied low. The
# trace must see the chain end there, and a shift with the good netlist's
# chain table must see chain 3 go wrong while the other seven pass.
broken=$out/broken.v
macros="tb/macros/fakeram_256x64.sv tb/macros/fakeram7_128x64.sv"
mkdir -p "$out/cells"
python3 tests/gate/cell_models.py "$out/cells/asap7_cells.v"
python3 tests/gate/scan_chains.py --cells "$out/cells/asap7_cells.v" $macros --tile "$scan_netlist" \
  --table "$out/good_chains.hex" --broken "$broken" --break-chain 3 --break-position 10 > "$out/break.log" 2>&1
if [[ -s $broken ]]; then
  tail -1 "$out/break.log"
  expect scan_broken_trace fail "^trace sd_tile chain 3: chain ends" \
    bash tests/gate/run.sh --out "$out/scan_broken" scan tile "$broken"
  expect scan_broken_shift fail "^FAIL scan sd_tile chain 3: .*(known value|bits wrong)" \
    bash tests/gate/run.sh --out "$out/scan_broken_shift" --chains "$out/good_chains.hex" scan tile "$broken"
  if [[ $(grep -c "^PASS scan sd_tile chain" "$out/scan_broken_shift.log") -ne 7 ]]; then
    echo "FAIL scan_broken_shift: a chain other than chain 3 failed"
    failed=$((failed + 1))
  fi
else
  echo "FAIL scan_broken: no broken copy, see $out/break.log"
  failed=$((failed + 1))
fi

# A shift of the whole top takes several minutes, so its broken copy, with
# a strip flop of chain 5 cut off, is only traced.
top_broken=$out/top_broken.v
python3 tests/gate/scan_chains.py --cells "$out/cells/asap7_cells.v" $macros --tile "$scan_netlist" --top "$top_netlist" \
  --table "$out/top_chains.hex" --broken "$top_broken" --break-chain 5 --break-position 100 > "$out/top_break.log" 2>&1
if [[ -s $top_broken ]]; then
  tail -1 "$out/top_break.log"
  expect scan_top_broken_trace fail "^trace sd_top chain 5: chain ends" \
    python3 tests/gate/scan_chains.py --cells "$out/cells/asap7_cells.v" $macros --tile "$scan_netlist" --top "$top_broken" \
    --table "$out/top_broken_chains.hex"
else
  echo "FAIL scan_top_broken: no broken copy, see $out/top_break.log"
  failed=$((failed + 1))
fi

# ----------------------------------------------------------------------
# Scan output gate
# ----------------------------------------------------------------------
# The top holds each scan_out port low with scan_en. In one copy the gate
# of scan_out[5] has its scan_en input tied low, so the trace must see
# chain 5 end there; in another the gate is a constant high, so the reset
# run must see the port high with scan_en low.
gate_copies=$out/scan_out
if python3 tests/gate/scan_out_copies.py "$top_netlist" --port 5 --out "$gate_copies" > "$out/scan_out_copies.log" 2>&1; then
  tail -1 "$out/scan_out_copies.log"
  expect scan_out_good_trace pass "^trace sd_top chain 5: .*, 1 scan_en gate$" \
    python3 tests/gate/scan_chains.py --cells "$out/cells/asap7_cells.v" $macros --tile "$scan_netlist" --top "$top_netlist" \
    --table "$out/scan_out_good_chains.hex"
  expect scan_out_tied_trace fail "^trace sd_top chain 5: chain ends" \
    python3 tests/gate/scan_chains.py --cells "$out/cells/asap7_cells.v" $macros --tile "$scan_netlist" --top "${gate_copies}_tied.v" \
    --table "$out/scan_out_tied_chains.hex"
  expect scan_out_high_reset fail "^  unexpected sd_top scan_out after edge" \
    bash tests/gate/run.sh --out "$out/scan_out_high_reset" --reset-cycles 4 reset top "${gate_copies}_high.v" "$scan_netlist"
else
  echo "FAIL scan_out_copies: $(tail -1 "$out/scan_out_copies.log")"
  failed=$((failed + 1))
fi

# ----------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------
expect reset_good pass "^PASS reset sd_tile, rst_n low for 4 cycles" \
  bash tests/gate/run.sh --out "$out/reset_good" --reset-cycles 4 reset tile "$reset_netlist"
expect reset_never fail "^FAIL reset sd_tile, rst_n low for 0 cycles" \
  bash tests/gate/run.sh --out "$out/reset_never" --reset-cycles 0 reset tile "$reset_netlist"

# ----------------------------------------------------------------------
# Cells that drive nothing
# ----------------------------------------------------------------------
# The synthesized tile must pass, and the routed tile with its clock tree
# dummy loads counted apart. The copy adds a buffer whose output is left
# open, which the check must name.
dead_cells() {
  env DEAD_CELLS_NETLIST="$1" openroad -no_init -no_splash -exit -threads 1 scripts/dead_cells.tcl
}

expect dead_synth pass "^PASS dead cells" dead_cells "$reset_netlist"
expect dead_final pass "^clock tree dummy loads: [1-9]" dead_cells "$scan_netlist"

dead_copy=$out/dead_buffer.v
if [[ $(tail -1 "$reset_netlist") == endmodule ]]; then
  {
    head -n -1 "$reset_netlist"
    echo "  wire selftest_open;"
    echo "  BUFx2_ASAP7_75t_L selftest_buffer (.A(rst_n), .Y(selftest_open));"
    echo "endmodule"
  } > "$dead_copy"
  expect dead_buffer fail "^dead +selftest_buffer +BUFx2_ASAP7_75t_L" dead_cells "$dead_copy"
else
  echo "FAIL dead_buffer: $reset_netlist does not end with its top module"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
