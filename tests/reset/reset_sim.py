#!/usr/bin/env python3
# ============================================================================
# reset_sim.py  Four-state reset simulation of the binner netlists
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))
# Nothing is written next to the sources.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(REPOSITORY, "tests", "scan"))

import cell_models
import netlist
from netlist import NetlistError


def arguments():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the binner")
    parser.add_argument("--top-netlist", default="build/binner/final.v")
    parser.add_argument("--slice-netlist", default="build/bin_slice/final.v")
    parser.add_argument("--work", default="build/reset_sim")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--cycles", type=int, default=800,
                        help="clk cycles checked after both resets are released")
    parser.add_argument("--break-output", metavar="PORT",
                        help="simulate a copy of the top netlist in which the register "
                             "driving PORT holds its power-up value")
    parser.add_argument("--break-pin", metavar="INSTANCE/PIN",
                        help="simulate a copy of the top netlist in which this pin of a "
                             "top instance is left unconnected")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    return parser.parse_args()


# ============================================================================
# Damaged copy
# ============================================================================

def break_output(path, module, connectivity, port, copy):
    """Feeds the register behind PORT its own output, so that it never resets."""
    net = port
    for _ in range(16):
        driver = connectivity.driver(net)
        if driver is None or driver[0] in ("port", "constant", "several"):
            break
        instance, pin, _ = driver
        if netlist.SCAN_FLOP.match(instance.master) and pin == "QN":
            break
        if not (netlist.BUFFER.match(instance.master) or netlist.INVERTER.match(instance.master)):
            break
        net = netlist.pin_net(instance, "A")
    else:
        driver = None
    if driver is None or driver[0] in ("port", "constant", "several") or \
            not netlist.SCAN_FLOP.match(driver[0].master):
        raise NetlistError(f"{port} is not driven by a register through buffers")
    flop = driver[0]

    with open(path) as handle:
        text = netlist.reconnect(handle.read(), flop, "D", "reset_hold")

    # The register's own output, inverted back, is its next state. The net is
    # declared ahead of every use.
    header = re.search(r"\bmodule\s+%s\b[^;]*;" % module.name, text)
    text = text[:header.end()] + "\n wire reset_hold;\n" + text[header.end():]
    finish = text.index("endmodule", header.end())
    hold = (f" INVx1_ASAP7_75t_R reset_hold_inverter "
            f"(.A({netlist.written(netlist.pin_net(flop, 'QN'))}), .Y(reset_hold));\n")
    text = text[:finish] + hold + text[finish:]
    with open(copy, "w") as handle:
        handle.write(text)
    return netlist.display(flop.name)


def break_pin(path, module, target, copy):
    """Moves one pin of a top instance to a net that nothing drives."""
    name, _, pin = target.rpartition("/")
    found = [instance for instance in module.instances if netlist.display(instance.name) == name]
    if len(found) != 1 or not netlist.pin_net(found[0], pin):
        raise NetlistError(f"no instance pin {target} in {module.name}")
    with open(path) as handle:
        text = netlist.reconnect(handle.read(), found[0], pin, "reset_open")
    header = re.search(r"\bmodule\s+%s\b[^;]*;" % module.name, text)
    text = text[:header.end()] + "\n wire reset_open;\n" + text[header.end():]
    with open(copy, "w") as handle:
        handle.write(text)


# ============================================================================
# Run
# ============================================================================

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


def main():
    options = arguments()
    os.chdir(REPOSITORY)
    work = options.work
    os.makedirs(work, exist_ok=True)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"reset_sim: FAIL {tool} is not on PATH")
            return 1
    for path in (options.top_netlist, options.slice_netlist):
        if not os.path.isfile(path):
            print(f"reset_sim: FAIL no netlist {path}")
            return 1

    # ------------------------------------------------------------------------
    # Models and netlists
    # ------------------------------------------------------------------------

    top_netlist = options.top_netlist
    report = []
    try:
        library = os.path.join(work, "cells.v")
        known = cell_models.write_library(library, options.flow_home)
        checks = cell_models.check_cells(os.path.join(work, "cells"), library, options.flow_home,
                                         os.path.join(REPOSITORY, "tests", "scan", "cell_tb.sv"))
        failed = [name for name, _, passed, _ in checks if not passed]
        if failed:
            raise NetlistError(f"cell models differ from their Liberty: {', '.join(failed)}")
        report.append(f"reset_sim: {len(checks)} scan flop and clock gate models match their Liberty")

        # The project's SRAM models, renamed, sit behind the wrappers of
        # sram_check.sv.
        srams = os.path.join(work, "sram_models.sv")
        with open(srams, "w") as handle:
            for model in cell_models.sram_models(REPOSITORY):
                with open(model) as source:
                    handle.write(re.sub(r"^(module\s+)(\w+)", r"\1\2_model", source.read(),
                                        count=1, flags=re.M))
        wrappers = os.path.join(HERE, "sram_check.sv")
        known |= set(netlist.read_directions([wrappers]))

        modules = {}
        for path in (options.slice_netlist, options.top_netlist):
            for module in netlist.read_netlist(path).values():
                if module.name in modules:
                    raise NetlistError(f"module {module.name} is defined twice")
                modules[module.name] = module
        for name in ("binner", "bin_slice"):
            if name not in modules:
                raise NetlistError(f"no module {name} in the netlists")
        cell_models.check_masters(modules, known)

        if options.break_output and options.break_pin:
            raise NetlistError("--break-output and --break-pin are run one at a time")
        if options.break_output:
            directions = cell_models.directions(library, [wrappers], modules)
            connectivity = netlist.Connectivity(modules["binner"], directions)
            top_netlist = os.path.join(work, "binner_broken.v")
            flop = break_output(options.top_netlist, modules["binner"], connectivity,
                                options.break_output, top_netlist)
            report.append(f"reset_sim: damaged copy {top_netlist}: {flop} "
                          f"(drives {options.break_output}) holds its power-up value")
        if options.break_pin:
            top_netlist = os.path.join(work, "binner_broken.v")
            break_pin(options.top_netlist, modules["binner"], options.break_pin, top_netlist)
            report.append(f"reset_sim: damaged copy {top_netlist}: {options.break_pin} "
                          f"is left unconnected")
    except (NetlistError, OSError, subprocess.TimeoutExpired) as error:
        print(f"reset_sim: FAIL {error}")
        return 1

    # ------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------

    binary = os.path.join(work, "reset_tb.vvp")
    command = ["iverilog", "-g2012", "-s", "reset_tb", "-o", binary,
               os.path.join(HERE, "reset_tb.sv"), wrappers, srams, library,
               options.slice_netlist, top_netlist]
    error, compile_seconds = run_tool(command, os.path.join(work, "compile.log"), options.timeout)
    if error:
        print("\n".join(report))
        print(f"reset_sim: FAIL compile: {error}")
        return 1
    log = os.path.join(work, "simulate.log")
    error, run_seconds = run_tool(["vvp", "-n", binary, f"+cycles={options.cycles}"], log,
                                  options.timeout)
    os.remove(binary)  # large, and rebuilt on every run
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.startswith("reset_tb:")]
    report.extend(lines)
    verdict = [line for line in lines if re.match(r"reset_tb: (PASS|FAIL),", line)]
    report.append(f"reset_sim: compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")
    if error or len(verdict) != 1 or not verdict[0].startswith("reset_tb: PASS"):
        report.append(f"reset_sim: FAIL {error or 'see ' + log}")
        status = 1
    else:
        report.append("reset_sim: PASS")
        status = 0
    text = "\n".join(report)
    print(text)
    with open(os.path.join(work, "report.txt"), "w") as handle:
        handle.write(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
