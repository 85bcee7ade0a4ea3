#!/usr/bin/env python3
import json
import re
import sys
from collections import defaultdict

CLOCKS = {"core_clk", "fabric_clk"}
PORTS = "(ports)"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main(path):
    module = json.load(open(path))["modules"]["digne_lpm"]

    # Clock nets join every register and are no wire that placement shortens.
    clock_bits = {bit for name in CLOCKS for bit in module["ports"][name]["bits"]}

    drivers = {}
    readers = defaultdict(list)
    glue_outputs = defaultdict(list)
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            if port["direction"] == "input":
                drivers[bit] = PORTS
            else:
                readers[bit].append(PORTS)
    for name, cell in module["cells"].items():
        name = name.lstrip("\\")
        glue = cell["type"].startswith("$")
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"][port]
            for bit in bits:
                if isinstance(bit, str) or bit in clock_bits:
                    continue
                if direction == "output":
                    drivers[bit] = ("glue", name) if glue else name
                elif glue:
                    outputs = [b for p, b in cell["connections"].items() if cell["port_directions"][p] == "output"]
                    glue_outputs[bit].extend(b for bits_out in outputs for b in bits_out)
                else:
                    readers[bit].append(name)

    direct = defaultdict(set)
    leaving = defaultdict(set)
    arriving = defaultdict(set)
    for bit, source in drivers.items():
        if isinstance(source, tuple):
            continue
        for reader in readers[bit]:
            if reader != source:
                direct[(source, reader)].add(bit)
        seen = set()
        frontier = list(glue_outputs[bit])
        while frontier:
            net = frontier.pop()
            if net in seen or isinstance(net, str):
                continue
            seen.add(net)
            for reader in readers[net]:
                if reader != source:
                    leaving[(source, reader)].add(bit)
                    arriving[(source, reader)].add(net)
            frontier.extend(glue_outputs[net])

    totals = defaultdict(int)
    for (source, reader), bits in direct.items():
        totals[tuple(sorted((source, reader), key=natural))] += len(bits)
    for key in leaving:
        totals[tuple(sorted(key, key=natural))] += min(len(leaving[key]), len(arriving[key]))

    print(f"{'end':<34} {'end':<34} {'bits':>6}")
    pairs = sorted((key for key in totals if PORTS not in key), key=lambda key: (natural(key[0]), natural(key[1])))
    ports = sorted((key for key in totals if PORTS in key), key=lambda key: natural(key[0] if key[1] == PORTS else key[1]))
    for first, second in pairs + ports:
        print(f"{first:<34} {second:<34} {totals[(first, second)]:>6}")


if __name__ == "__main__":
    main(sys.argv[1])
