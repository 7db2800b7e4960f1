#!/usr/bin/env bash
# ----------------------------------------------------------------------
# hold_trace.sh    One hold path in two sign-off runs, pin by pin
# ----------------------------------------------------------------------
# Reads the libraries, database, parasitics and SDC that a finished
# sign-off run used at one corner and mode, and reports the worst hold
# path to the endpoint with every input pin, net, load and slew, so that
# the base and the ECO can be compared stage by stage.
set -euo pipefail

if [[ $# -lt 3 ]]; then
  echo "usage: eco/hold_trace.sh SIGNOFF_FOLDER ENDPOINT_PIN OUT [MODE CORNER]" >&2
  exit 2
fi
folder=$(cd "$1" && pwd)
endpoint=$2
out=$3
mode=${4:-func}
corner=${5:-FF}

script=$folder/timing/$mode/$corner/sta.tcl
[[ -s $script ]] || { echo "hold_trace: no $script" >&2; exit 1; }
mkdir -p "$(dirname "$out")"

trace=$(mktemp --suffix .tcl)
trap 'rm -f "$trace"' EXIT
echo 'namespace eval ::so {}' > "$trace"
grep -E '^set ::so::(libs|odb|spef|sdc|vars|root) ' "$script" >> "$trace"
[[ $(wc -l < "$trace") -eq 7 ]] || { echo "hold_trace: $script has not the six settings" >&2; exit 1; }
cat >> "$trace" <<EOF
suppress_message STA 1212
foreach lib \$::so::libs { read_liberty \$lib }
read_db \$::so::odb
set ::clock_tree_built 1
foreach {name value} \$::so::vars { set ::\$name \$value; set ::env(\$name) \$value }
cd \$::so::root
foreach file \$::so::sdc { source \$file }
foreach clock [all_clocks] { if {![\$clock is_virtual]} { set_propagated_clock \$clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_path_divider [lindex [exec grep -m1 DIVIDER \$::so::spef] 1]
read_spef \$::so::spef
sta::set_path_divider /
report_checks -path_delay min -to [get_pins {$endpoint}] -format full_clock_expanded -fields {input_pin slew cap net fanout} -digits 4
EOF
openroad -no_splash -no_init -threads 1 -exit "$trace" > "$out" 2>&1
grep -q "slack" "$out" || { echo "hold_trace: no path in $out" >&2; exit 1; }
grep -E "slack" "$out"
