#!/usr/bin/env bash
# ----------------------------------------------------------------------
# readback.sh    Router read-back of routed databases
# ----------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${READBACK_OUT:-$root/build/readback}
threads=${READBACK_THREADS:-8}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

usage() {
  echo "usage: $0 NAME=ROUTE_ODB ..." >&2
  exit 2
}
[[ $# -ge 1 ]] || usage
command -v openroad >/dev/null || { echo "FAIL  openroad not found"; exit 1; }

# One level at a time, because the router's first pass on the top takes
# most of the machine's memory.
status=0
printf "%-8s %10s  %s\n" level violations database
for item in "$@"; do
  name=${item%%=*}
  db=${item#*=}
  [[ $name != "$item" && -n $name ]] || usage
  mkdir -p "$out/$name"
  if [[ ! -s $db ]]; then
    echo "FAIL  $name: no database $db"
    status=1
    continue
  fi
  THREADS=$threads DB=$db OUT=$out/$name/drc.rpt FLOW_HOME=$flow_home \
    openroad -exit -no_init "$root/scripts/readback/route_readback.tcl" > "$out/$name/readback.log" 2>&1
  found=$(sed -n 's/.*Number of violations = \([0-9]*\)\..*/\1/p' "$out/$name/readback.log" | head -1)
  if [[ -z $found ]]; then
    echo "FAIL  $name: no violation count in $out/$name/readback.log"
    status=1
    continue
  fi
  printf "%-8s %10d  %s\n" "$name" "$found" "$db"
  [[ $found -eq 0 ]] || status=1
done
exit $status
