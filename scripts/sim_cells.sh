#!/usr/bin/env bash
# ----------------------------------------------------------------------
# sim_cells.sh    Kit cell models for RTL simulation
# ----------------------------------------------------------------------
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 OUTPUT_DIR" >&2
  exit 2
fi

out_dir=$1
kit_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cells="ICGx1_ASAP7_75t_R"
mkdir -p "$out_dir"

# Extract primitives and cells
# The kit library holds only the RVT (_R) models, while synthesis maps to the
# LVT (_L) cells of the same function, so the suffix is renamed. The delayed_*
# nets are driven only by timing checks that zero-delay simulators skip, so
# they are replaced by the pins themselves and the specify blocks are dropped.
awk -v cells="$cells" '
  BEGIN { n = split(cells, list, " "); for (i = 1; i <= n; i++) want[list[i]] = 1 }
  /^primitive altos_latch / { keep = !seen++ }
  /^module / { name = $2; sub(/\(.*/, "", name); keep = (name in want) }
  keep { print }
  /^endprimitive/ || /^endmodule/ { keep = 0 }
' "$kit_model" |
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
      -e 's/\bdelayed_\([A-Z]*\)\b/\1/g' \
      -e '/^[[:space:]]*wire .*\bENA, SE, CLK;/d' \
      -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
  > "$out_dir/asap7_cells.v"

echo "$out_dir/asap7_cells.v"
