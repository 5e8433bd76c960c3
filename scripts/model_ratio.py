#!/usr/bin/env python3
"""Least early/late ratio of the clock-to-output delays in each pair of hand-off models.

  model_ratio.py FOLDER...

For each late model NAME_MODE_CORNER.lib in a folder and its early twin, the
cell_rise and cell_fall values of every rising_edge or falling_edge arc are
compared point by point; the forwarded clocks (*_clk_out) are left out. It
prints the model, the number of tables and the least ratio with its pin, and
stops where the twin lacks a table of the late model or a line is cut.
"""

import glob
import os
import re
import sys


def tables(path):
    found = {}
    pin = related = kind = table = None
    count = 0
    with open(path) as source:
        for line in source:
            if m := re.match(r'\s*pin\("?([^")]+)"?\)', line):
                pin, count = m.group(1), 0
            elif m := re.match(r'\s*related_pin : "(\S+)"', line):
                related = m.group(1)
            elif m := re.match(r"\s*timing_type : (\w+)", line):
                kind, count = m.group(1), count + 1
            elif m := re.match(r"\s*(cell_rise|cell_fall)\(", line):
                table = m.group(1)
            elif m := re.match(r'\s*values\("([^"]*)"\)', line):
                if table and kind in ("rising_edge", "falling_edge"):
                    found[(pin, related, kind, count, table)] = [float(v) for v in m.group(1).split(",")]
                table = None
            elif table and "values" in line:
                sys.exit(f"model_ratio.py: {path}: values not on one line: {line.strip()}")
    return found


def main(folders):
    if not folders:
        sys.exit(__doc__)
    for folder in folders:
        models = sorted(p for p in glob.glob(os.path.join(folder, "*_*_*.lib")) if not p.endswith("_early.lib"))
        if not models:
            sys.exit(f"model_ratio.py: no models in {folder}")
        for late_path in models:
            late, early = tables(late_path), tables(late_path[:-4] + "_early.lib")
            if late.keys() != early.keys() or not late:
                sys.exit(f"model_ratio.py: {late_path} and its early twin have different tables")
            least, where = min((b / a, key[0]) for key in late if not key[0].endswith("clk_out")
                               for a, b in zip(late[key], early[key]))
            print(f"{os.path.basename(late_path)} tables {len(late)} least {least:.3f} at {where}")


if __name__ == "__main__":
    main(sys.argv[1:])
