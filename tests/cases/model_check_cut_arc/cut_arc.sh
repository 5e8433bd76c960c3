#!/bin/bash
# The model check on views whose one clock-to-output arc is 10% fast
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
views=${MODEL_CHECK_VIEWS:-$root/build/views}
work=${MODEL_CHECK_WORK:-$root/build/model_check/cut_arc}
level=${CUT_LEVEL:-cca_radio}
model=${CUT_MODEL:-cca_radio_F_slow}
pin=${CUT_PIN:-det_valid}

# bad views: links to the good ones, and one model with the arc cut
bad=$work/views
rm -rf "$bad"
mkdir -p "$bad/cca_radio" "$bad/cca_top"
for level_views in cca_radio cca_top; do
  ln -s "$views/$level_views"/* "$bad/$level_views/"
done
rm "$bad/$level/$model.lib"
python3 - "$views/$level/$model.lib" "$bad/$level/$model.lib" "$pin" <<'PYTHON'
import re
import sys

source, target, pin = sys.argv[1:]
lines = open(source).read().split("\n")
inside = False
table = False
cut = 0
for number, line in enumerate(lines):
    if re.match(r'\s*pin\("?([^")]+)"?\)', line):
        inside = re.match(r'\s*pin\("?([^")]+)"?\)', line).group(1) == pin
    if inside and re.match(r"\s*cell_(rise|fall)\(", line):
        table = True
    if inside and table and "values(" in line:
        values = re.search(r'values\("([^"]+)"\)', line).group(1)
        scaled = ",".join(f"{0.9 * float(value):.5f}" for value in values.split(","))
        lines[number] = line.replace(values, scaled)
        table = False
        cut += 1
if cut == 0:
    sys.exit(f"no cell_rise or cell_fall table of pin {pin} in {source}")
open(target, "w").write("\n".join(lines))
print(f"NOTE {cut} tables of {pin} cut by 10% in {target}")
PYTHON

mode=$(echo "$model" | sed -E "s/^${level}_([A-Za-z]+)_[a-z]+$/\1/")
corner=${model##*_}
MODEL_CHECK_VIEWS=$bad MODEL_CHECK_WORK=$work MODEL_CHECK_LEVELS=$level MODEL_CHECK_MODES=$mode \
  MODEL_CHECK_CORNERS=$corner "$root/scripts/model_check.sh"
