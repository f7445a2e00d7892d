#!/usr/bin/env python3
# ============================================================================
# targets.py  Floorplan, flavour and clock targets of both levels
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(REPOSITORY, "tests", "targets")
OPENROAD = ["openroad", "-threads", "2", "-no_init", "-no_splash", "-exit"]
STA = ["sta", "-threads", "2", "-no_init", "-no_splash", "-exit"]
SESSION_LIMIT = 3600
CORNERS = {"slow": "SS", "fast": "FF"}

# Specification, section 8 (floorplan), and the project's targets
LIMITS = {
    "utilization": 53.0,            # %, slice cells, taps and masks over the core
    "utilization_tolerance": 2.0,   # points either side
    "slvt_share": 32.0,             # % of standard cells, at most, each level
    "channel": 12.0,                # um between slices 0 and 1, and 2 and 3, at most
    "aspect": 2.0,                  # top die width over height
    "aspect_tolerance": 1.0,        # % either side
    "balance": 30.0,                # ps, slice register arrival against the top's
}

# Messages that a session may print without failing: physical cells with no
# timing view, and the clk to pclk period warning of the asynchronous pair.
ALLOWED = re.compile(r"^Warning 198: .* module (TAPCELL|FILLER|DECAP)\w* not found\. Creating black box"
                     r"|^Warning 1010: No common period was found between clocks clk and pclk\.$")
PROBLEM = re.compile(r"^(Error|Warning \d+:|\[ERROR|\[WARNING STA)")


class Rows:
    def __init__(self):
        self.rows = []

    def add(self, figure, measured, limit, verdict):
        self.rows.append((figure, measured, limit, verdict))

    def failed(self):
        return any(row[3] == "FAIL" for row in self.rows)

    def table(self):
        widths = [max(len(str(row[i])) for row in self.rows + [HEADINGS]) for i in range(4)]
        lines = []
        for row in [HEADINGS, tuple("-" * width for width in widths)] + self.rows:
            lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        return "\n".join(lines)


HEADINGS = ("figure", "measured", "limit", "verdict")


# ============================================================================
# Sessions
# ============================================================================

def run(command, environment, log):
    """Runs one tool session; returns an error message, or None."""
    settings = dict(os.environ)
    settings.update(environment)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=settings, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=REPOSITORY, timeout=SESSION_LIMIT)
    except FileNotFoundError:
        return f"{command[0]} is not installed"
    except subprocess.TimeoutExpired:
        return f"timed out after {SESSION_LIMIT} s, see {log}"
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("targets: ERROR") or line.startswith("flat: ERROR"):
            return line.split("ERROR", 1)[1].strip()
    if result.returncode != 0:
        return f"exit {result.returncode}, see {log}"
    for line in lines:
        if PROBLEM.match(line) and not ALLOWED.match(line):
            return f"unexpected message: {line.strip()}"
    return None


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            if key:
                figures[key] = value.strip()
    return figures


def measure_geometry(arguments, out):
    errors = {}
    for level, database in (("bin_slice", arguments.slice_odb), ("binner", arguments.top_odb)):
        figures = os.path.join(out, f"geometry_{level}.txt")
        if os.path.exists(figures):
            os.remove(figures)
        error = run(OPENROAD + [os.path.join(HERE, "geometry.tcl")],
                    {"TARGET_DATABASE": database, "TARGET_OUT": figures},
                    os.path.join(out, f"geometry_{level}.log"))
        if error:
            errors[level] = error
    return errors


def measure_clocks(arguments, out):
    levels = {
        "bin_slice": (arguments.slice_odb, arguments.slice_spef, arguments.slice_sdc),
        "binner": (arguments.top_odb, arguments.top_spef, arguments.top_sdc),
    }
    errors = {}
    for level, (database, spef, sdc) in levels.items():
        for mode in ("func", "shift"):
            for corner in CORNERS:
                name = f"clock_{level}_{mode}_{corner}"
                if mode == "shift":
                    # Shift adds only the slew check, which applies once the SDC limits it.
                    func = os.path.join(out, f"clock_{level}_func_{corner}.txt")
                    if not os.path.exists(func) or read_figures(func).get("clock_slew_limits", "0") == "0":
                        continue
                figures = os.path.join(out, name + ".txt")
                if os.path.exists(figures):
                    os.remove(figures)
                error = run(OPENROAD + [os.path.join(HERE, "level_clock.tcl")],
                            {"TARGET_LEVEL": level, "TARGET_DATABASE": database, "TARGET_SPEF": spef,
                             "TARGET_SDC": sdc, "TARGET_VIEWS": arguments.views,
                             "TARGET_CORNER": corner, "TARGET_MODE": mode, "TARGET_OUT": figures},
                            os.path.join(out, name + ".log"))
                if error:
                    errors[name] = error
    return errors


def measure_balance(arguments, out):
    errors = {}
    spef = os.path.join(out, "flat.spef")
    command = [sys.executable, os.path.join(REPOSITORY, "tests", "flat", "stitch_spef.py"),
               "--top", arguments.top_spef, "--out", spef, "--unjoined", os.path.join(out, "unjoined.txt")]
    for slice_number in range(4):
        command += ["--block", f"u_slice{slice_number}={arguments.slice_spef}"]
    with open(os.path.join(out, "stitch.log"), "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=REPOSITORY).returncode:
            return {"balance": f"stitching the SPEF failed, see {out}/stitch.log"}
    for corner in CORNERS:
        figures = os.path.join(out, f"balance_{corner}.txt")
        if os.path.exists(figures):
            os.remove(figures)
        error = run(STA + [os.path.join(HERE, "flat_balance.tcl")],
                    {"FLAT_CORNER": corner, "FLAT_FIGURES": figures, "FLAT_SPEF": spef,
                     "FLAT_UNJOINED": os.path.join(out, "unjoined.txt"),
                     "FLAT_SDC": arguments.top_sdc, "FLAT_TOP_NETLIST": arguments.top_netlist,
                     "FLAT_SLICE_NETLIST": arguments.slice_netlist},
                    os.path.join(out, f"balance_{corner}.log"))
        if error:
            errors[f"balance_{corner}"] = error
    return errors


# ============================================================================
# Judgement
# ============================================================================

def figures_or_fail(rows, path, figure):
    if not os.path.exists(path):
        rows.add(figure, "not measured", "", "FAIL")
        return None
    return read_figures(path)


def number(figures, key, path):
    if key not in figures:
        raise KeyError(f"{path} has no figure {key}")
    return float(figures[key])


def judge_geometry(rows, out, limits):
    slice_path = os.path.join(out, "geometry_bin_slice.txt")
    top_path = os.path.join(out, "geometry_binner.txt")
    slice_figures = figures_or_fail(rows, slice_path, "Slice geometry")
    top_figures = figures_or_fail(rows, top_path, "Top geometry")

    if slice_figures is not None:
        value = number(slice_figures, "utilization", slice_path)
        target, tolerance = limits["utilization"], limits["utilization_tolerance"]
        rows.add("Slice utilization (cells, taps, masks / core)", f"{value:.1f}%",
                 f"{target:g}% +/- {tolerance:g}", verdict(abs(value - target) <= tolerance))

    for level, figures, path in (("slice", slice_figures, slice_path), ("top", top_figures, top_path)):
        if figures is None:
            continue
        value = number(figures, "slvt_share", path)
        rows.add(f"SLVT share of standard cells, {level}",
                 f"{value:.1f}% ({int(number(figures, 'slvt_cells', path))} of {int(number(figures, 'cells', path))})",
                 f"at most {limits['slvt_share']:g}%", verdict(value <= limits["slvt_share"]))

    if top_figures is None:
        return
    boxes = {}
    for key, value in top_figures.items():
        if key.startswith("box_"):
            boxes[key[4:]] = [float(field) for field in value.split()]
    names = [f"u_slice{number}" for number in range(4)]
    missing = [name for name in names if name not in boxes]
    if missing:
        rows.add("Slice row", f"no {' '.join(missing)}", "four slices", "FAIL")
    else:
        order = sorted(names, key=lambda name: boxes[name][0])
        rows.add("Slice row, west to east", " ".join(name[7:] for name in order), "0 1 2 3",
                 verdict(order == names))
        for west, east, plain in (("u_slice0", "u_slice1", True), ("u_slice1", "u_slice2", False),
                                  ("u_slice2", "u_slice3", True)):
            gap = boxes[east][0] - boxes[west][2]
            label = f"Channel {west[2:]} to {east[2:]}"
            if plain:
                rows.add(label, f"{gap:.2f} um", f"0 to {limits['channel']:g} um",
                         verdict(-1e-6 <= gap <= limits["channel"] + 1e-6))
            else:
                rows.add(label + " (centre column)", f"{gap:.2f} um", "", "INFO")

    width = number(top_figures, "die_width", top_path)
    height = number(top_figures, "die_height", top_path)
    ratio = width / height
    off = 100.0 * abs(ratio - limits["aspect"]) / limits["aspect"]
    rows.add("Top outline, width / height", f"{ratio:.3f} ({width:.2f} x {height:.2f} um)",
             f"{limits['aspect']:g} +/- {limits['aspect_tolerance']:g}%, wide",
             verdict(off <= limits["aspect_tolerance"] and width > height))


def judge_clocks(rows, out, limits):
    slew_rows = 0
    for level in ("bin_slice", "binner"):
        for corner, tag in CORNERS.items():
            path = os.path.join(out, f"clock_{level}_func_{corner}.txt")
            figures = figures_or_fail(rows, path, f"Port-register insertion, {level}, {tag}")
            if figures is None:
                continue
            clocks = sorted({key.split("_")[1] for key in figures if key.startswith("insertion_")})
            if not clocks:
                rows.add(f"Port-register insertion, {level}, {tag}", "no port registers", "", "FAIL")
            for clock in clocks:
                low, high, mean, spread = (number(figures, f"insertion_{clock}_{item}", path)
                                           for item in ("min", "max", "mean", "spread"))
                count = int(number(figures, f"insertion_{clock}_registers", path))
                rows.add(f"Port-register insertion, {level}, {clock}, {tag}",
                         f"{low:.1f} to {high:.1f} ps, mean {mean:.1f}, spread {spread:.1f} ({count} regs)",
                         "", "INFO")
            for mode in ("func", "shift"):
                mode_path = os.path.join(out, f"clock_{level}_{mode}_{corner}.txt")
                if mode == "shift" and figures.get("clock_slew_limits", "0") != "0":
                    mode_figures = figures_or_fail(rows, mode_path, f"Clock-pin slew, {level}, shift, {tag}")
                    if mode_figures is None:
                        continue
                else:
                    mode_figures = figures if mode == "func" else {}
                for key in sorted(mode_figures):
                    match = re.fullmatch(r"clock_slew_(\w+)_worst", key)
                    if not match:
                        continue
                    clock = match.group(1)
                    worst = number(mode_figures, key, mode_path)
                    limit = number(mode_figures, f"clock_slew_{clock}_limit", mode_path)
                    rows.add(f"Clock-pin slew, {level}, {clock}, {mode}, {tag}",
                             f"{worst:.1f} ps at {mode_figures.get(f'clock_slew_{clock}_pin', '?')}",
                             f"at most {limit:g} ps", verdict(worst <= limit))
                    slew_rows += 1
    if slew_rows == 0:
        rows.add("Clock-pin slew", "not applied", "no set_max_transition -clock_path in either SDC",
                 "N/A")


def judge_balance(rows, out, limits):
    for corner, tag in CORNERS.items():
        path = os.path.join(out, f"balance_{corner}.txt")
        if not os.path.exists(path):
            rows.add(f"Slice tree against the top's, flat, {tag}", "not measured", "", "FAIL")
            continue
        groups = {}
        with open(path) as handle:
            for line in handle:
                name, count, low, high, mean = line.split()
                groups[name] = (int(count), float(low), float(high), float(mean))
        slices = sorted(name for name in groups if name.startswith("u_slice"))
        if "top" not in groups or len(slices) != 4:
            rows.add(f"Slice tree against the top's, flat, {tag}", "registers missing", "", "FAIL")
            continue
        top_mean = groups["top"][3]
        worst = max(slices, key=lambda name: abs(groups[name][3] - top_mean))
        difference = groups[worst][3] - top_mean
        rows.add(f"Slice tree against the top's, flat, {tag}",
                 f"{difference:+.1f} ps ({worst} mean {groups[worst][3]:.1f}, top {top_mean:.1f})",
                 f"within {limits['balance']:g} ps", verdict(abs(difference) <= limits["balance"]))


def verdict(passed):
    return "PASS" if passed else "FAIL"


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Floorplan, flavour and clock targets of both levels")
    parser.add_argument("--slice-odb", default="build/bin_slice/final.odb")
    parser.add_argument("--top-odb", default="build/binner/final.odb")
    parser.add_argument("--slice-spef", default="build/bin_slice/final.spef")
    parser.add_argument("--top-spef", default="build/binner/final.spef")
    parser.add_argument("--slice-netlist", default="build/bin_slice/final.v")
    parser.add_argument("--top-netlist", default="build/binner/final.v")
    parser.add_argument("--views", default="build/bin_slice", help="folder of the slice's timing views")
    parser.add_argument("--slice-sdc", default="flow/sdc/bin_slice.sdc")
    parser.add_argument("--top-sdc", default="flow/sdc/binner.sdc")
    parser.add_argument("--out", default="build/targets")
    parser.add_argument("--only", default="geometry,clock,balance",
                        help="groups to measure and judge: geometry, clock, balance")
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=VALUE",
                        help=f"override a limit: {', '.join(LIMITS)}")
    parser.add_argument("--judge", action="store_true",
                        help="judge the figures already measured in --out, measuring nothing")
    arguments = parser.parse_args()
    os.chdir(REPOSITORY)

    limits = dict(LIMITS)
    for entry in arguments.limit:
        name, equals, value = entry.partition("=")
        if not equals or name not in limits:
            parser.error(f"--limit {entry}: give one of {', '.join(limits)} as NAME=VALUE")
        limits[name] = float(value)
    groups = arguments.only.split(",")
    unknown = set(groups) - {"geometry", "clock", "balance"}
    if unknown:
        parser.error(f"--only: no group {' '.join(sorted(unknown))}")

    out = arguments.out
    os.makedirs(out, exist_ok=True)
    rows = Rows()
    inputs = {
        "geometry": [arguments.slice_odb, arguments.top_odb],
        "clock": [arguments.slice_odb, arguments.top_odb, arguments.slice_spef, arguments.top_spef,
                  arguments.slice_sdc, arguments.top_sdc]
                 + [os.path.join(arguments.views, f"bin_slice_{corner}.lib") for corner in CORNERS],
        "balance": [arguments.slice_netlist, arguments.top_netlist, arguments.slice_spef,
                    arguments.top_spef, arguments.top_sdc],
    }
    measures = {"geometry": measure_geometry, "clock": measure_clocks, "balance": measure_balance}
    judges = {"geometry": judge_geometry, "clock": judge_clocks, "balance": judge_balance}

    for group in groups:
        if not arguments.judge:
            missing = [path for path in inputs[group] if not os.path.isfile(path)]
            if missing:
                rows.add(f"{group} inputs", f"missing {' '.join(missing)}", "", "FAIL")
                continue
            print(f"targets: measuring {group}", flush=True)
            for name, error in measures[group](arguments, out).items():
                rows.add(f"{group} session {name}", error, "", "FAIL")
        try:
            judges[group](rows, out, limits)
        except (KeyError, ValueError) as error:
            rows.add(f"{group} figures", f"unreadable: {error}", "", "FAIL")

    report = rows.table()
    status = "FAIL" if rows.failed() else "PASS"
    changed = [f"{name}={value:g}" for name, value in limits.items() if value != LIMITS[name]]
    with open(os.path.join(out, "targets.txt"), "w") as handle:
        handle.write(f"Targets of bin_slice ({arguments.slice_odb}) and binner ({arguments.top_odb})\n")
        if changed:
            handle.write(f"Limits overridden: {' '.join(changed)}\n")
        handle.write("\n" + report + f"\n\ntargets: {status}\n")
    print(report)
    if changed:
        print(f"Limits overridden: {' '.join(changed)}")
    print(f"targets: {status}")
    return 1 if rows.failed() else 0


if __name__ == "__main__":
    sys.exit(main())
