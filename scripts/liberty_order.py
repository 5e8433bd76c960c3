#!/usr/bin/env python3
"""Write a Liberty file with each pin's timing groups in a fixed order.

write_timing_model orders the arcs of a pin that several clocks reach
differently from one session to the next, so the timing groups of every
group are sorted by related pin, timing type and sense, then by their text.
Usage: liberty_order.py IN.lib OUT.lib
"""

import sys

KEYS = ("related_pin", "timing_type", "timing_sense")


class Group:
    def __init__(self, header):
        self.header = header
        self.body = []
        self.footer = None

    def lines(self):
        yield self.header
        for item in self.body:
            if isinstance(item, Group):
                yield from item.lines()
            else:
                yield item
        yield self.footer


def parse(path):
    root = Group(None)
    stack = [root]
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if text.endswith("{") and "}" not in text:
                group = Group(line)
                stack[-1].body.append(group)
                stack.append(group)
            elif text == "}":
                if len(stack) == 1:
                    sys.exit(f"{path}:{number}: closing brace without a group")
                stack.pop().footer = line
            elif "{" in text or "}" in text:
                sys.exit(f"{path}:{number}: unparsed line: {text}")
            else:
                stack[-1].body.append(line)
    if len(stack) != 1:
        sys.exit(f"{path}: {len(stack) - 1} groups left open at the end")
    if not any(isinstance(item, Group) for item in root.body):
        sys.exit(f"{path}: no Liberty group")
    return root


def is_timing(item):
    return isinstance(item, Group) and item.header.strip().replace(" ", "") == "timing(){"


def sort_key(group):
    values = dict.fromkeys(KEYS, "")
    for item in group.body:
        if isinstance(item, str) and ":" in item:
            name, value = item.split(":", 1)
            if name.strip() in values:
                values[name.strip()] = value.strip().rstrip(";").strip()
    return tuple(values[key] for key in KEYS) + ("".join(group.lines()),)


def order(group):
    sorted_body = []
    run = []
    for item in group.body + [None]:
        if is_timing(item):
            run.append(item)
            continue
        sorted_body.extend(sorted(run, key=sort_key))
        run = []
        if item is not None:
            if isinstance(item, Group):
                order(item)
            sorted_body.append(item)
    group.body = sorted_body


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_order.py IN.lib OUT.lib")
    root = parse(sys.argv[1])
    order(root)
    with open(sys.argv[2], "w") as target:
        for item in root.body:
            target.writelines(item.lines() if isinstance(item, Group) else [item])


if __name__ == "__main__":
    main()
