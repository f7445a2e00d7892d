# ============================================================================
# cell_models.py  ASAP7 simulation models for every flavour
# ============================================================================

import glob
import os
import re
import subprocess

from netlist import NetlistError, read_directions

FLAVOURS = ("R", "L", "SL")
LIBERTY_FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CLOCK_TO_OUTPUT = "0.02"

SCAN_FLOPS = ("SDFHx1", "SDFHx2", "SDFHx3")
CLOCK_GATES = ("ICGx2",)


def kit_folder(flow_home):
    return os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")


def liberty_folder(flow_home):
    return os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")


# ============================================================================
# Library
# ============================================================================

def simplify(module):
    """One kit module with its timing section left out."""
    head, marker, _ = module.partition("// Timing")
    if not marker:
        raise NetlistError("kit module without a timing section: " + module[:60])
    # $setuphold drives the delayed copies of the inputs; without the
    # specify block they are plain wires.
    declared = head.split("// Function")[0]
    delayed = dict.fromkeys(re.findall(r"\bdelayed_(\w+)\b", declared))
    assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)

    # Registered outputs change a little after the edge, so that a zero-delay
    # clock tree or clock gate cannot race the data of the next flop.
    sequential = re.search(r"\baltos_(dff|latch)\w*\s*\(", head)
    clock_gate = re.search(r"\band \(GCLK,", head)
    if sequential and not clock_gate:
        head, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);",
                              rf"buf #({CLOCK_TO_OUTPUT}) (\1, \2);", head)
        if count != 1:
            name = re.match(r"module (\w+)", module).group(1)
            raise NetlistError(f"cannot find the registered output of {name}")
    return head + assigns + "endmodule"


def write_library(path, flow_home):
    """Renamed copies of the kit's RVT models, one for each flavour."""
    folder = kit_folder(flow_home)
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    physical = os.path.join(folder, "empty.v")
    if len(files) < 5 or not os.path.isfile(physical):
        raise NetlistError(f"no ASAP7 cell models in {folder}")

    parts = []
    for name in files:
        with open(name) as handle:
            text = handle.read()
        parts.append(re.sub(r"^module .*?^endmodule", lambda match: simplify(match.group(0)),
                            text, flags=re.S | re.M))
    with open(physical) as handle:
        parts.append(handle.read())
    rvt = "\n".join(parts)

    library = []
    for flavour in FLAVOURS:
        library.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", rvt))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(library))
    return set(re.findall(r"^module (\w+)", "\n".join(library), re.M))


def sram_models(repository):
    models = sorted(glob.glob(os.path.join(repository, "tb", "sram", "*.sv")))
    if not models:
        raise NetlistError("no SRAM models in tb/sram")
    return models


def check_masters(modules, known):
    """Every master of the netlists has a model or a netlist of its own."""
    missing = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.master not in known and instance.master not in modules:
                missing.setdefault(instance.master, instance.name)
    if missing:
        listed = ", ".join(f"{master} ({name})" for master, name in sorted(missing.items()))
        raise NetlistError(f"no model for {listed}")


def directions(library, extra_files, modules):
    found = read_directions([library] + list(extra_files))
    for module in modules.values():
        found[module.name] = {port: module.directions[port] for port in module.ports}
    return found


# ============================================================================
# Liberty functions of the scan flop and the clock gate
# ============================================================================

def liberty_cell(flow_home, flavour, cell):
    name = f"asap7sc7p5t_SEQ_{LIBERTY_FLAVOURS[flavour]}_SS_nldm_220123.lib"
    path = os.path.join(liberty_folder(flow_home), name)
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\n  cell \(%s_ASAP7_75t_%s\) \{(.*?)\n  \}" % (cell, flavour), text, re.S)
    if not match:
        raise NetlistError(f"{cell}_ASAP7_75t_{flavour} is not in {path}")
    return match.group(1)


def evaluate(expression, values):
    """A Liberty function of single-letter operators on 0 and 1."""
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    python = python.replace("&", " and ").replace("|", " or ")
    return int(bool(eval(python, {"__builtins__": {}}, dict(values))))


def flop_vectors(body):
    """D SE SI and the expected QN after a rising edge, from the Liberty."""
    flop = re.search(r'ff \((\w+),\s*(\w+)\) \{\s*clocked_on : "([^"]+)";\s*next_state : "([^"]+)";', body)
    output = re.search(r'pin \(QN\) \{.*?function : "([^"]+)";', body, re.S)
    if not flop or not output or flop.group(3) != "CLK" or output.group(1) != flop.group(1):
        raise NetlistError("scan flop Liberty is not of the form clocked_on CLK, QN = state")
    vectors = []
    for step in range(16):
        d, se, si = (step >> 2) & 1, (step >> 1) & 1, step & 1
        if step >= 8:
            d, se, si = 1 - d, 1 - se, 1 - si
        vectors.append((d, se, si, evaluate(flop.group(4), {"D": d, "SE": se, "SI": si})))
    return vectors


def gate_vectors(body):
    """CLK ENA SE and the expected GCLK, stepped through the statetable."""
    table = re.search(r'statetable \("CLK ENA SE", "IQ"\) \{\s*\\?\s*table : "([^"]+)"', body, re.S)
    output = re.search(r'pin \(GCLK\) \{.*?state_function : "([^"]+)";', body, re.S)
    if not table or not output:
        raise NetlistError("clock gate Liberty has no statetable or GCLK function")
    rows = []
    for row in table.group(1).replace("\\", " ").split(","):
        inputs, _, result = [field.split() for field in row.split(":")]
        rows.append((inputs, result[0]))

    def next_state(clock, enable, test, state):
        for inputs, result in rows:
            if all(pattern == "-" or pattern == "LH"[value]
                   for pattern, value in zip(inputs, (clock, enable, test))):
                return state if result == "N" else "LH".index(result)
        raise NetlistError(f"clock gate statetable has no row for {clock} {enable} {test}")

    vectors = []
    state = 0
    for enable, test in [(0, 0), (1, 0), (0, 1), (1, 1), (0, 0), (0, 1), (1, 0), (0, 0)]:
        # Enables change with the clock low, then hold through a pulse and
        # change again while it is high, which the latch must ignore.
        for clock, enable_now, test_now in [(0, enable, test), (1, enable, test),
                                            (1, 1 - enable, 1 - test), (1, enable, 1 - test),
                                            (0, enable, test)]:
            state = next_state(clock, enable_now, test_now, state)
            expected = evaluate(output.group(1), {"CLK": clock, "IQ": state})
            vectors.append((clock, enable_now, test_now, expected))
    return vectors


def check_cells(work, library, flow_home, testbench, timeout=300):
    """Simulates each scan flop and clock gate model against its Liberty."""
    os.makedirs(work, exist_ok=True)
    results = []
    for flavour in FLAVOURS:
        for cell in SCAN_FLOPS + CLOCK_GATES:
            body = liberty_cell(flow_home, flavour, cell)
            kind = "FLOP" if cell in SCAN_FLOPS else "GATE"
            vectors = flop_vectors(body) if kind == "FLOP" else gate_vectors(body)
            name = f"{cell}_ASAP7_75t_{flavour}"
            vector_file = os.path.join(work, name + ".vectors")
            with open(vector_file, "w") as handle:
                for vector in vectors:
                    handle.write("".join(str(value) for value in vector) + "\n")
            binary = os.path.join(work, name + ".vvp")
            compile_command = ["iverilog", "-g2012", f"-DCELL={name}", f"-DCELL_{kind}",
                               "-o", binary, testbench, library]
            run = subprocess.run(compile_command, capture_output=True, text=True, timeout=timeout)
            if run.returncode != 0:
                raise NetlistError(f"cell check of {name} does not compile:\n{run.stderr[-2000:]}")
            run = subprocess.run(["vvp", "-n", binary, f"+vectors={vector_file}",
                                  f"+count={len(vectors)}"],
                                 capture_output=True, text=True, timeout=timeout)
            passed = run.returncode == 0 and f"cell_tb: PASS {len(vectors)}" in run.stdout
            results.append((name, len(vectors), passed, run.stdout.strip().splitlines()[-3:]))
    return results
