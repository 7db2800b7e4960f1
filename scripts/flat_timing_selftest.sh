#!/usr/bin/env bash
# ----------------------------------------------------------------------
# flat_timing_selftest.sh    Flat timing against a slowed ring net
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
# Flat timing on the slowed copy
# ----------------------------------------------------------------------
# The slow corner alone shows a setup miss, so the fast corner is not run.
began=$SECONDS
bash "$repository/scripts/flat_timing.sh" --checks timing --corners slow --jobs "$jobs" \
  --top-netlist "$top_netlist" --top-spef "$slowed" \
  --tile-netlist "$tile_netlist" --tile-spef "$tile_spef" \
  --out "$out/flat" > "$out/flat.log" 2>&1
status=$?
rm -f "$slowed"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
# The run must end in a timing miss, not in an input error, and every
# group that failed must end in u_tile2 through the slowed net.
grep -E '^(MISS|NONE|ODD|PART|ERROR|FAIL) ' "$out/flat.log"
expected='^MISS +slow +func +setup +fwd +tile1>tile2 +-[0-9.]+ +u_tile2/'
allowed='^MISS +slow +func +setup +(fwd +tile1>tile2|worst +all) +-[0-9.]+ +u_tile2/'
[ $status -eq 1 ] || fail "flat timing ended with status $status, expected 1, see $out/flat.log"
grep -qE "$expected" "$out/flat.log" || fail "no setup miss from tile1 to tile2, see $out/flat.log"
others=$(grep -E '^(MISS|NONE|ODD|PART|ERROR|FAIL) ' "$out/flat.log" | grep -vE "$allowed" | grep -vE '^FAIL +flat_timing_slow_func ')
[ -z "$others" ] || fail "other groups failed as well, see $out/flat.log"
echo "PASS  flat timing self-test: the slowed net fails setup from tile1 to tile2, in $((SECONDS - began)) s"
