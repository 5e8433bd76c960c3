#!/bin/bash
# Writes a copy of a hand-off SDC whose port budgets name a reference register that is not in the
# netlist (the first reference pin gets a suffix), for tests/cases/flat_timing_bad_reference.
#
#   tests/cases/flat_timing_bad_reference/rename_reference.sh IN.sdc OUT_FOLDER
set -euo pipefail
in=$1
out=$2
mkdir -p "$out"
pin=$(grep -o -m1 -- '-reference_pin \[get_pins {[^}]*}' "$in" | sed 's/.*{//; s/}$//')
if [ -z "$pin" ]; then
  echo "no reference pin in $in" >&2
  exit 1
fi
# The pin's name holds brackets and dollars, so the replacement is done literally.
PIN=$pin python3 -c '
import os, sys
pin = os.environ["PIN"]
text = sys.stdin.read()
sys.stdout.write(text.replace("{" + pin + "}", "{" + pin + "_absent}"))
' < "$in" > "$out/$(basename "$in")"
echo "renamed $pin in $out/$(basename "$in")"
