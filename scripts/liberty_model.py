#!/usr/bin/env python3
"""Late and early Liberty models from write_timing_model's file and a session's arrivals.

  liberty_model.py arcs WRITTEN
      clocked output arcs of the written model and its output load axis, for
      the session to measure
  liberty_model.py write WRITTEN ARRIVALS LATE EARLY
      the late and early models, with every clock-to-output table and the
      cfg_clk arcs from the session's arrivals
"""

import copy
import re
import sys

from liberty_order import Group, is_timing, order, parse

OUTPUT_TYPES = ("rising_edge", "falling_edge")
CHECK_TYPES = ("setup_rising", "hold_rising", "recovery_rising", "removal_rising")
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
SLEW_TABLES = {"rise_transition": "rise", "fall_transition": "fall"}


def fail(message):
    sys.exit(f"liberty_model.py: {message}")


def attributes(group):
    values = {}
    for item in group.body:
        if isinstance(item, str) and ":" in item:
            name, value = item.split(":", 1)
            values[name.strip()] = value.strip().rstrip(";").strip().strip('"')
    return values


def subgroups(group, word=None):
    for item in group.body:
        if isinstance(item, Group) and (word is None or group_word(item) == word):
            yield item


def group_word(group):
    return group.header.strip().split("(")[0].strip()


def group_name(group):
    match = re.search(r"\(\s*\"?([^\")]*)\"?\s*\)", group.header)
    return match.group(1) if match else ""


def find_cell(root):
    libraries = list(subgroups(root, "library"))
    if len(libraries) != 1:
        fail("expected one library group")
    cells = list(subgroups(libraries[0], "cell"))
    if len(cells) != 1:
        fail("expected one cell group")
    return libraries[0], cells[0]


def pins(cell):
    for item in subgroups(cell):
        if group_word(item) == "pin":
            yield item
        elif group_word(item) == "bus":
            yield from subgroups(item, "pin")


def numbers(line):
    text = line[line.index("(") + 1:line.rindex(")")].replace('"', "")
    return [float(value) for value in text.split(",")]


def table_lines(group):
    index = values = None
    for number, item in enumerate(group.body):
        if isinstance(item, str) and item.strip().startswith("index_1"):
            index = number
        elif isinstance(item, str) and item.strip().startswith("values"):
            values = number
    if values is None:
        fail(f"table {group.header.strip()} has no values")
    return index, values


def format_values(values):
    return ",".join(f"{value:.5f}" for value in values)


def output_axis(cell):
    counts = {}
    for pin in pins(cell):
        for timing in subgroups(pin, "timing"):
            for table in subgroups(timing):
                index, _ = table_lines(table)
                if index is not None and group_word(table) in DELAY_TABLES:
                    key = (group_name(table), table.body[index].strip())
                    counts[key] = counts.get(key, 0) + 1
    if not counts:
        fail("no output table with a load axis")
    template, line = max(sorted(counts), key=counts.get)
    return template, line, numbers(line)


def list_arcs(path):
    root = parse(path)
    _, cell = find_cell(root)
    _, _, axis = output_axis(cell)
    print("axis " + " ".join(f"{value:.5f}" for value in axis))
    for pin in pins(cell):
        name = group_name(pin)
        types = []
        for timing in subgroups(pin, "timing"):
            values = attributes(timing)
            if values.get("timing_type") in OUTPUT_TYPES:
                types.append((values["related_pin"], values["timing_type"]))
        through = any(kind == "falling_edge" for _, kind in types)
        for related, kind in types:
            print(f"arc {name} {related} {kind} {'edge' if through else 'clock'}")


def read_arrivals(path):
    tables = {}
    checks = {}
    ended = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if ended:
                fail(f"{path}:{number}: line after the end marker")
            if words[0] == "table" and len(words) == 9:
                _, pin, related, kind, edge, side, load, delay, slew = words
                points = tables.setdefault((pin, related, kind), {}).setdefault((side, edge), [])
                points.append((float(load), float(delay), float(slew)))
            elif words[0] == "check" and len(words) == 6:
                _, pin, related, kind, edge, value = words
                checks.setdefault((pin, related, kind), {})[edge] = float(value)
            elif words == ["end"]:
                ended = True
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ended:
        fail(f"{path}: no end marker")
    return tables, checks


def timing_group(indent, lines):
    group = Group(f"{indent}timing() {{\n")
    group.body = [f"{indent}  {line}\n" if isinstance(line, str) else line for line in lines]
    group.footer = f"{indent}}}\n"
    return group


def table_group(indent, word, template, index_line, values):
    group = Group(f"{indent}{word}({template}) {{\n")
    group.body = [f"{indent}  {index_line}\n", f'{indent}  values("{format_values(values)}");\n']
    group.footer = f"{indent}}}\n"
    return group


def scalar_group(indent, word, value):
    group = Group(f"{indent}{word}(scalar) {{\n")
    group.body = [f'{indent}  values("{value:.5f}");\n']
    group.footer = f"{indent}}}\n"
    return group


def pin_indent(pin):
    return re.match(r"\s*", pin.header).group(0) + "  "


def pin_capacitance(pin):
    value = attributes(pin).get("capacitance")
    if value is None:
        fail(f"{group_name(pin)} has no capacitance")
    return float(value)


def measured_tables(pin, measured, side, template, edges):
    indent = pin_indent(pin) + "  "
    capacitance = pin_capacitance(pin)
    groups = []
    for edge in ("rise", "fall"):
        if edge not in edges:
            continue
        points = sorted(measured.get((side, edge), []))
        if not points:
            fail(f"{group_name(pin)}: no {side} {edge} arrivals")
        index_line = 'index_1("' + ", ".join(f"{capacitance + load:.5f}" for load, _, _ in points) + '");'
        groups.append(table_group(indent, f"cell_{edge}", template, index_line, [p[1] for p in points]))
        groups.append(table_group(indent, f"{edge}_transition", template, index_line, [p[2] for p in points]))
    return groups


def write_tables(cell, tables, checks, side):
    """Every clock-to-output table from the measured arrivals, indexed by
    the pin's own capacitance plus the load added at it, and the measured
    arcs and checks that the written model lacks."""
    template, _, _ = output_axis(cell)
    by_name = {group_name(pin): pin for pin in pins(cell)}
    used = set()
    for pin_name, pin in by_name.items():
        for timing in subgroups(pin, "timing"):
            values = attributes(timing)
            kind = values.get("timing_type")
            if kind not in OUTPUT_TYPES:
                continue
            key = (pin_name, values["related_pin"], kind)
            if key not in tables:
                fail(f"no arrivals for {' '.join(key)}")
            used.add(key)
            edges = [DELAY_TABLES[group_word(item)] for item in subgroups(timing)
                     if group_word(item) in DELAY_TABLES]
            timing.body = [item for item in timing.body if not isinstance(item, Group)] + \
                measured_tables(pin, tables[key], side, template, edges)
    for key in sorted(set(tables) - used):
        pin_name, related, kind = key
        pin = by_name.get(pin_name)
        if pin is None:
            fail(f"measured pin {pin_name} is not in the model")
        body = [f'related_pin : "{related}";', f"timing_type : {kind};"]
        tables_added = measured_tables(pin, tables[key], side, template, ["rise", "fall"])
        pin.body.append(timing_group(pin_indent(pin), body + tables_added))
    for (pin_name, related, kind), edges in sorted(checks.items()):
        pin = by_name.get(pin_name)
        if pin is None:
            fail(f"checked pin {pin_name} is not in the model")
        indent = pin_indent(pin)
        body = [f'related_pin : "{related}";', f"timing_type : {kind};"]
        for edge in ("rise", "fall"):
            if edge in edges:
                body.append(scalar_group(indent + "  ", f"{edge}_constraint", edges[edge]))
        pin.body.append(timing_group(indent, body))


def drop_crossed_edges(cell):
    """A clock that passes to an output (core_clk_out) gets, beside its rise
    from the rising edge and its fall from the falling edge, a table for the
    other output edge of each clock edge that no path stands behind. The
    rise from the falling edge came out at -444 ps (F, SS), which a chip
    tool takes as the forwarded clock's early latency, so both are dropped."""
    kept = {"rising_edge": ("cell_rise", "rise_transition"), "falling_edge": ("cell_fall", "fall_transition")}
    for pin in pins(cell):
        timings = list(subgroups(pin, "timing"))
        if not any(attributes(timing).get("timing_type") == "falling_edge" for timing in timings):
            continue
        for timing in timings:
            kind = attributes(timing).get("timing_type")
            if kind in kept:
                timing.body = [item for item in timing.body
                               if not isinstance(item, Group) or group_word(item) in kept[kind]]


def rename(root, late_name, early_name):
    library, _ = find_cell(root)
    library.header = library.header.replace(f"({late_name})", f"({early_name})")


def write_models(written, arrivals, late_path, early_path):
    tables, checks = read_arrivals(arrivals)
    late = parse(written)
    library, cell = find_cell(late)
    drop_crossed_edges(cell)
    early = copy.deepcopy(late)
    _, early_cell = find_cell(early)

    write_tables(cell, tables, checks, "max")
    write_tables(early_cell, tables, checks, "min")
    late_name = group_name(library)
    rename(early, late_name, late_name + "_early")

    for root, path in ((late, late_path), (early, early_path)):
        order(root)
        with open(path, "w") as target:
            for item in root.body:
                target.writelines(item.lines() if isinstance(item, Group) else [item])


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "arcs":
        list_arcs(sys.argv[2])
    elif len(sys.argv) == 6 and sys.argv[1] == "write":
        write_models(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
