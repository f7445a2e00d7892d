#!/usr/bin/env python3
"""model_arcs.py  The clock arcs of two timing models side by side.

Reads two Liberty files of one level (written before and after a change),
takes every timing group whose related pin is a clock port, and compares
their first table entry (the smallest input slew and load), arc by arc.
Prints the arcs by timing type with the change's least, greatest and mean
value, and a few named pins' arcs in full. A report for the run records:
it judges nothing, and it stops on a file it cannot read whole.

    model_arcs.py BEFORE.lib AFTER.lib [--clocks clk pclk] [--pins P ...]
"""
import argparse
import re
import statistics
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(path):
    """A tree of groups: (kind, args, attributes {name: value}, children)."""
    items = tokens(open(path).read())
    position = 0

    def group(kind, args):
        nonlocal position
        attributes, children = {}, []
        while True:
            if position >= len(items):
                sys.exit(f"model_arcs: {path}: group {kind} is not closed")
            item = items[position]
            if item == "}":
                position += 1
                return (kind, args, attributes, children)
            name = item
            position += 1
            mark = items[position]
            if mark == ":":
                value = []
                position += 1
                while items[position] != ";":
                    value.append(items[position])
                    position += 1
                position += 1
                attributes[name] = " ".join(value).strip('"')
            elif mark == "(":
                position += 1
                args_here = []
                while items[position] != ")":
                    if items[position] != ",":
                        args_here.append(items[position].strip('"'))
                    position += 1
                position += 1
                if position < len(items) and items[position] == "{":
                    position += 1
                    children.append(group(name, args_here))
                else:
                    if position < len(items) and items[position] == ";":
                        position += 1
                    attributes.setdefault(name, args_here)
            else:
                sys.exit(f"model_arcs: {path}: cannot read '{name} {mark}'")

    if items[:1] != ["library"]:
        sys.exit(f"model_arcs: {path} is no Liberty library")
    position = 1
    assert items[position] == "("
    while items[position] != "{":
        position += 1
    position += 1
    return group("library", [])


def first_value(table):
    values = table[2].get("values")
    if not values:
        return None
    first = values[0].split(",")[0].strip()
    return float(first)


def arcs(path, clocks):
    """{(pin, related, timing_type, table): value in the library's unit}."""
    library = parse(path)
    found = {}
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        sys.exit(f"model_arcs: {path} holds {len(cells)} cells, not one")
    unit = library[2].get("time_unit", "1ns")

    def pins(group):
        for child in group[3]:
            if child[0] == "pin":
                yield child
            elif child[0] == "bus":
                yield from pins(child)

    for pin in pins(cells[0]):
        for name in pin[1]:
            for timing in (child for child in pin[3] if child[0] == "timing"):
                related = timing[2].get("related_pin", "")
                if related not in clocks:
                    continue
                kind = timing[2].get("timing_type", "combinational")
                sense = timing[2].get("timing_sense", "")
                for table in timing[3]:
                    value = first_value(table)
                    if value is not None:
                        found[(name, related, kind + (" " + sense if sense else ""), table[0])] = value
    return found, unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--pins", nargs="*", default=[])
    options = parser.parse_args()

    before, unit_before = arcs(options.before, options.clocks)
    after, unit_after = arcs(options.after, options.clocks)
    if unit_before != unit_after:
        sys.exit(f"model_arcs: time units differ ({unit_before}, {unit_after})")
    scale = {"1ns": 1000.0, "1ps": 1.0}.get(unit_before)
    if scale is None:
        sys.exit(f"model_arcs: unknown time unit {unit_before}")
    if not before or not after:
        sys.exit("model_arcs: a library has no clock arc")
    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))

    print(f"before: {options.before}")
    print(f"after:  {options.after}")
    print(f"clock arcs: {len(before)} before, {len(after)} after, "
          f"{len(only_before)} only before, {len(only_after)} only after")
    print("change at the first table entry (after - before), ps:")
    print(f"  {'related':8} {'timing type':34} {'table':16} {'arcs':>6} {'least':>8} {'most':>8} {'mean':>8}")
    groups = {}
    for key in set(before) & set(after):
        groups.setdefault((key[1], key[2], key[3]), []).append((after[key] - before[key]) * scale)
    for (related, kind, table), changes in sorted(groups.items()):
        print(f"  {related:8} {kind:34} {table:16} {len(changes):6} {min(changes):8.1f} "
              f"{max(changes):8.1f} {statistics.mean(changes):8.1f}")
    for pin in options.pins:
        keys = sorted(key for key in set(before) | set(after) if key[0] == pin)
        if not keys:
            sys.exit(f"model_arcs: pin {pin} has no clock arc in either library")
        for key in keys:
            old = before.get(key)
            new = after.get(key)
            text = lambda value: "-" if value is None else f"{value * scale:8.1f}"
            print(f"  {pin:14} {key[1]:5} {key[2]:30} {key[3]:16} {text(old):>8} -> {text(new):>8}")


if __name__ == "__main__":
    main()
