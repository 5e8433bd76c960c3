#!/bin/bash
# The early derate that the top's SDCs give the partition's timing views, against the partition's layout
#
#   scripts/early_ratio.sh
#
# The views hold one table per arc, from the late paths. For each corner (FF, TT, SS) the partition
# is timed alone on its signed-off layout (build/signoff/cca_radio/layout/final.v and
# parasitics/CORNER.spef; EARLY_NETLIST and EARLY_PARASITICS replace them), and the least ratio of
# early to late arrival from core_clk over its outputs is taken. The early derate for that corner in
# each of constraints/cca_top_F.sdc, _E.sdc and _shift.sdc (EARLY_SDC_DIR replaces the folder) must
# be at most the SDC's global early derate times that ratio, so that the top's hold covers the
# partition's early paths. The bad case: EARLY_SDC_DIR=tests/cases/early_ratio_high_derate.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${EARLY_WORK:-$root/build/early_ratio}
netlist=${EARLY_NETLIST:-$root/build/signoff/cca_radio/layout/final.v}
parasitics=${EARLY_PARASITICS:-$root/build/signoff/cca_radio/parasitics}
sdc_dir=${EARLY_SDC_DIR:-$root/constraints}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"
summary=$work/early_ratio.txt
: > "$summary"
verdict=PASS

fail() {
  echo "$1" >> "$summary"
  verdict=FAIL
}

# derates from the SDCs: the global early one and the partition's table
table=""
global=""
for mode in F E shift; do
  sdc=$sdc_dir/cca_top_$mode.sdc
  if [ ! -r "$sdc" ]; then
    fail "MISSING SDC $sdc"
    continue
  fi
  mode_global=$(sed -nE 's/^set_timing_derate -early ([0-9.]+)$/\1/p' "$sdc")
  mode_table=$(sed -nE 's/^ *set view_derates \{(slow [0-9.]+ typical [0-9.]+ fast [0-9.]+)\}$/\1/p' "$sdc")
  if [ "$(wc -w <<< "$mode_global")" != 1 ] || [ "$(wc -w <<< "$mode_table")" != 6 ]; then
    fail "MISSING one global early derate and one partition table in $sdc (read '$mode_global' and '$mode_table')"
    continue
  fi
  if [ -n "$table" ] && { [ "$mode_table" != "$table" ] || [ "$mode_global" != "$global" ]; }; then
    fail "MISMATCH $sdc gives $mode_global and {$mode_table}, the first SDC $global and {$table}"
  fi
  table=$mode_table
  global=$mode_global
  echo "NOTE $sdc: global early derate $mode_global, partition views {$mode_table}" >> "$summary"
done

# the partition alone, one session a corner
for corner in FF TT SS; do
  EARLY_CORNER=$corner EARLY_NETLIST=$netlist EARLY_SPEF=$parasitics/$corner.spef \
    sta -no_init -no_splash -threads 2 -exit "$root/scripts/early_ratio.tcl" > "$work/$corner.log" 2>&1 &
done
wait || true

for corner in FF TT SS; do
  log=$work/$corner.log
  grep -E '^(MISSING|RATIO|SESSION) ' "$log" >> "$summary" || true
  if ! grep -q "^SESSION $corner PASS$" "$log"; then
    fail "FAIL session $corner, see $log"
    continue
  fi
  ratio=$(sed -nE "s/^RATIO $corner ([0-9.]+) .*/\1/p" "$log")
  role=$(case $corner in FF) echo fast ;; TT) echo typical ;; SS) echo slow ;; esac)
  derate=$(awk -v role=$role '{ for (i = 1; i < NF; i += 2) if ($i == role) print $(i + 1) }' <<< "$table")
  if [ -z "$ratio" ] || [ -z "$derate" ] || [ -z "$global" ]; then
    fail "MISSING a ratio or a derate for $corner (ratio '$ratio', derate '$derate', global '$global')"
    continue
  fi
  bound=$(awk -v g="$global" -v r="$ratio" 'BEGIN { printf "%.4f", g * r }')
  if awk -v d="$derate" -v b="$bound" 'BEGIN { exit !(d <= b) }'; then
    echo "DERATE $corner $derate at most $bound ($global x $ratio) PASS" >> "$summary"
  else
    fail "DERATE $corner $derate at most $bound ($global x $ratio) FAIL"
  fi
done

echo "EARLY_RATIO $verdict" >> "$summary"
cat "$summary"
[ $verdict = PASS ]
