#!/bin/bash
# Each level's timing models against its netlist and SPEF, in the chip's context
#
#   scripts/model_check.sh
#
# The views are build/views/LEVEL (MODEL_CHECK_VIEWS replaces build/views): the late and early
# models LEVEL_MODE_CORNER.lib and LEVEL_MODE_CORNER_early.lib, the netlist LEVEL.v and the SPEF
# LEVEL_CORNER.spef. The context is constraints/context (MODEL_CHECK_CONTEXT replaces it). The
# slack files, logs and summary go to build/model_check (MODEL_CHECK_WORK). MODEL_CHECK_LEVELS,
# MODEL_CHECK_MODES and MODEL_CHECK_CORNERS narrow the run, and the verdict covers only those.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views=${MODEL_CHECK_VIEWS:-$root/build/views}
context=${MODEL_CHECK_CONTEXT:-$root/constraints/context}
work=${MODEL_CHECK_WORK:-$root/build/model_check}
levels=${MODEL_CHECK_LEVELS:-cca_top cca_radio}
modes=${MODEL_CHECK_MODES:-F E shift}
corners=${MODEL_CHECK_CORNERS:-slow fast}
limit=${MODEL_CHECK_TIMEOUT:-3600}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"
rm -f "$work"/*.txt "$work"/*.log "$work"/*.status
summary=$work/model_check.txt

# chip wrappers
for level in $levels; do
  if ! python3 "$root/scripts/model_check.py" wrapper "$views/$level/$level.v" "$level" "$work/chip_$level.v"; then
    echo "MISSING the ports of $level in $views/$level/$level.v" | tee "$summary"
    echo "MODEL_CHECK FAIL" | tee -a "$summary"
    exit 1
  fi
done

# sessions, four at a time
session() {
  level=$1 mode=$2 corner=$3 kind=$4
  name=${level}_${mode}_${corner}_$kind
  MODEL_CHECK_LEVEL=$level MODEL_CHECK_MODE=$mode MODEL_CHECK_CORNER=$corner MODEL_CHECK_KIND=$kind \
    MODEL_CHECK_VIEWS=$views MODEL_CHECK_CONTEXT=$context MODEL_CHECK_WRAPPER=$work/chip_$level.v \
    MODEL_CHECK_OUTPUT=$work/$name.txt \
    timeout "$limit" sta -no_init -no_splash -threads 1 -exit "$root/scripts/model_check.tcl" > "$work/$name.log" 2>&1
  status=$?
  # With an early cell whose arcs differ from the late one's, OpenSTA warns
  # and times the missing early arcs by the late tables.
  if [ $status = 0 ] && grep -q '^Warning 1111:' "$work/$name.log"; then
    echo "ERROR the early model's arcs differ from the late model's (Warning 1111 above)" >> "$work/$name.log"
    status=3
  fi
  echo $status > "$work/$name.status"
}
export -f session
export root views context work limit

start=$(date +%s)
for kind in netlist model; do
  for level in $levels; do
    for mode in $modes; do
      for corner in $corners; do
        echo "$level $mode $corner $kind"
      done
    done
  done
done | xargs -P 4 -L 1 bash -c 'session "$0" "$1" "$2" "$3"'

# A session that did not end cleanly fails the comparison, whatever its file holds.
sessions=$(ls "$work"/*.status | wc -l)
echo "NOTE $sessions sessions in $(( $(date +%s) - start )) s" > "$summary"
python3 "$root/scripts/model_check.py" compare "$work" --levels $levels --modes $modes --corners $corners >> "$summary"
verdict=$?
cat "$summary"
exit $verdict
