#!/usr/bin/env python3
# ============================================================================
# breakdown.py  Layout ECO changes by cause, estimate against extraction
# ============================================================================

import argparse
import json
import math
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(REPOSITORY, "tests", "eco"))
sys.path.insert(0, os.path.join(REPOSITORY, "tests", "scan"))

import count_changes
from netlist import NetlistError, display

OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PORT_BUFFER = re.compile(r"^eco_(input\d+|scan_enable)$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
COPY = re.compile(r"^eco_copy\d+$")
NEAR_WORST_PS = 30.0


class BreakdownError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Layout ECO changes by cause and estimate against extraction")
    parser.add_argument("--eco", default=os.environ.get("ECO_DIR"), help="ECO build folder")
    parser.add_argument("--frozen", default=os.environ.get("FROZEN_NETLIST"), help="frozen final.v")
    parser.add_argument("--frozen-spef", default=os.environ.get("FROZEN_SPEF"), help="frozen final.spef")
    parser.add_argument("--out", default=os.environ.get("BREAKDOWN"), help="report to write")
    parser.add_argument("--openroad", default=os.environ.get("BREAKDOWN_OPENROAD", "openroad"))
    parser.add_argument("--threads", type=int, default=2, help="threads of each of the two timing runs")
    parser.add_argument("--reuse-paths", action="store_true", help="keep path files of an earlier run")
    options = parser.parse_args()
    for name in ("eco", "frozen", "out"):
        if not getattr(options, name):
            parser.error(f"--{name} is required")
    options.eco = os.path.abspath(options.eco)
    options.frozen = os.path.abspath(options.frozen)
    if not options.frozen_spef:
        options.frozen_spef = os.path.join(os.path.dirname(options.frozen), "final.spef")
    options.out = os.path.abspath(options.out)
    return options


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise BreakdownError(f"missing or empty input {path}")
    return path


# ============================================================================
# Netlists
# ============================================================================

class Netlist:
    def __init__(self, path):
        self.cells = count_changes.instances(need(path))
        self.nets = {}
        for name, (master, pins) in self.cells.items():
            for pin, bits in pins.items():
                for bit in bits:
                    self.nets.setdefault(bit, []).append((name, pin))

    def driver(self, net):
        for name, pin in self.nets.get(net, []):
            if pin in OUTPUTS:
                return name, pin
        return None

    def loads(self, net):
        return [(name, pin) for name, pin in self.nets.get(net, []) if pin not in OUTPUTS]

    def net(self, name, pin):
        bits = self.cells[name][1].get(pin)
        return bits[0] if bits else None

    def output(self, name):
        for pin, bits in self.cells[name][1].items():
            if pin in OUTPUTS:
                return bits[0]
        return None


def category(before, after, name):
    if name not in before.cells:
        return "added"
    if name not in after.cells:
        return "removed"
    if before.cells[name][0] != after.cells[name][0]:
        return "resized"
    if before.cells[name][1] != after.cells[name][1]:
        return "spare" if count_changes.SPARE.match(name) else "rewired"
    return None


def counted(before, after):
    names = set(before.cells) | set(after.cells)
    return {name: kind for name in names if (kind := category(before, after, name))}


# ============================================================================
# Reports of the ECO stages
# ============================================================================

PLACE_LINES = [
    ("chains",    r"chains (before|after): [\d ]+"),
    ("list",      r"change list \S+: \d+ cells added \(\d+ registers\), \d+ removed"),
    ("removed",   r"removed \S+ \(\S+\)"),
    ("spare",     r"(?P<cell>\S+) bound to spare (?P<spare>\S+) \((?P<master>\S+)\), [\d.]+ um from its start"),
    ("placed",    r"\d+ new cells placed, .*"),
    ("clocked",   r"\S+ clocked from \S+ \(.*\), nearest leaf register [\d.]+ um away"),
    ("start",     r"\S+ reaches no placed cell; it starts at its clock reference"),
    # Release 1.0 logged the neighbour of each stitch, later builds its hold
    ("chain",     r"(?P<flop>\S+) on chain \d+ at \d+ of \d+, ((before|after) its neighbour, [\d.]+ um away|"
                  r"[\d.]+ um of added wire, stitch hold -?[\d.]+ ps at FF)"),
    ("port",      r"(?P<port>\S+) buffered by (?P<buffer>\S+) for \d+ new loads"),
    ("moved",     r"(?P<pin>\S+) moved from (?P<old>\S+) to (?P<new>\S+), driven [\d.]+ um away"),
    ("loads",     r"\d+ new loads moved onto frozen buffer trees"),
    ("nets",      r"\d+ changed nets, \d+ of them dropped from the frozen SPEF, \d+ estimated and joined to it"),
    ("timing",    r"(?P<stage>eco_(before|after)_repair): (?P<kind>setup|hold) at (?P<corner>slow|fast), "
                  r"(?P<new>-?[\d.]+|none) ps through new and changed nets, (?P<all>-?[\d.]+|none) ps over all"),
    ("quiet",     r"\d+ changed nets without new loads kept from setup repair"),
    ("copy",      r"(?P<driver>\S+) \((?P<master>\S+)\) (?P<how>copied as|buffered by) (?P<copy>\S+) "
                  r"for (?P<new>\d+) new loads, (?P<kept>\d+) frozen loads kept, (?P<slack>-?[\d.]+|none) ps at SS"
                  r"(, for (?P<reason>fanout|setup))?"),
    ("swaps",     r"setup repair: (?P<count>\d+) frozen cells to a faster flavour"),
    ("fastest",   r"setup: \d+ cells to the fastest flavour, new and changed paths now at (-?[\d.]+|none) ps"),
    ("swapped",   r"swapped (?P<cell>\S+) (?P<old>\S+) -> (?P<new>\S+)"),
    ("hopeless",  r"setup: no flavour swap helps \S+ further \(-?[\d.]+ ps\)"),
    ("repair",    r"repair added (?P<count>\d+) cells:(?P<names>.*)"),
    ("fill",      r"fill: \d+ of \d+ cells as before, \d+ in all"),
    ("emptied",   r"\d+ emptied nets removed"),
    ("rerouted",  r"\d+ nets with changed pins, \d+ wires removed"),
]

SWAP_LINES = [
    ("before",  r"before: setup -?[\d.]+ ps at SS, hold -?[\d.]+ ps at FF"),
    ("round",   r"round \d+: \d+ paths under -?[\d.]+ ps, \d+ cells swapped, setup -?[\d.]+ ps"),
    ("after",   r"after: (?P<count>\d+) cells swapped, setup -?[\d.]+ ps at SS, hold -?[\d.]+ ps at FF"),
    ("swapped", r"swapped (?P<cell>\S+) (?P<old>\S+) -> (?P<new>\S+)"),
]


def read_report(path, patterns):
    found = []
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            for kind, pattern in patterns:
                match = re.fullmatch(pattern, line)
                if match:
                    found.append((kind, match))
                    break
            else:
                raise BreakdownError(f"{path}:{number}: line not understood: {line}")
    return found


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# Endpoint reports of the placement stage
# ============================================================================

# Lines of OpenSTA's report_checks -format end
ENDPOINT_LINES = [
    ("group",    r"(?P<check>max_delay/setup|min_delay/hold) group \S+"),
    ("heading",  r"\s+Required\s+Actual"),
    ("heading",  r"Endpoint\s+Delay\s+Delay\s+Slack"),
    ("rule",     r"-+"),
    ("empty",    r"No paths found\."),
    ("endpoint", r"(?P<pin>\S+) \((?P<cell>[^()]+)\)\s+(?P<required>-?[\d.]+)\s+(?P<arrival>-?[\d.]+)"
                 r"\s+(?P<slack>-?[\d.]+) \((?P<state>MET|VIOLATED)\)"),
]


def read_endpoints(path, check):
    slacks = {}
    group = None
    for kind, m in read_report(path, ENDPOINT_LINES):
        if kind == "group":
            group = m["check"]
            if group != check:
                raise BreakdownError(f"{path}: a {group} group in a {check} report")
        elif kind == "endpoint":
            if group is None:
                raise BreakdownError(f"{path}: endpoint {m['pin']} before any path group")
            required, arrival, slack = float(m["required"]), float(m["arrival"]), float(m["slack"])
            margin = required - arrival if check == "max_delay/setup" else arrival - required
            violated = m["state"] == "VIOLATED"
            if abs(margin - slack) > 0.015 or (violated and slack > 0) or (not violated and slack < 0):
                raise BreakdownError(f"{path}: columns of {m['pin']} do not add up")
            slacks[m["pin"]] = min(slack, slacks.get(m["pin"], slack))
    if group is None:
        raise BreakdownError(f"{path} holds no path group")
    return slacks


# ============================================================================
# Timing runs
# ============================================================================

def timing_runs(options, work, cell_list, removed_list):
    script = os.path.join(HERE, "breakdown.tcl")
    files = {view: os.path.join(work, f"{view}_paths.tsv") for view in ("estimate", "extracted")}
    if options.reuse_paths and all(os.path.isfile(path) for path in files.values()):
        return files
    running = []
    for view, target in files.items():
        if os.path.exists(target):
            os.remove(target)
        environment = dict(os.environ, LEVEL="bin_slice", BUILD_DIR=options.eco,
                           FROZEN_SPEF=options.frozen_spef, BREAKDOWN_VIEW=view,
                           BREAKDOWN_CELLS=cell_list, BREAKDOWN_REMOVED=removed_list,
                           BREAKDOWN_PATHS=target)
        log = open(os.path.join(work, f"{view}.log"), "w")
        command = [options.openroad, "-threads", str(options.threads), "-no_init", "-no_splash",
                   "-exit", script]
        running.append((view, subprocess.Popen(command, env=environment, stdout=log,
                                               stderr=subprocess.STDOUT, cwd=REPOSITORY), log))
    for view, process, log in running:
        status = process.wait()
        log.close()
        if status != 0 or not os.path.isfile(files[view]):
            raise BreakdownError(f"the {view} timing run failed ({status}), see {log.name}")
    return files


def read_paths(path):
    paths = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise BreakdownError(f"{path}:{number}: line not understood")
            kind, key, slack, endpoint, points = fields
            if slack == "none":
                paths[(kind, key)] = None
                continue
            try:
                value = float(slack)
            except ValueError:
                raise BreakdownError(f"{path}:{number}: slack not understood: {slack}")
            paths[(kind, key)] = (value, endpoint, points.split(" "))
    if not any(kind.startswith("setup") for kind, _ in paths) or \
       not any(kind.startswith("hold") for kind, _ in paths):
        raise BreakdownError(f"{path} holds no setup or no hold paths")
    return paths


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


# ============================================================================
# Breakdown
# ============================================================================

def main():
    options = arguments()
    eco = options.eco
    work = os.path.splitext(options.out)[0]
    os.makedirs(work, exist_ok=True)

    frozen = Netlist(options.frozen)
    patched = Netlist(os.path.join(eco, "patched.v"))
    final = Netlist(os.path.join(eco, "final.v"))
    with open(need(os.path.join(eco, "patch_summary.json"))) as handle:
        summary = json.load(handle)
    place = read_report(os.path.join(eco, "reports", "eco_place.txt"), PLACE_LINES)
    swap = read_report(os.path.join(eco, "reports", "eco_swap.txt"), SWAP_LINES)

    by_patch = counted(frozen, patched)
    by_layout = counted(frozen, final)
    gained = sorted(set(by_layout) - set(by_patch))
    lost = sorted(set(by_patch) - set(by_layout))
    shifted = sorted(name for name in set(by_patch) & set(by_layout) if by_patch[name] != by_layout[name])

    # Change list cells and nets, spares taken in their place
    spares = {plain(m["spare"]): plain(m["cell"]) for kind, m in place if kind == "spare"}
    new_cells = {name for name in patched.cells if name not in frozen.cells}
    new_cells |= {name for name in final.cells if plain(name) in spares}
    changed_nets = set()
    for net in set(frozen.nets) | set(patched.nets):
        if sorted(frozen.nets.get(net, [])) != sorted(patched.nets.get(net, [])):
            changed_nets.add(net)
    rewired_by_patch = {name for name, kind in by_patch.items() if kind == "rewired"}
    new_flops = {name for name in new_cells if final.cells.get(name, ("",))[0].startswith("SDF")}
    ports = {plain(m["buffer"]): m["port"] for kind, m in place if kind == "port"}
    tree_moves = {}
    for kind, m in place:
        if kind == "moved":
            tree_moves[plain(m["pin"])] = (m["old"], m["new"])
    place_swaps = sum(int(m["count"]) for kind, m in place if kind == "swaps")
    stage_reports = {
        "setup-slow": ("max_delay/setup", os.path.join(eco, "reports", "eco_after_repair_new_setup_slow_endpoints.txt")),
        "hold-fast":  ("min_delay/hold",  os.path.join(eco, "reports", "eco_after_repair_new_hold_fast_endpoints.txt")),
    }
    present = [os.path.exists(path) for _, path in stage_reports.values()]
    if all(present):
        stage = {kind: read_endpoints(path, check) for kind, (check, path) in stage_reports.items()}
    elif any(present):
        raise BreakdownError("the placement stage wrote only one of its two endpoint reports")
    else:
        stage = None
    stage_swaps = sum(int(m["count"]) for kind, m in swap if kind == "after")
    repair_names = set()
    for kind, m in place:
        if kind == "repair":
            repair_names |= set(m["names"].split())
            if len(m["names"].split()) != int(m["count"]):
                raise BreakdownError("eco_place.txt: the repair line's count and names differ")
    copies = {plain(m["copy"]): m for kind, m in place if kind == "copy"}
    gate_copies = {name for name, m in copies.items() if m["how"] == "copied as"}
    missing = sorted(set(copies) - set(final.cells))
    if missing:
        raise BreakdownError(f"copies in eco_place.txt but not in final.v: {' '.join(missing)}")

    layout_added = [name for name in gained if by_layout[name] == "added"]
    holds = [name for name in layout_added if HOLD_BUFFER.match(name)]
    resized = [name for name in gained + shifted if by_layout[name] == "resized"]

    cell_list = os.path.join(work, "cells.txt")
    with open(cell_list, "w") as handle:
        for name in holds:
            handle.write(f"hold\t{plain(name)}\n")
        for name in resized:
            handle.write(f"swap\t{plain(name)}\n")
        for name, m in copies.items():
            handle.write(f"copy\t{name}\ndriver\t{plain(m['driver'])}\n")
    removed_list = os.path.join(work, "removed_nets.txt")
    with open(removed_list, "w") as handle:
        for net in sorted(set(frozen.nets) - set(patched.nets)):
            handle.write(f"{net}\n")
    files = timing_runs(options, work, cell_list, removed_list)
    estimate = read_paths(files["estimate"])
    extracted = read_paths(files["extracted"])

    def pin_is_new(point):
        cell, _, pin = point.rpartition("/")
        if not cell:
            return False
        if COPY.match(cell):
            return True
        for name in (cell, "\\" + cell):
            if name in new_cells:
                return True
            if name in patched.cells and name in final.cells and not HOLD_BUFFER.match(name):
                net = patched.net(name, pin)
                if net is not None and net in changed_nets:
                    return True
        return False

    def netlist_name(name):
        return name if name in final.cells else "\\" + name

    # Root of a net behind the layout's own buffers
    def root(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = final.driver(net)
            if driver is None or driver[0] in patched.cells or COPY.match(driver[0]):
                return net, driver
            net = final.net(driver[0], "A")
            if net is None:
                return net, driver
        return net, None

    def leaf_loads(net, depth=0):
        total = []
        for name, pin in final.loads(net):
            if name not in patched.cells and name not in gate_copies and depth < 32 and final.output(name):
                total += leaf_loads(final.output(name), depth + 1)
            else:
                total.append((name, pin))
        return total

    def driver_kind(driver):
        if driver is None:
            return "input port"
        name = driver[0]
        if COPY.match(name):
            return "gate copy" if name in gate_copies else "flip-flop buffer"
        if name in new_cells:
            return "new cell"
        if name in rewired_by_patch:
            return "frozen cell rewired by the change list"
        return "frozen cell"

    # Hold buffers by the worst hold path through each at FF, extracted
    hold_rows = []
    for name in holds:
        path = extracted.get(("cell-hold", plain(name)))
        if path is None:
            raise BreakdownError(f"no hold path through {display(name)}")
        slack, endpoint, points = path
        end_cell, _, end_pin = endpoint.rpartition("/")
        end_name = netlist_name(end_cell)
        if end_pin == "SI":
            stitch_net = final.net(end_name, "SI")
            source = root(stitch_net)[1]
            before = frozen.driver(frozen.net(end_name, "SI")) if end_name in frozen.cells else None
            made = end_name in new_flops or source is None or source[0] in new_flops or \
                before is None or source[0] != before[0]
            kind = "new scan stitch" if made else "frozen path made shorter"
        elif any(pin_is_new(point) for point in points):
            kind = "new functional path"
        else:
            kind = "frozen path made shorter"
        buffered, source = root(final.net(name, "A"))
        if source and COPY.match(source[0]):
            net = "copy"
        elif buffered not in frozen.nets:
            net = "new net"
        elif buffered in changed_nets:
            net = "change list"
        elif sorted(leaf_loads(buffered)) != sorted(frozen.loads(buffered)):
            net = "stitching"
        else:
            net = "frozen net"
        hold_rows.append((kind, display(name), slack, endpoint, net))

    hold_class = {row[1]: row[0] for row in hold_rows}
    for name in final.cells:
        if HOLD_BUFFER.match(name) and name in frozen.cells:
            hold_class[display(name)] = "frozen hold buffer"

    # Setup, slew and fanout buffers by the net that called for them
    repair_rows = {}
    for name in layout_added:
        if HOLD_BUFFER.match(name) or PORT_BUFFER.match(name) or name not in repair_names:
            continue
        net, driver = root(final.net(name, "A"))
        repair_rows.setdefault(net, []).append(display(name))
    repair_nets = []
    for net, names in sorted(repair_rows.items()):
        driver = final.driver(net)
        fanout = len(leaf_loads(net))
        repair_nets.append((display(net), display(driver[0]) if driver else "port", driver_kind(driver),
                            fanout, len(patched.loads(net)), names))

    # Port and scan enable buffers
    port_rows = [(display(name), ports.get(name, "scan_en" if name == "eco_scan_enable" else "?"))
                 for name in layout_added if PORT_BUFFER.match(name)]

    # Gate copies and flip-flop buffers for new loads
    copy_rows = []
    for name in layout_added:
        if not COPY.match(name):
            continue
        if name not in copies:
            raise BreakdownError(f"{name} is in final.v but not in eco_place.txt")
        m = copies[name]
        driver = netlist_name(plain(m["driver"]))
        if driver not in frozen.cells:
            raise BreakdownError(f"{name} copies {m['driver']}, which is not a frozen cell")
        master = FLAVOUR.match(final.cells[name][0])
        logged = FLAVOUR.match(m["master"])
        if name in gate_copies:
            # Repair may size a copy, as any new cell
            function = [re.sub(r"x(p?\d+f?)$", "", match.group(1)) if match else None for match in (master, logged)]
            if None in function or function[0] != function[1]:
                raise BreakdownError(f"{name} is a {final.cells[name][0]}, not a copy of {m['master']}")
        elif not re.match(r"(SDF|DF)", m["master"]):
            raise BreakdownError(f"{name} buffers {m['driver']}, which is no flip-flop")
        loads = [load for load, _ in final.loads(final.output(name))]
        frozen_loads = sum(1 for load in loads if load in frozen.cells)
        through = [extracted.get((f"cell-{kind}", key)) for kind, key in (("copy", name), ("driver", plain(driver)))]
        copy_rows.append(("gate copy" if name in gate_copies else "flip-flop buffer", name, display(driver),
                          m["master"], final.cells[name][0], int(m["new"]), int(m["kept"]),
                          None if m["slack"] == "none" else float(m["slack"]), len(loads), frozen_loads,
                          *(path[0] if path else None for path in through), m["reason"] or "setup"))
    copied = {netlist_name(plain(m["driver"])) for m in copies.values()}

    # Flavour swaps by the worst setup path through each at SS, extracted
    swap_rows = []
    for name in resized:
        path = extracted.get(("cell-swap", plain(name)))
        old = FLAVOUR.match(frozen.cells[name][0])
        new = FLAVOUR.match(final.cells[name][0])
        if not old or not new or old.group(1) != new.group(1):
            raise BreakdownError(f"{display(name)} changed size, not flavour")
        if path is None:
            kind, slack, endpoint = "on no timed path", None, "-"
        else:
            slack, endpoint, points = path
            kind = "on a new or changed path" if any(pin_is_new(point) for point in points) \
                else "on a frozen path only"
        swap_rows.append((kind, display(name), f"{old.group(2)} -> {new.group(2)}", slack, endpoint,
                          "rewired by the change list" if name in shifted else ""))

    # Rewired instances by the cell that took their load
    rewired_rows = []
    for name in gained:
        if by_layout[name] != "rewired":
            continue
        before, after = frozen.cells[name][1], final.cells[name][1]
        causes = []
        for pin in sorted(set(before) | set(after)):
            if before.get(pin) == after.get(pin):
                continue
            net = (after.get(pin) or (None,))[0]
            driver = final.driver(net) if pin not in OUTPUTS else None
            if driver and COPY.match(driver[0]):
                causes.append((pin, "gate copy" if driver[0] in gate_copies else "flip-flop buffer",
                               display(driver[0])))
            elif pin not in OUTPUTS and f"{plain(name)}/{pin}" in tree_moves:
                causes.append((pin, "moved onto a frozen buffer tree", display(net)))
            elif pin == "SI" and driver and driver[0] in new_flops:
                causes.append((pin, "new scan stitch", display(driver[0])))
            elif driver and HOLD_BUFFER.match(driver[0]):
                causes.append((pin, f"hold buffer, {hold_class[display(driver[0])]}", display(driver[0])))
            elif driver and PORT_BUFFER.match(driver[0]):
                causes.append((pin, "port buffer", display(driver[0])))
            elif driver and driver[0] not in patched.cells:
                source = root(net)[1]
                kind = "repair buffer, net of a copied driver" if source and source[0] in copied else "repair buffer"
                causes.append((pin, kind, display(driver[0])))
            elif pin in OUTPUTS:
                loads = [load for load, _ in final.loads(net) if load not in patched.cells]
                causes.append((pin, "repair buffer" if loads else "output net renamed",
                               display(loads[0]) if loads else display(net)))
            else:
                causes.append((pin, "not classified", display(net)))
        if not causes:
            causes.append(("-", "not classified", "-"))
        rewired_rows.append((causes[0][1], display(name), causes))

    spare_rows = [(display(name), spares.get(plain(name), "?"), by_layout[name]) for name in gained + shifted
                  if count_changes.SPARE.match(name)]

    # ------------------------------------------------------------------------
    # Totals
    # ------------------------------------------------------------------------

    classes = []
    for kind in ("new functional path", "new scan stitch", "frozen path made shorter"):
        classes.append((f"hold buffers, {kind}", sum(1 for row in hold_rows if row[0] == kind)))
    classes.append(("setup, slew and fanout buffers", sum(len(row[5]) for row in repair_nets)))
    classes.append(("port and scan enable buffers", len(port_rows)))
    for kind in ("gate copy", "flip-flop buffer"):
        label = "gate copies" if kind == "gate copy" else "flip-flop buffers"
        classes.append((f"{label} for new loads", sum(1 for row in copy_rows if row[0] == kind)))
    gained_swaps = [row for row in swap_rows if not row[5] and not count_changes.SPARE.match(plain(row[1]))]
    for kind in ("on a new or changed path", "on a frozen path only", "on no timed path"):
        classes.append((f"flavour swaps, {kind}", sum(1 for row in gained_swaps if row[0] == kind)))
    rewired_kinds = sorted({row[0] for row in rewired_rows} | {"gate copy", "flip-flop buffer"})
    for kind in rewired_kinds:
        classes.append((f"rewired, {kind}", sum(1 for row in rewired_rows if row[0] == kind)))
    gained_spares = [name for name in gained if count_changes.SPARE.match(name)]
    classes.append(("spare cells connected or swapped", len(gained_spares)))
    lost_rows = [(display(name), by_patch[name]) for name in lost]
    classes.append(("change list cells bound to spares (not counted)", -len(lost_rows)))
    classified = sum(count for _, count in classes)
    layout_total = len(by_layout) - len(by_patch)
    remainder = len(gained) - len(lost) - classified
    unclassified = [row for row in rewired_rows if row[0] == "not classified"]

    # Correlation
    def slacks(paths, kind):
        return {key: path[0] for (row_kind, key), path in paths.items() if row_kind == kind and path is not None}

    checks = ("setup-slow", "hold-fast")
    timed = {kind: slacks(extracted, kind) for kind in checks}
    views = {"re-estimate": {kind: slacks(estimate, kind) for kind in checks}}
    if stage is not None:
        views = {"stage view": stage, **views}
    correlation = []
    for view, by_kind in views.items():
        for kind in checks:
            own, reference = by_kind[kind], timed[kind]
            pairs = [(key, own[key], reference[key]) for key in own if key in reference]
            if not pairs:
                raise BreakdownError(f"no endpoint of {kind} in both the {view} and the extraction")
            correlation.append((view, kind, pairs, len(set(own) - set(reference)), len(set(reference) - set(own))))

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    lines = []
    out = lines.append

    def slack_text(value):
        return f"{value:8.2f}" if value is not None else "       -"

    out("# Generated by flow/eco/breakdown.py (make eco-breakdown)")
    out(f"# frozen   {options.frozen}")
    out(f"# eco      {eco}")
    out("")
    out(f"changed instances, change list   {len(by_patch):>6}")
    out(f"changed instances, layout        {len(by_layout):>6}")
    out(f"layout beyond the change list    {layout_total:>6}")
    out(f"  counted after layout only      {len(gained):>6}")
    out(f"  counted in the change list only {len(lost):>5}")
    out(f"  counted in both, other kind    {len(shifted):>6}")
    out("")
    out("class                                                   count")
    for label, count in classes:
        out(f"  {label:<52} {count:>5}")
    out(f"  {'remainder':<52} {remainder:>5}")
    out(f"  {'total':<52} {classified + remainder:>5}")
    summary = len(lines)
    out("")
    out(f"flavour swaps: {place_swaps} in placement repair, {stage_swaps} in the swap stage")
    out("")
    out("hold buffers (worst hold path through each at FF, extracted; the net buffered: new, changed by the change "
        "list, by the stitching, frozen, or driven by a copy)")
    for kind, name, slack, endpoint, net in sorted(hold_rows):
        out(f"  {kind:<26} {name:<12} {net:<12} {slack:>8.2f}  {endpoint}")
    out("")
    out("setup, slew and fanout buffers by net (driver kind, leaf loads after layout, loads in change list)")
    for net, driver, kind, fanout, loads, names in repair_nets:
        out(f"  {net}  driver {driver} ({kind})  fanout {fanout} (change list {loads})  "
            f"{len(names)}: {' '.join(sorted(names))}")
    out("")
    out("port and scan enable buffers")
    for name, port in port_rows:
        out(f"  {name:<18} {port}")
    out("")
    out("gate copies and flip-flop buffers (driver, its master at the copy, the copy's after layout, new and "
        "frozen loads as logged, loads after layout and how many are frozen; worst setup at SS through the driver "
        "when copied, then extracted through the copy and through the driver, and what called for the copy)")
    for kind, name, driver, logged, master, new, kept, slack, loads, frozen_loads, copy_slack, driver_slack, reason in sorted(
            copy_rows, key=lambda row: (row[0], int(row[1][len("eco_copy"):]))):
        out(f"  {kind:<16} {name:<11} {driver:<40} {logged:<22} {master:<22} {new:>3} {kept:>3} "
            f"{loads:>3} {frozen_loads:>3} {slack_text(slack)} {slack_text(copy_slack)} {slack_text(driver_slack)} {reason}")
    if not copy_rows:
        out("  none")
    out("")
    out("flavour swaps (worst setup path through each at SS, extracted)")
    for kind, name, change, slack, endpoint, note in sorted(swap_rows, key=lambda row: (row[0], row[1])):
        figure = f"{slack:8.2f}" if slack is not None else "    none"
        out(f"  {kind:<26} {name:<40} {change:<8} {figure}  {endpoint} {note}".rstrip())
    out("")
    out("rewired instances beyond the change list")
    for kind, name, causes in sorted(rewired_rows):
        detail = ", ".join(f"{pin} by {source}" for pin, _, source in causes)
        out(f"  {kind:<32} {name:<40} {detail}")
    out("")
    out("spare cells")
    for name, cell, kind in spare_rows:
        out(f"  {name:<18} takes {cell:<14} counted as {kind}")
    for name, kind in lost_rows:
        out(f"  {name:<18} change list cell bound to a spare, counted as {kind} in the change list only")
    out("")
    out("instances counted in both, of another kind after layout")
    for name in shifted:
        out(f"  {display(name):<40} {by_patch[name]} -> {by_layout[name]}")
    out("")

    out("slack per ECO endpoint (setup at SS, hold at FF) against extraction (final.odb, final.spef)")
    out("  stage view   the placement stage's own endpoint reports after repair")
    out("  re-estimate  eco_place.odb timed again here, frozen SPEF and placement estimates of the changed nets")
    out(f"difference = view - extracted slack, ps; percentiles by nearest rank; near = within {NEAR_WORST_PS:.0f} ps "
        "of the worst extracted")
    if stage is None:
        out("stage view: not available, this build's placement stage wrote no endpoint reports "
            "(eco_after_repair_new_setup_slow_endpoints.txt, eco_after_repair_new_hold_fast_endpoints.txt)")
    out(f"{'view':<12} {'check':<11} {'paths':<5} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'p90':>7} "
        f"{'p95':>7} {'worst view':>11} {'worst ext':>10}")
    for view, kind, pairs, _, _ in correlation:
        worst = min(pair[2] for pair in pairs)
        for label, subset in (("all", pairs), ("near", [pair for pair in pairs if pair[2] <= worst + NEAR_WORST_PS])):
            differences = [own - ext for _, own, ext in subset]
            out(f"{view:<12} {kind:<11} {label:<5} {len(subset):>6} {min(differences):>7.2f} "
                f"{sum(differences) / len(subset):>7.2f} {max(differences):>7.2f} "
                f"{percentile(differences, 0.9):>7.2f} {percentile(differences, 0.95):>7.2f} "
                f"{min(pair[1] for pair in subset):>11.2f} {min(pair[2] for pair in subset):>10.2f}")
    for view, kind, _, only_view, only_extracted in correlation:
        out(f"{view:<12} {kind:<11} endpoints in the view only {only_view}, in the extraction only {only_extracted}")
    out("")

    stage_slacks = stage or {kind: {} for kind in checks}
    for kind in checks:
        estimated = views["re-estimate"][kind]
        out(f"{kind} endpoints (stage view, re-estimate, extracted, stage - extracted, re-estimate - extracted)")
        keys = set(timed[kind]) | set(estimated) | set(stage_slacks[kind])
        for key in sorted(keys, key=lambda key: (timed[kind].get(key, math.inf), key)):
            own, again, ext = stage_slacks[kind].get(key), estimated.get(key), timed[kind].get(key)
            out(f"  {slack_text(own)} {slack_text(again)} {slack_text(ext)} "
                f"{slack_text(own - ext if own is not None and ext is not None else None)} "
                f"{slack_text(again - ext if again is not None and ext is not None else None)}  {key}")
        out("")

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[:summary]:
        print(line)
    print(f"breakdown: written to {options.out}")

    if remainder != 0 or unclassified:
        print(f"breakdown: ERROR {remainder} instances left over, {len(unclassified)} rewired not classified",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BreakdownError, NetlistError, OSError, ValueError, KeyError) as error:
        print(f"breakdown: ERROR {error}", file=sys.stderr)
        sys.exit(2)
