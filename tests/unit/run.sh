#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh    Unit benches of the search, tile and QR units
# ----------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/../.."
out=${1:-build/unit}
rm -rf "$out"
mkdir -p "$out"
bash scripts/sim_cells.sh "$out/cells" >/dev/null

passed=0
failed=0
flags="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 -Irtl"
cells=$out/cells/asap7_cells.v

# Build one bench; the top module comes first
build() {
  local name=$1 top=$2
  shift 2
  verilator $flags --top-module "$top" -Mdir "$out/$name" -o sim "$@" > "$out/$name.build.log" 2>&1
}

# Run one bench; it passes on a last line ending in PASS
check() {
  local name=$1 binary=$2
  shift 2
  timeout 300 "$binary" "$@" > "$out/$name.log" 2>&1
  local status=$?
  local last
  last=$(grep -v '^- ' "$out/$name.log" | tail -1)
  if [[ $status -eq 0 && $last == *PASS && $(grep -c FAIL "$out/$name.log") -eq 0 ]]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $last"
    failed=$((failed + 1))
  fi
}

# Search engine, every accepted size
search_rtl="rtl/sd_pkg.sv rtl/sd_clock_gate.sv rtl/sd_search_centre.sv rtl/sd_search_zigzag.sv
            rtl/sd_search_error.sv rtl/sd_search_sum.sv rtl/sd_search_decide.sv rtl/sd_symbol_setup.sv rtl/sd_search.sv"
for children in 1 2 3; do
  if build search_c$children sd_search_tb -GCHILDREN=$children $cells $search_rtl tests/unit/sd_search_tb.sv; then
    check search_c$children "$out/search_c$children/sim"
  else
    echo "FAIL search_c$children: does not build"
    failed=$((failed + 1))
  fi
done

# Tile
tile_rtl="rtl/sd_pkg.sv rtl/sd_clock_gate.sv rtl/sd_fwd_stage.sv rtl/sd_ret_stage.sv rtl/sd_factor_bank.sv
          rtl/sd_slot_queue.sv rtl/sd_rotation.sv rtl/sd_search_centre.sv rtl/sd_search_zigzag.sv
          rtl/sd_search_error.sv rtl/sd_search_sum.sv rtl/sd_search_decide.sv rtl/sd_symbol_setup.sv rtl/sd_search.sv rtl/sd_tile.sv"
if build tile sd_tile_tb $cells $tile_rtl tests/unit/sd_tile_tb.sv; then
  for run in ring stream reset; do
    check tile_$run "$out/tile/sim" +case=$run
  done
else
  echo "FAIL tile: does not build"
  failed=$((failed + 3))
fi

# QR unit
qr_rtl="rtl/sd_pkg.sv rtl/sd_clock_gate.sv rtl/sd_rsqrt.sv rtl/sd_qr_mac.sv rtl/sd_qr.sv"
if build qr sd_qr_tb $cells $qr_rtl tests/unit/sd_qr_tb.sv; then
  check qr_random "$out/qr/sim" +test=cases +cases=tests/cases/unit_qr_random.hex
  check qr_edge "$out/qr/sim" +test=cases +cases=tests/cases/unit_qr_edge.hex +gap=6 +seed=3
  check qr_reset "$out/qr/sim" +test=reset +cases=tests/cases/unit_qr_edge.hex
else
  echo "FAIL qr: does not build"
  failed=$((failed + 3))
fi

# Seed table of the reciprocal square root
if python3 tests/unit/check_rsqrt_table.py > "$out/rsqrt.log" 2>&1; then
  echo "PASS rsqrt_table"
  passed=$((passed + 1))
else
  echo "FAIL rsqrt_table: $(tail -1 "$out/rsqrt.log")"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
