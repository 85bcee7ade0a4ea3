#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time

# The scan shift simulation's cell models are imported without leaving bytecode in scripts/.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_sim

BENCH = "tb/digne_lpm_xcheck_tb.v"
TOP = "digne_lpm_xcheck_tb"
CLOCK_GATE = "tb/cells/ICGx1_ASAP7_75t_R.v"
MACRO_MODEL = "tb/fakeram7_2048x39_model.v"
TIME_LIMIT = 600  # s, for each compile and each simulation


class CannotRun(Exception):
    pass


# PORTS
def top_ports(path):
    with open(path) as source:
        text = source.read()
    module = re.search(r"\bmodule\s+digne_lpm\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise CannotRun(f"{path} has no module digne_lpm")
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output)\b(?:\s+(?:wire|reg))?\s*(?:\[[^\]]+\])?\s*(\w+)",
                                       module.group(1), re.M):
        ports[name] = direction
    if not ports:
        raise CannotRun(f"{path} declares no ports for digne_lpm")
    return ports


def bench_tables():
    with open(BENCH) as source:
        text = source.read()
    instance = re.search(r"\bdigne_lpm\s+dut\s*\((.*?)\);", text, re.S)
    if not instance:
        raise CannotRun(f"{BENCH} has no digne_lpm instance")
    connected = set(re.findall(r"\.(\w+)\s*\(", instance.group(1)))
    listed = set(re.findall(r'output_name\[\d+\]\s*=\s*"(\w+)"', text))
    return connected, listed


def check_ports(path):
    ports = top_ports(path)
    connected, listed = bench_tables()
    unconnected = sorted(set(ports) - connected)
    if unconnected:
        raise CannotRun(f"the bench leaves ports of {path} open: {' '.join(unconnected)}")
    unlisted = sorted(name for name, direction in ports.items() if direction == "output" and name not in listed)
    if unlisted:
        raise CannotRun(f"the bench does not watch outputs of {path}: {' '.join(unlisted)}")


# SIMULATION
def run(command, what):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{what} ran over {TIME_LIMIT} s")
    return result


def simulate(label, sources, work):
    os.makedirs(work, exist_ok=True)
    image = os.path.join(work, f"{label}.vvp")
    started = time.time()
    compiled = run(["iverilog", "-g2012", "-o", image, "-s", TOP, BENCH] + sources, f"{label} compile")
    if compiled.returncode != 0:
        raise CannotRun(f"{label} does not compile: {(compiled.stderr or compiled.stdout).strip().splitlines()[:3]}")
    result = run(["vvp", "-n", image], f"{label} simulation")
    seconds = time.time() - started
    with open(os.path.join(work, f"{label}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CannotRun(f"{label} simulation exited with {result.returncode}")
    if result.stderr.strip():
        raise CannotRun(f"{label} simulation wrote to stderr: {result.stderr.strip().splitlines()[0]}")

    # Every line of the bench is read, and a line that fits no pattern stops the check.
    misses = []
    information = []
    summary = None
    for line in result.stdout.splitlines():
        unknown = re.match(r"UNKNOWN (\w+) (\d+) samples (.*)$", line)
        excused = re.match(r"EXCUSED (\w+) (\d+) samples (.*)$", line)
        done = re.match(r"DONE (.*)$", line)
        timeout = re.match(r"TIMEOUT (.*)$", line)
        if unknown:
            misses.append(f"{label}: {unknown.group(1)} unknown in {unknown.group(2)} samples {unknown.group(3)}")
        elif excused:
            information.append(f"{label}: {excused.group(1)} unknown in {excused.group(2)} samples {excused.group(3)}")
        elif done:
            summary = done.group(1)
        elif timeout:
            misses.append(f"{label}: a handshake never completed, {timeout.group(1)}")
            summary = timeout.group(1)
        elif re.match(r"\S+: \$finish called at \d+", line):
            pass
        else:
            raise CannotRun(f"{label} simulation printed an unexpected line: {line}")
    if summary is None:
        raise CannotRun(f"{label} simulation ended without its summary")
    return misses, information, f"{label}: {summary}, {seconds:.0f} s"


# NETLIST CELL MODELS
# The same models as the scan shift simulation: Liberty functions for logic, small behavioural
# models for flops, latches and clock gates.
def netlist_models(netlist, platform_dir, work):
    _, used = scan_shift_sim.read_ports(netlist)
    library = scan_shift_sim.liberty_cells(platform_dir)
    if not library:
        raise CannotRun(f"no Liberty files under {platform_dir}")
    models = []
    for name in sorted(used):
        model = scan_shift_sim.sequential_model(name)
        if model is None:
            if name not in library:
                raise CannotRun(f"no Liberty cell for {name}")
            model = scan_shift_sim.combinational_model(name, library[name])
        models.append(model)
    path = os.path.join(work, "cells.v")
    with open(path, "w") as model_file:
        model_file.write("\n\n".join(models) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--netlist")
    parser.add_argument("--platform-dir")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    misses = []
    information = []
    summaries = []
    try:
        for path in [BENCH, CLOCK_GATE, MACRO_MODEL]:
            if not os.path.isfile(path):
                raise CannotRun(f"{path} not found")
        rtl = sorted(glob.glob(os.path.join(arguments.rtl, "*.v")))
        if not rtl:
            raise CannotRun(f"no RTL in {arguments.rtl}")
        check_ports(os.path.join(arguments.rtl, "digne_lpm.v"))
        runs = [("rtl", rtl + [CLOCK_GATE, MACRO_MODEL])]

        if arguments.netlist:
            if not os.path.isfile(arguments.netlist):
                raise CannotRun(f"{arguments.netlist} not found")
            if not arguments.platform_dir:
                raise CannotRun("a netlist run needs --platform-dir")
            check_ports(arguments.netlist)
            os.makedirs(arguments.work, exist_ok=True)
            cells = netlist_models(arguments.netlist, arguments.platform_dir, arguments.work)
            runs.append(("netlist", [cells, MACRO_MODEL, arguments.netlist]))

        for label, sources in runs:
            run_misses, run_information, summary = simulate(label, sources, arguments.work)
            misses += run_misses
            information += run_information
            summaries.append(summary)
    except CannotRun as reason:
        print(f"xcheck: cannot run ({reason})")
        sys.exit(2)

    for line in information:
        print(f"INFO xcheck {line}")
    for line in misses:
        print(f"MISS xcheck {line}")
    for line in summaries:
        print(line)
    if misses:
        print(f"xcheck: {len(misses)} misses")
        sys.exit(1)
    print(f"xcheck: passed ({' and '.join(label for label, _ in runs)}, no handshake output unknown after release)")


if __name__ == "__main__":
    main()
