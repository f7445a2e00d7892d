#!/usr/bin/env python3
# ============================================================================
# scan_sim.py  Scan shift simulation of every chain
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))
# Nothing is written next to the sources.
sys.dont_write_bytecode = True
sys.path.insert(0, HERE)

import cell_models
import netlist
from netlist import NetlistError, display

OFF_CHAIN = r"^spare_\d+\.cell\d+$"
CHAIN_COUNTS = {"slice": 8, "top": 40}
SHIFT_PERIOD_NS = 10
MARGIN = 32


def arguments():
    parser = argparse.ArgumentParser(description="Scan shift simulation of both levels")
    parser.add_argument("--slice-netlist", default="build/bin_slice/final.v")
    parser.add_argument("--top-netlist", default="build/binner/final.v")
    parser.add_argument("--level", choices=("slice", "top", "both"), default="both")
    parser.add_argument("--work", default="build/scan_sim")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--toggle-slice", type=float, default=0.5,
                        help="chance that a stimulus bit of the slice differs from the one before")
    parser.add_argument("--toggle-top", type=float, default=0.125,
                        help="the same for the top, whose run time follows its activity")
    parser.add_argument("--off-chain", default=OFF_CHAIN,
                        help="names of scan flops that are left off the chains on purpose")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--break", dest="damage", choices=sorted(DAMAGES),
                        help="run on a damaged copy of the slice netlist or of the cell models")
    return parser.parse_args()


# ============================================================================
# Damaged copies
# ============================================================================

# Chain, positions from its scan_out end, and what is done to them
DAMAGES = {
    "cut":         (3, (270,), "scan input of one flop tied low"),
    "loop":        (2, (100, 300), "scan inputs of two flops of one chain swapped"),
    "scan-enable": (5, (200,), "scan enable of one flop tied low"),
    "model":       (None, (), "SDFHx1_ASAP7_75t_L model with SE inverted in one term"),
}


def damage_model(library):
    with open(library) as handle:
        text = handle.read()
    start = text.index("module SDFHx1_ASAP7_75t_L ")
    end = text.index("endmodule", start)
    body = text[start:end].replace("and (int_fwire_0, delayed_SE, delayed_SI__bar);",
                                   "and (int_fwire_0, delayed_SE__bar, delayed_SI__bar);")
    if body == text[start:end]:
        raise NetlistError("cannot damage the SDFHx1_ASAP7_75t_L model")
    with open(library, "w") as handle:
        handle.write(text[:start] + body + text[end:])


def damage_netlist(mode, path, library, srams, copy):
    index, positions, _ = DAMAGES[mode]
    module = netlist.read_netlist(path)["bin_slice"]
    directions = cell_models.directions(library, srams, {module.name: module})
    connectivity = netlist.Connectivity(module, directions)
    chain = netlist.trace_chain(connectivity, index, f"scan_in[{index}]", f"scan_out[{index}]", {}, {})
    if chain.error or chain.length <= max(positions):
        raise NetlistError(f"slice chain {index} is too short to damage")
    by_name = {instance.name: instance for instance in module.instances}
    flops = [by_name[chain.flops[position]] for position in positions]
    with open(path) as handle:
        text = handle.read()
    if mode == "cut":
        text = netlist.reconnect(text, flops[0], "SI", "1'b0")
    elif mode == "scan-enable":
        text = netlist.reconnect(text, flops[0], "SE", "1'b0")
    else:
        first, second = (netlist.pin_net(flop, "SI") for flop in flops)
        text = netlist.reconnect(text, flops[0], "SI", second)
        text = netlist.reconnect(text, flops[1], "SI", first)
    with open(copy, "w") as handle:
        handle.write(text)
    return ", ".join(display(flop.name) for flop in flops)


# ============================================================================
# Chains in the netlists
# ============================================================================

def scan_ports(module):
    widths = []
    for port in ("scan_in", "scan_out"):
        if port not in module.ranges:
            raise NetlistError(f"{module.name} has no {port} port")
        widths.append(len(module.bits(port)))
    if widths[0] != widths[1]:
        raise NetlistError(f"{module.name}: scan_in has {widths[0]} bits, scan_out {widths[1]}")
    return widths[0]


def trace_level(connectivity, sub_chains, hierarchy):
    count = scan_ports(connectivity.module)
    return [netlist.trace_chain(connectivity, index, f"scan_in[{index}]", f"scan_out[{index}]",
                                sub_chains, hierarchy)
            for index in range(count)]


def tied(connectivity, instance, pin):
    """The pin is driven by a constant or a tie cell."""
    driver = connectivity.driver(netlist.pin_net(instance, pin) or "")
    if driver is None or driver[0] in ("port", "several"):
        return False
    return driver[0] == "constant" or driver[0].master.startswith(("TIELO", "TIEHI"))


def coverage(module, chains, off_chain):
    """Scan flops on no chain or on several, and those left off on purpose."""
    seen = {}
    for chain in chains:
        for flop in chain.flops:
            seen[flop] = seen.get(flop, 0) + 1
    missing, repeated, spare = [], [], []
    for instance in module.instances:
        if not netlist.SCAN_FLOP.match(instance.master):
            continue
        count = seen.get(instance.name, 0)
        if count == 0 and re.match(off_chain, display(instance.name)):
            spare.append(display(instance.name))
        elif count == 0:
            missing.append(display(instance.name))
        elif count > 1:
            repeated.append(display(instance.name))
    total = sum(1 for instance in module.instances if netlist.SCAN_FLOP.match(instance.master))
    natural = lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]
    return total, missing, repeated, sorted(spare, key=natural)


def top_numbering(chains, slices):
    """Interface, section 2: bits 7:0 top chains, 8k+15:8k+8 chains of slice k."""
    errors = []
    for chain in chains:
        if chain.error:
            continue
        if chain.index < 8:
            expected = []
        else:
            expected = [(f"u_slice{(chain.index - 8) // 8}", (chain.index - 8) % 8)]
        parts = [(display(name), bit) for name, bit in chain.parts]
        if parts != expected or (expected and chain.flops):
            found = ", ".join(f"{name} chain {bit}" for name, bit in parts) or "no slice"
            errors.append(f"chain {chain.index} runs through {found} and "
                          f"{len(chain.flops)} top flops")
    for name in slices:
        for bit in range(8):
            users = [chain.index for chain in chains if (name, bit) in chain.parts]
            if len(users) != 1:
                errors.append(f"{display(name)} chain {bit} is on {len(users)} top chains")
    return errors


# ============================================================================
# Simulation
# ============================================================================

def stimulus(chains, cycles, seed, toggle):
    sequences = []
    for chain in chains:
        generator = random.Random(seed * 1000 + chain.index)
        bit = generator.randrange(2)
        bits = []
        for _ in range(cycles):
            if generator.random() < toggle:
                bit ^= 1
            bits.append(str(bit))
        sequences.append("".join(bits))
    return sequences


def run_tool(command, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                     timeout=timeout, cwd=REPOSITORY)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s", time.time() - start
        except OSError as error:
            return f"cannot run {command[0]}: {error}", time.time() - start
    if process.returncode != 0:
        return f"{command[0]} exited with {process.returncode} (see {log})", time.time() - start
    return "", time.time() - start


def simulate(level, work, sources, chains, options, result):
    """Compiles and shifts one level; fills result with the responses or an error."""
    folder = os.path.join(work, level)
    os.makedirs(folder, exist_ok=True)
    longest = max(chain.length for chain in chains)
    cycles = 2 * longest + MARGIN
    toggle = options.toggle_top if level == "top" else options.toggle_slice
    sequences = stimulus(chains, cycles, options.seed, toggle)
    stimulus_file = os.path.join(folder, "stimulus.txt")
    response_file = os.path.join(folder, "response.txt")
    with open(stimulus_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(sequences[index][cycle] for index in reversed(range(len(chains)))) + "\n")
    if os.path.exists(response_file):
        os.remove(response_file)

    binary = os.path.join(folder, "scan_tb.vvp")
    defines = ["-DSCAN_TOP"] if level == "top" else []
    command = ["iverilog", "-g2012", *defines, "-s", "scan_tb", "-o", binary,
               os.path.join(HERE, "scan_tb.sv"), *sources]
    error, compile_seconds = run_tool(command, os.path.join(folder, "compile.log"), options.timeout)
    result.update(cycles=cycles, sequences=sequences, compile_seconds=compile_seconds, toggle=toggle)
    if error:
        result["error"] = "compile: " + error
        return
    command = ["vvp", "-n", binary, f"+cycles={cycles}", f"+stimulus={stimulus_file}",
               f"+response={response_file}"]
    log = os.path.join(folder, "simulate.log")
    error, run_seconds = run_tool(command, log, options.timeout)
    os.remove(binary)  # large, and rebuilt on every run
    result["run_seconds"] = run_seconds
    if error:
        result["error"] = "simulation: " + error
        return
    with open(log) as handle:
        if f"scan_tb: {cycles} cycles shifted" not in handle.read():
            result["error"] = f"simulation did not finish (see {log})"
            return
    with open(response_file) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles or any(len(line) != len(chains) for line in lines):
        result["error"] = f"response has {len(lines)} lines of {cycles}"
        return
    result["responses"] = ["".join(line[len(chains) - 1 - index] for line in lines)
                           for index in range(len(chains))]


def flip(bits):
    return bits.translate(str.maketrans("01", "10"))


def judge(chain, sequence, response, cycles, longest):
    """Lag and polarity found in the response, and what is wrong with them."""
    window = cycles - longest
    found = []
    for lag in range(0, cycles - window + 1):
        observed = response[lag:lag + window]
        if observed == sequence[:window]:
            found.append((lag, False))
        elif observed == flip(sequence[:window]):
            found.append((lag, True))
    measured = found[0] if len(found) == 1 else None

    problems = []
    if chain.length == 0:
        problems.append("length 0")
    tail = response[chain.length:]
    unknown = sum(1 for bit in tail if bit not in "01")
    if unknown:
        problems.append(f"{unknown} X or Z after the flush")
    expected = sequence[:cycles - chain.length]
    if chain.inverting:
        expected = flip(expected)
    mismatches = [cycle for cycle, (seen, wanted) in enumerate(zip(tail, expected)) if seen != wanted]
    if mismatches:
        problems.append(f"{len(mismatches)} mismatches from cycle {mismatches[0] + chain.length}")
    if measured is None:
        problems.append("no single lag matches" if not found else f"{len(found)} lags match")
    elif measured != (chain.length, chain.inverting):
        problems.append(f"shifts in {measured[0]} cycles, {'inverting' if measured[1] else 'true'}")
    return measured, problems


# ============================================================================
# Report
# ============================================================================

def chain_table(level, chains, verdicts):
    lines = [f"{level}: chains",
             f"  {'chain':>5}  {'clock':<8} {'length':>6}  {'polarity':<10} {'through':<18} "
             f"{'shifted':>7}  result"]
    for chain in chains:
        measured, problems = verdicts.get(chain.index, (None, []))
        clocks = ",".join(sorted(chain.clocks)) or "-"
        through = ", ".join(f"{display(name)}.{bit}" for name, bit in chain.parts) or "own flops"
        shifted = "-" if measured is None else str(measured[0])
        polarity = "inverting" if chain.inverting else "true"
        result = "; ".join(([chain.error] if chain.error else []) + problems) or "pass"
        lines.append(f"  {chain.index:>5}  {clocks:<8} {chain.length:>6}  {polarity:<10} "
                     f"{through:<18} {shifted:>7}  {result}")
    return lines


def main():
    options = arguments()
    os.chdir(REPOSITORY)
    work = options.work
    os.makedirs(work, exist_ok=True)
    failures = []
    report = []

    def fail(message):
        failures.append(message)
        report.append("FAIL " + message)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"scan_sim: FAIL {tool} is not on PATH")
            return 1
    levels = ["slice", "top"] if options.level == "both" else [options.level]
    paths = {"slice": options.slice_netlist, "top": options.top_netlist}
    for level in levels:
        for path in ([paths["slice"]] if level == "slice" else [paths["slice"], paths["top"]]):
            if not os.path.isfile(path):
                print(f"scan_sim: FAIL no netlist {path}")
                return 1

    # ------------------------------------------------------------------------
    # Models and netlists
    # ------------------------------------------------------------------------

    try:
        library = os.path.join(work, "cells.v")
        known = cell_models.write_library(library, options.flow_home)
        srams = cell_models.sram_models(REPOSITORY)
        if options.damage == "model":
            damage_model(library)
            report.append(f"damaged copy {library}: {DAMAGES['model'][2]}")
        elif options.damage:
            copy = os.path.join(work, "bin_slice_broken.v")
            flops = damage_netlist(options.damage, paths["slice"], library, srams, copy)
            paths["slice"] = copy
            report.append(f"damaged copy {copy}: {DAMAGES[options.damage][2]} ({flops})")
        checks = cell_models.check_cells(os.path.join(work, "cells"), library, options.flow_home,
                                         os.path.join(HERE, "cell_tb.sv"))
        known |= set(netlist.read_directions(srams))

        modules = {}
        for level in ("slice", "top"):
            if level == "slice" or "top" in levels:
                for module in netlist.read_netlist(paths[level]).values():
                    if module.name in modules:
                        raise NetlistError(f"module {module.name} is defined twice")
                    modules[module.name] = module
        for name in ("bin_slice",) + (("binner",) if "top" in levels else ()):
            if name not in modules:
                raise NetlistError(f"no module {name} in the netlists")
        cell_models.check_masters(modules, known)
        directions = cell_models.directions(library, srams, modules)
    except (NetlistError, OSError, subprocess.TimeoutExpired) as error:
        print(f"scan_sim: FAIL {error}")
        return 1

    report.append("cell models against their Liberty")
    for name, count, passed, tail in checks:
        report.append(f"  {name:<22} {count:>3} vectors  {'pass' if passed else 'FAIL'}")
        if not passed:
            fail(f"model of {name} differs from its Liberty: {' / '.join(tail)}")

    # ------------------------------------------------------------------------
    # Tracing
    # ------------------------------------------------------------------------

    slice_module = modules["bin_slice"]
    owners = {"slice": slice_module}
    if "top" in levels:
        top_module = modules["binner"]
        owners["top"] = top_module
    connectivity = {level: netlist.Connectivity(owners[level], directions) for level in owners}
    slice_chains = trace_level(connectivity["slice"], {}, {})
    traced = {"slice": slice_chains}
    if "top" in levels:
        hierarchy = {("bin_slice", "scan_out"): ("scan_in", "scan_out")}
        traced["top"] = trace_level(connectivity["top"], {"bin_slice": slice_chains}, hierarchy)

    for level in levels:
        chains = traced[level]
        if len(chains) != CHAIN_COUNTS[level]:
            fail(f"{level} has {len(chains)} chains, the Interface gives {CHAIN_COUNTS[level]}")
        for chain in chains:
            if chain.error:
                fail(f"{level} chain {chain.index}: {chain.error}")
            if len(chain.clocks) > 1 and not chain.lockups:
                fail(f"{level} chain {chain.index} mixes {', '.join(sorted(chain.clocks))} "
                     f"without a lockup latch")
        total, missing, repeated, spare = coverage(owners[level], chains, options.off_chain)
        on_chains = sum(len(chain.flops) for chain in chains)
        report.append(f"{level}: {total} scan flops, {on_chains} on the chains, "
                      f"{len(spare)} off the chains on purpose, {len(missing)} missing, "
                      f"{len(repeated)} on several chains")
        if spare:
            report.append(f"  off the chains on purpose (spares): {', '.join(spare)}")
        by_name = {display(instance.name): instance for instance in owners[level].instances}
        for name in spare:
            loose = [pin for pin in ("SE", "SI", "D") if not tied(connectivity[level], by_name[name], pin)]
            if loose:
                fail(f"{level}: spare scan flop {name} has {', '.join(loose)} not tied")
        for name in missing[:20]:
            fail(f"{level}: scan flop {name} is on no chain")
        if len(missing) > 20:
            fail(f"{level}: {len(missing) - 20} more scan flops are on no chain")
        for name in repeated[:20]:
            fail(f"{level}: scan flop {name} is on several chains")
        if level == "top":
            slices = [instance.name for instance in top_module.instances
                      if instance.master == "bin_slice"]
            if len(slices) != 4:
                fail(f"top has {len(slices)} bin_slice instances")
            for message in top_numbering(chains, slices):
                fail("top " + message)

    # ------------------------------------------------------------------------
    # Shift
    # ------------------------------------------------------------------------

    sources = {"slice": [library, *srams, paths["slice"]],
               "top": [library, *srams, paths["slice"], paths["top"]]}
    results = {level: {} for level in levels}
    threads = [threading.Thread(target=simulate,
                                args=(level, work, sources[level], traced[level], options,
                                      results[level]))
               for level in levels]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    for level in levels:
        chains = traced[level]
        result = results[level]
        verdicts = {}
        if "error" in result:
            fail(f"{level}: {result['error']}")
        else:
            longest = max(chain.length for chain in chains)
            for chain in chains:
                measured, problems = judge(chain, result["sequences"][chain.index],
                                           result["responses"][chain.index], result["cycles"],
                                           longest)
                verdicts[chain.index] = (measured, problems)
                if problems:
                    fail(f"{level} chain {chain.index}: {'; '.join(problems)}")
        report.extend(chain_table(level, chains, verdicts))
        report.append(f"  {result.get('cycles', 0)} shift cycles at {SHIFT_PERIOD_NS} ns, "
                      f"toggle {result.get('toggle', 0)}, seed {options.seed}; compile "
                      f"{result.get('compile_seconds', 0):.0f} s, simulation "
                      f"{result.get('run_seconds', 0):.0f} s")

    report.append(f"scan_sim: {'FAIL' if failures else 'PASS'}, "
                  f"{len(failures)} failures ({', '.join(levels)})")
    text = "\n".join(report)
    print(text)
    with open(os.path.join(work, "report.txt"), "w") as handle:
        handle.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
