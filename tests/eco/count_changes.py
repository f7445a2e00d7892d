#!/usr/bin/env python3
# ============================================================================
# count_changes.py  Size of an ECO between two netlists
# ============================================================================

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(REPOSITORY, "tests", "scan"))

import netlist
from netlist import NetlistError, display

PHYSICAL = re.compile(r"^(FILLER\w*|DECAP\w*|TAPCELL\w*)_ASAP7_75t_(R|L|SL)$")
SPARE    = re.compile(r"^\\?spare_\d+\.")
DEFINITION = ("an instance is any standard cell or macro instance of the netlist, fill, decap and "
              "tap cells excepted; spare cells, ties, clock tree, hold buffers and scan flops count")


def arguments():
    parser = argparse.ArgumentParser(description="Instances that an ECO adds, removes, resizes or rewires")
    parser.add_argument("frozen", help="netlist before the ECO")
    parser.add_argument("patched", help="netlist after the ECO")
    parser.add_argument("--limit", type=float, default=2.0, help="percentage of the frozen instances")
    parser.add_argument("--list", type=int, default=0, help="names to print for each kind")
    return parser.parse_args()


def instances(path):
    if not os.path.isfile(path):
        raise NetlistError(f"no netlist {path}")
    modules = netlist.read_netlist(path)
    if len(modules) != 1:
        raise NetlistError(f"{path}: expected one module, found {len(modules)}")
    module = next(iter(modules.values()))

    # Nets joined by assigns read as one
    aliases = {}
    for lhs, rhs in module.assigns:
        for left, right in zip(lhs, rhs):
            aliases[left] = right

    def net(bit):
        seen = set()
        while bit in aliases and bit not in seen:
            seen.add(bit)
            bit = aliases[bit]
        return bit

    found = {}
    for instance in module.instances:
        if PHYSICAL.match(instance.master):
            continue
        pins = {pin: tuple(net(bit) for bit in bits) for pin, bits in instance.pins.items() if bits}
        found[instance.name] = (instance.master, pins)
    return found


def main():
    options = arguments()
    frozen = instances(options.frozen)
    patched = instances(options.patched)
    if not frozen:
        raise NetlistError(f"{options.frozen} has no instances")

    added    = sorted(set(patched) - set(frozen))
    removed  = sorted(set(frozen) - set(patched))
    resized  = []
    spares   = []
    rewired  = []
    for name in sorted(set(frozen) & set(patched)):
        old_master, old_pins = frozen[name]
        new_master, new_pins = patched[name]
        if old_master != new_master:
            resized.append(name)
        elif old_pins != new_pins:
            (spares if SPARE.match(name) else rewired).append(name)

    total = len(frozen)
    counts = [("added", added), ("removed", removed), ("resized", resized),
              ("spare cells connected", spares), ("rewired", rewired)]
    changed = sum(len(names) for _, names in counts)
    share = 100.0 * changed / total

    print(f"count_changes: {DEFINITION}")
    print(f"  frozen     {options.frozen}: {total} instances")
    print(f"  patched    {options.patched}: {len(patched)} instances")
    for label, names in counts:
        print(f"  {label:<22} {len(names):>6}")
        for name in names[:options.list]:
            print(f"    {display(name)}")
    print(f"  {'changed in total':<22} {changed:>6}  ({share:.2f}% of {total}, limit {options.limit}%)")
    if share >= options.limit:
        print(f"count_changes: FAIL, {share:.2f}% is not below {options.limit}%")
        return 1
    print(f"count_changes: PASS, {share:.2f}% is below {options.limit}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"count_changes: ERROR {error}", file=sys.stderr)
        sys.exit(2)
