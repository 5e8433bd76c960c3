#!/usr/bin/env python3
"""Chip wrapper for the model check, and the comparison of its slack files."""

import argparse
import re
import sys
from pathlib import Path

LEVELS = ("cca_radio", "cca_top")
MODES = ("F", "E", "shift")
CORNERS = ("slow", "fast")
MARGIN = 5.0

# setup and recovery are late checks, hold and removal early ones. A model
# writes a recovery or removal check as a setup or hold arc, so each port is
# compared on the worst slack of its side.
SIDES = {
    "setup": "late",
    "recovery": "late",
    "output_max": "late",
    "hold": "early",
    "removal": "early",
    "output_min": "early",
}


def write_wrapper(netlist, module, output):
    ports = []
    declarations = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\s*\(", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_][\w$]*)\s*;", line)
            if match:
                direction, width, name = match.groups()
                ports.append(name)
                declarations.append(f"  {direction} {width + ' ' if width else ''}{name};")
    if not ports:
        sys.exit(f"no ports of module {module} found in {netlist}")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    with open(output, "w") as out:
        out.write(f"module chip ({', '.join(ports)});\n")
        out.write("\n".join(declarations) + "\n\n")
        out.write(f"  {module} u_block (\n    {connections});\n")
        out.write("endmodule\n")


def read_slacks(path, problems):
    """{port: {check: slack}} and the untimed ports, or None where the file can't be used."""
    status = path.with_suffix(".status")
    if not status.is_file() or status.read_text().strip() != "0":
        state = status.read_text().strip() if status.is_file() else "none"
        log = path.with_suffix(".log")
        errors = [line for line in log.read_text().splitlines() if line.startswith(("ERROR", "Error"))] \
            if log.is_file() else []
        reason = errors[0] if errors else f"see {log}"
        problems.append(f"SESSION {path.stem} ended with status {state}: {reason}")
        return None
    if not path.is_file() or path.stat().st_size == 0:
        problems.append(f"MISSING {path} (absent or empty)")
        return None
    slacks = {}
    untimed = set()
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] == "NOTE":
            continue
        if ended:
            problems.append(f"UNPARSED {path}:{number} after the end marker: {line}")
            return None
        if fields[0] == "SLACK" and len(fields) == 4 and fields[2] in SIDES:
            try:
                value = float(fields[3])
            except ValueError:
                problems.append(f"UNPARSED {path}:{number}: {line}")
                return None
            checks = slacks.setdefault(fields[1], {})
            checks[fields[2]] = min(value, checks.get(fields[2], value))
        elif fields[0] == "UNTIMED" and len(fields) >= 2:
            untimed.add(fields[1])
        elif fields[0] == "END" and len(fields) >= 2:
            ended = True
        else:
            problems.append(f"UNPARSED {path}:{number}: {line}")
            return None
    if not ended:
        problems.append(f"TRUNCATED {path} has no end marker")
        return None
    return slacks, untimed


def by_side(slacks):
    """{(port, side): (worst slack, checks)}"""
    sides = {}
    for port, checks in slacks.items():
        for check, value in checks.items():
            key = (port, SIDES[check])
            worst, names = sides.get(key, (value, []))
            sides[key] = (min(worst, value), names + [check])
    return sides


def compare(work, levels, modes, corners):
    problems = []
    rows = []
    failures = []
    for level in levels:
        for mode in modes:
            for corner in corners:
                files = {kind: work / f"{level}_{mode}_{corner}_{kind}.txt" for kind in ("model", "netlist")}
                model = read_slacks(files["model"], problems)
                netlist = read_slacks(files["netlist"], problems)
                if model is None or netlist is None:
                    rows.append((level, mode, corner, None))
                    continue
                model_sides = by_side(model[0])
                netlist_sides = by_side(netlist[0])
                differences = []
                unmodelled = []
                for key, (netlist_slack, netlist_checks) in sorted(netlist_sides.items()):
                    port, side = key
                    if key not in model_sides:
                        unmodelled.append(key)
                        failures.append(f"UNTIMED_BY_MODEL {level} {mode} {corner} {port} {side} "
                                        f"({'/'.join(netlist_checks)}) netlist {netlist_slack:.1f}")
                        continue
                    model_slack, model_checks = model_sides[key]
                    difference = model_slack - netlist_slack
                    label = f"{port} {side} ({'/'.join(model_checks)} against {'/'.join(netlist_checks)})"
                    differences.append((difference, label, model_slack, netlist_slack))
                    if difference > MARGIN:
                        failures.append(f"OPTIMISTIC {level} {mode} {corner} {label} "
                                        f"model {model_slack:.1f} netlist {netlist_slack:.1f} "
                                        f"difference {difference:+.1f}")
                model_only = sorted(set(model_sides) - set(netlist_sides))
                rows.append((level, mode, corner, (differences, unmodelled, model_only)))
                for port, side in model_only:
                    print(f"NOTE {level} {mode} {corner} {port} {side} timed by the model only")
    for line in problems + failures:
        print(line)

    print()
    print("level      mode   corner  compared  optimistic  unmodelled  worst optimism                                worst pessimism")
    for level, mode, corner, result in rows:
        if result is None:
            print(f"{level:<10} {mode:<6} {corner:<7} no comparison")
            continue
        differences, unmodelled, model_only = result
        optimistic = sum(1 for difference, *_ in differences if difference > MARGIN)
        if differences:
            high = max(differences)
            low = min(differences)
            worst = f"{high[0]:+7.1f} {high[1]}"
            best = f"{low[0]:+7.1f} {low[1]}"
        else:
            worst = best = "none"
        print(f"{level:<10} {mode:<6} {corner:<7} {len(differences):>8}  {optimistic:>10}  {len(unmodelled):>10}  "
              f"{worst:<45} {best}")
    verdict = "FAIL" if problems or failures else "PASS"
    print(f"MODEL_CHECK {verdict}")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("module")
    wrapper.add_argument("output")
    comparison = commands.add_parser("compare")
    comparison.add_argument("work", type=Path)
    comparison.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    comparison.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    comparison.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        write_wrapper(arguments.netlist, arguments.module, arguments.output)
        return 0
    return 0 if compare(arguments.work, arguments.levels, arguments.modes, arguments.corners) else 1


if __name__ == "__main__":
    sys.exit(main())
