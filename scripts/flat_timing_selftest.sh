#!/usr/bin/env bash
# ----------------------------------------------------------------------
# flat_timing_selftest.sh    Flat timing on a slowed net and early inputs
# ----------------------------------------------------------------------

set -uo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
tile_results=$repository/build/sd_tile/results/asap7/sd_tile/base
top_results=$repository/build/sd_top/results/asap7/sd_top/base

top_netlist=$top_results/6_final.v
top_spef=$top_results/6_final.spef
tile_netlist=$tile_results/6_final.v
tile_spef=$tile_results/6_final.spef
out=$repository/build/flat/selftest
jobs=1

usage() {
  cat <<EOF
usage: $0 [options]
  --top-netlist FILE   default $top_netlist
  --top-spef FILE      default $top_spef
  --tile-netlist FILE  default $tile_netlist
  --tile-spef FILE     default $tile_spef
  --out DIR            default $out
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
    --out)          out=$2 ;;
    --jobs)         jobs=$2 ;;
    *)              usage ;;
  esac
  shift 2
done

fail() {
  echo "FAIL  flat timing self-test: $*"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------
# Slowed ring net
# ----------------------------------------------------------------------
# The forward ring net from u_tile1/fwd_out[0] to u_tile2/fwd_in[0] gets
# every resistance of the top SPEF multiplied by 20,000. That adds well
# over a nanosecond, against about 700 ps of setup slack at SS.
slowed=$out/sd_top_slowed.spef
awk -v driver=u_tile1 -v driver_pin='fwd_out[0]' -v receiver=u_tile2 -v receiver_pin='fwd_in[0]' \
    -v factor=20000 '
  $1 == "*D_NET" { in_net = 1; net = $2; drives = 0; receives = 0; section = "" }
  !in_net && NF == 2 && $1 ~ /^\*[0-9]+$/ { index_of[$2] = $1; name_of[$1] = $2 }
  $1 == "*I" && $2 == index_of[driver] ":" driver_pin { drives = 1 }
  $1 == "*I" && $2 == index_of[receiver] ":" receiver_pin { receives = 1 }
  $1 == "*RES" { section = "res"; slowed = drives && receives; if (slowed) { found++; picked = net } }
  $1 == "*END" { section = "" }
  section == "res" && slowed && NF >= 4 && $1 ~ /^[0-9]+$/ { $4 = $4 * factor }
  { print }
  END {
    if (found != 1) {
      print "found " found + 0 " nets from " driver "/" driver_pin " to " receiver "/" receiver_pin > "/dev/stderr"
      exit 3
    }
    print "slowed      " name_of[picked] " (" picked ") from " driver "/" driver_pin " to " receiver "/" receiver_pin \
      ", resistance x" factor > "/dev/stderr"
  }
' "$top_spef" > "$slowed" 2> "$out/slow.log"
status=$?
cat "$out/slow.log"
[ $status -eq 0 ] || fail "the ring net was not found in $top_spef"

# ----------------------------------------------------------------------
# Early stream inputs
# ----------------------------------------------------------------------
# A copy of the SDC lets the stream inputs and the test inputs change
# 400 ps before the reference register's clock, against about 90 ps of
# hold slack at SS.
early=$out/sd_top_early.sdc
sed 's/^\(set_input_delay  {\*}\$outside -min\) 0 \( *\$\(stream\|test\)_inputs\)$/\1 -400\2/' \
  "$repository/constraints/sd_top.sdc" > "$early"
[ "$(grep -c -- '-min -400 *\$stream_inputs$' "$early")" -eq 1 ] || fail "the stream inputs' hold budget was not found in the SDC"
[ "$(grep -c -- '-min -400 *\$test_inputs$' "$early")" -eq 1 ] || fail "the test inputs' hold budget was not found in the SDC"

# ----------------------------------------------------------------------
# Flat timing on the broken copies
# ----------------------------------------------------------------------
# The slow corner alone shows both misses, so the fast corner is not run.
began=$SECONDS
bash "$repository/scripts/flat_timing.sh" --checks timing --corners slow --jobs "$jobs" \
  --top-netlist "$top_netlist" --top-spef "$slowed" \
  --tile-netlist "$tile_netlist" --tile-spef "$tile_spef" \
  --sdc "$early" --out "$out/flat" > "$out/flat.log" 2>&1
status=$?
rm -f "$slowed"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
# The run must end in timing misses, not in an input error. Every setup
# miss must end in u_tile2 through the slowed net, in func mode alone, the
# stream inputs must miss hold in both modes, and scan_en in shift mode.
# The stream inputs reach the reorder SRAM's write enable through logic
# alone, so the SRAM group may miss too, and in shift mode the worst hold
# may end at any scan flop that scan_en or scan_in reaches.
grep -E '^(MISS|NONE|ODD|PART|ERROR|FAIL) ' "$out/flat.log"
ring='^MISS +slow +func +setup +fwd +tile1>tile2 +-[0-9.]+ +u_tile2/'
stream='^MISS +slow +(func|shift) +hold +stream +inputs +-[0-9.]+ +u_(stream_in|collector)/'
enable='^MISS +slow +shift +hold +scan_en +port>all +-[0-9.]+ '
allowed='^MISS +slow +(func +setup +(fwd +tile1>tile2|worst +all) +-[0-9.]+ +u_tile2/|(func|shift) +hold +((stream +inputs|worst +all) +-[0-9.]+ +u_(stream_in|collector)/|sram +inputs +-[0-9.]+ +u_collector/u_reorder/u_macro/)|shift +hold +(scan_en +port>all|worst +all) +-[0-9.]+ )'
[ $status -eq 1 ] || fail "flat timing ended with status $status, expected 1, see $out/flat.log"
grep -qE "$ring" "$out/flat.log" || fail "no setup miss from tile1 to tile2, see $out/flat.log"
[ "$(grep -cE "$stream" "$out/flat.log")" -eq 2 ] || fail "no hold miss at the stream inputs in each mode, see $out/flat.log"
grep -qE "$enable" "$out/flat.log" || fail "no hold miss from scan_en in shift mode, see $out/flat.log"
others=$(grep -E '^(MISS|NONE|ODD|PART|ERROR|FAIL) ' "$out/flat.log" | grep -vE "$allowed" | grep -vE '^FAIL +flat_timing_slow_(func|shift) ')
[ -z "$others" ] || fail "other groups failed as well, see $out/flat.log"
echo "PASS  flat timing self-test: the slowed net fails setup from tile1 to tile2, the early stream inputs fail hold, early scan_en fails hold in shift, in $((SECONDS - began)) s"
