#!/usr/bin/env python3
import argparse
import re
import sys

MACRO = "fakeram7_2048x39"


def read_report(path):
    cells = {}
    chip_area = None
    for line in open(path):
        found = re.match(r"\s+(\d+)\s+([\d.E+-]+)\s+(\S+_ASAP7_75t_\w+|%s)\s*$" % MACRO, line)
        if found:
            count, area, name = found.groups()
            cells[name] = (int(count), float(area))
        found = re.match(r"\s+Chip area for module .*: ([\d.]+)", line)
        if found:
            chip_area = float(found.group(1))
    if not cells or chip_area is None:
        sys.exit(f"{path}: no cell table or chip area found")
    return cells, chip_area


def figures(path, lanes):
    cells, chip_area = read_report(path)
    standard = {name: value for name, value in cells.items() if name != MACRO}
    count = sum(number for number, _ in standard.values())
    plain = sum(number for name, (number, _) in standard.items() if not name.startswith(("BUF", "TIE")))
    flops = sum(number for name, (number, _) in standard.items() if name.startswith(("DFF", "SDF")))
    gates = sum(number for name, (number, _) in standard.items() if name.startswith("ICG"))
    slvt = sum(number for name, (number, _) in standard.items() if name.endswith("_SL"))
    area = sum(value for _, value in standard.values())
    return {
        "lanes": lanes,
        "cells": count,
        "cells_without_buffers": plain,
        "flops": flops,
        "clock_gates": gates,
        "slvt_percent": round(100.0 * slvt / count, 1),
        "stdcell_area_um2": round(area, 1),
        "macros": cells.get(MACRO, (0, 0.0))[0],
        "chip_area_um2": chip_area,
    }


def read_figures(path):
    values = {}
    for line in open(path):
        key, value = line.split()
        values[key] = value
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--lanes", default="?")
    parser.add_argument("--table", action="store_true", help="print a table of written figures files")
    arguments = parser.parse_args()

    if not arguments.table:
        for key, value in figures(arguments.reports[0], arguments.lanes).items():
            print(key, value)
        return

    columns = ["lanes", "cells", "cells_without_buffers", "flops", "clock_gates", "slvt_percent", "stdcell_area_um2"]
    print(" ".join(f"{name:>22}" for name in columns) + f" {'gap_to_48000':>14}")
    for path in arguments.reports:
        values = read_figures(path)
        gap = int(values["cells"]) - 48000
        print(" ".join(f"{values[name]:>22}" for name in columns) + f" {gap:>+14}")


if __name__ == "__main__":
    main()
