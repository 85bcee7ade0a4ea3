#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")


# Ports of the top module as {name: bit range or None}.
def netlist_ports(netlist):
    ports = {}
    inside = False
    with open(netlist) as lines:
        for line in lines:
            if re.match(r"^module digne_lpm\b", line):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = PORT.match(line)
                if match:
                    direction, high, low, name = match.groups()
                    ports[name] = None if high is None else range(min(int(high), int(low)), max(int(high), int(low)) + 1)
    return ports


def check_folder(folder, names):
    misses = []
    for name in names:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            misses.append(f"{path} is missing or empty")
    if misses:
        return misses, "0 ports"

    if not re.search(r"^MACRO digne_lpm$", (folder / "digne_lpm.lef").read_text(), re.M):
        misses.append(f"{folder / 'digne_lpm.lef'} has no macro digne_lpm")

    ports = netlist_ports(folder / "digne_lpm.v")
    if not ports:
        misses.append(f"no ports of digne_lpm found in {folder / 'digne_lpm.v'}")
    bits = sum(1 if width is None else len(width) for width in ports.values())
    for model in sorted(name for name in names if name.endswith(".lib")):
        text = (folder / model).read_text()
        if not re.search(r'^\s*cell\s*\("digne_lpm"\)', text, re.M):
            misses.append(f"{folder / model} has no cell digne_lpm")
        pins = set(re.findall(r'^\s*pin\s*\("([^"]+)"\)', text, re.M))
        buses = set(re.findall(r'^\s*bus\s*\("([^"]+)"\)', text, re.M))
        for port, width in ports.items():
            if width is None:
                if port not in pins:
                    misses.append(f"{folder / model} has no pin {port}")
                continue
            if port not in buses:
                misses.append(f"{folder / model} has no bus {port}")
            for bit in width:
                if f"{port}[{bit}]" not in pins:
                    misses.append(f"{folder / model} has no pin {port}[{bit}]")

    for constraints in sorted(name for name in names if name.endswith(".sdc")):
        for number, line in enumerate((folder / constraints).read_text().splitlines(), 1):
            if re.match(r"^\s*source\b", line):
                misses.append(f"{folder / constraints} line {number} sources a file")
            if "at_mean_arrival" in line:
                misses.append(f"{folder / constraints} line {number} calls at_mean_arrival")
            if "-reference_pin" in line:
                misses.append(f"{folder / constraints} line {number} has a reference pin")
    return misses, f"{bits} port bits"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", action="append", type=Path, required=True)
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()

    failed = False
    for folder in args.folder:
        misses, ports = check_folder(folder, args.names)
        for miss in misses:
            print(f"MISS views: {miss}")
        if misses:
            failed = True
            continue
        sdc_count = sum(name.endswith(".sdc") for name in args.names)
        print(f"views: {folder}, {len(args.names)} files, all {ports} of the netlist in both timing models, "
              f"{sdc_count} SDC files without source lines or at_mean_arrival")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
