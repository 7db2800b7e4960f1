--- a/tests/gate/run.sh
+++ b/tests/gate/run.sh
@@ -4,21 +4,27 @@
 # ----------------------------------------------------------------------
 set -uo pipefail
 
-cd "$(dirname "$0")/../.."
+# This copy lives in build/eco/src/tests/gate. Its benches and scripts are
+# taken from beside it, and netlists and macro models from the repository
+# root (SD_ROOT, by default five levels up).
+gate=$(cd "$(dirname "$0")" && pwd)
+cd "${SD_ROOT:-$gate/../../../../..}" || exit 2
 
 usage() {
-  echo "usage: $0 [--out DIR] [--chains TABLE] [--reset-cycles N,...] scan|reset tile|top [NETLIST [TILE_NETLIST]]" >&2
+  echo "usage: $0 [--out DIR] [--chains TABLE] [--reset-cycles N,...] [--variant NAME] scan|reset tile|top [NETLIST [TILE_NETLIST]]" >&2
   exit 2
 }
 
 out=
 given_table=
 reset_lengths=4,16
+variant=base
 while [[ $# -gt 0 && $1 == --* ]]; do
   case $1 in
     --out)          out=$2; shift 2 ;;
     --chains)       given_table=$2; shift 2 ;;
     --reset-cycles) reset_lengths=$2; shift 2 ;;
+    --variant)      variant=$2; shift 2 ;;
     *)              usage ;;
   esac
 done
@@ -26,6 +32,7 @@
 mode=$1
 level=$2
 shift 2
+[[ $variant == base || $level == top ]] || usage
 
 # ----------------------------------------------------------------------
 # Netlists
@@ -39,6 +46,14 @@
   reset) stage=1_2_yosys.v; tile_results=$tile_synth; top_results=$top_synth ;;
   *)     usage ;;
 esac
+
+# An ECO variant exists only as a routed top, so its runs take the final
+# netlists of both levels, the reset run included.
+if [[ $variant != base ]]; then
+  stage=6_final.v
+  top_results=build/sd_top/results/asap7/sd_top/$variant
+fi
+
 case $level in
   tile)
     tile_netlist=${1:-$tile_results/$stage}
@@ -52,8 +67,11 @@
     usage
     ;;
 esac
-out=${out:-build/gate/${mode}_$level}
+suffix=
+[[ $variant != base ]] && suffix=_$variant
+out=${out:-build/gate/${mode}_$level$suffix}
 name="$mode sd_$level"
+[[ $variant != base ]] && name="$name $variant"
 
 fail() {
   echo "FAIL $name: $*"
@@ -61,6 +79,7 @@
   exit 1
 }
 
+[[ -f rtl/sd_top.sv && -f $gate/${mode}_tb.sv ]] || fail "$PWD is not the repository root, set SD_ROOT"
 for tool in iverilog vvp python3 timeout; do
   command -v $tool >/dev/null || fail "$tool not found"
 done
@@ -71,7 +90,7 @@
 rm -rf "$out"
 mkdir -p "$out"
 cells=$out/asap7_cells.v
-python3 tests/gate/cell_models.py "$cells" > "$out/cells.log" 2>&1 || fail "cell models: $(tail -1 "$out/cells.log")"
+python3 "$gate/cell_models.py" "$cells" > "$out/cells.log" 2>&1 || fail "cell models: $(tail -1 "$out/cells.log")"
 
 # The top's SRAMs use the project's own macro models, because the platform
 # ships only an empty stub of the 128x64 macro.
@@ -85,7 +104,7 @@
 # ----------------------------------------------------------------------
 # Build
 # ----------------------------------------------------------------------
-iverilog -g2012 $defines -o "$out/sim.vvp" tests/gate/${mode}_tb.sv $sources > "$out/build.log" 2>&1 \
+iverilog -g2012 $defines -o "$out/sim.vvp" "$gate/${mode}_tb.sv" $sources > "$out/build.log" 2>&1 \
   || fail "does not compile, see $out/build.log: $(grep -m1 -i error "$out/build.log")"
 
 # ----------------------------------------------------------------------
@@ -95,7 +114,7 @@
   table=$out/chains.hex
   trace_top=
   [[ $level == top ]] && trace_top="--top $top_netlist"
-  python3 tests/gate/scan_chains.py --cells "$cells" tb/macros/fakeram_256x64.sv tb/macros/fakeram7_128x64.sv \
+  python3 "$gate/scan_chains.py" --cells "$cells" tb/macros/fakeram_256x64.sv tb/macros/fakeram7_128x64.sv \
     --tile "$tile_netlist" $trace_top --table "$table" > "$out/trace.log" 2>&1
   traced=$?
   [[ $traced -eq 0 || $traced -eq 3 ]] || fail "netlist not read: $(tail -1 "$out/trace.log")"
