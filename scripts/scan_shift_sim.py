#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys

PERIOD = 10000  # ps, the 100 MHz shift clock
EXTRA_CYCLES = 64
SNAPSHOTS = 8


def read_chains(path):
    chains = {}
    with open(path) as chain_file:
        for line in chain_file:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                sys.exit(f"{path}: cannot read line: {line.rstrip()}")
            chain, position, name, master = fields
            chains.setdefault(int(chain), []).append((int(position), name.replace("\\", ""), master))
    for chain in chains:
        entries = sorted(chains[chain])
        if [entry[0] for entry in entries] != list(range(len(entries))):
            sys.exit(f"{path}: chain {chain} has gaps in its positions")
        chains[chain] = [(name, master) for _, name, master in entries]
    return chains


def read_ports(netlist):
    with open(netlist) as source:
        text = source.read()
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    cells = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))
    return ports, cells


# LIBERTY MODELS
# Combinational cells are written from their Liberty functions. The sequential cells get small
# models of their own whose outputs change 1 ps after the clock, so that no flop sees its
# neighbour's new value through a zero-delay clock tree.
def liberty_cells(platform_dir):
    cells = {}
    for path in sorted(glob.glob(os.path.join(platform_dir, "lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        for match in re.finditer(r"\n\s*cell\s*\((\w+)\)\s*\{", text):
            name = match.group(1)
            depth = 1
            index = match.end()
            while depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[match.end():index]
            pins = []
            for pin in re.finditer(r"\n\s*pin\s*\((\w+)\)\s*\{", body):
                rest = body[pin.end():]
                direction = re.search(r"direction\s*:\s*(\w+)", rest).group(1)
                function = re.match(r"(?:(?!\n\s*pin\s*\().)*?function\s*:\s*\"([^\"]*)\"", rest, re.S)
                pins.append((pin.group(1), direction, function.group(1) if function else None))
            cells[name] = pins
    return cells


def combinational_model(name, pins):
    inputs = [pin for pin, direction, _ in pins if direction == "input"]
    outputs = [(pin, function) for pin, direction, function in pins if direction == "output"]
    lines = [f"module {name} ({', '.join(inputs + [pin for pin, _ in outputs])});"]
    for pin in inputs:
        lines.append(f"  input {pin};")
    for pin, function in outputs:
        if function is None:
            raise ValueError(f"{name}/{pin} has no function")
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = {"0": "1'b0", "1": "1'b1"}.get(expression.strip(), expression)
        lines.append(f"  output {pin};")
        lines.append(f"  assign {pin} = {expression};")
    lines.append("endmodule")
    return "\n".join(lines)


def sequential_model(name):
    if name.startswith("SDFH"):
        return (f"module {name} (QN, D, SE, SI, CLK);\n"
                "  output reg QN;\n  input D, SE, SI, CLK;\n"
                "  always @(posedge CLK) QN <= #1 ~(SE ? SI : D);\nendmodule")
    if name.startswith("DFFHQN"):
        return (f"module {name} (QN, D, CLK);\n"
                "  output reg QN;\n  input D, CLK;\n"
                "  always @(posedge CLK) QN <= #1 ~D;\nendmodule")
    if name.startswith("DLL"):
        return (f"module {name} (Q, D, CLK);\n"
                "  output reg Q;\n  input D, CLK;\n"
                "  always @(CLK or D) if (!CLK) Q <= #1 D;\nendmodule")
    if name.startswith("ICG"):
        return (f"module {name} (GCLK, ENA, SE, CLK);\n"
                "  output GCLK;\n  input ENA, SE, CLK;\n  reg open;\n"
                "  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;\n"
                "  assign GCLK = CLK & open;\nendmodule")
    return None


# TESTBENCH
def escaped(name):
    return "\\" + name + " "


def testbench(ports, chains, patterns, cycles):
    lines = ["`timescale 1ps/1ps", "module scan_shift_bench;", "  reg clock = 1'b0;",
             "  reg [11:0] scan_in = 12'b0;", "  wire [11:0] scan_out;", "  integer errors = 0;",
             "  integer cycle;"]
    held = {"core_rst_n": "1'b1", "fabric_rst_n": "1'b1", "scan_en": "1'b1", "scan_mode": "1'b1",
            "core_clk": "clock", "fabric_clk": "clock", "scan_in": "scan_in"}
    connections = []
    for direction, width, name in ports:
        if direction == "output":
            if name != "scan_out":
                lines.append(f"  wire {width} out_{name};")
            connections.append(f".{name}({'scan_out' if name == 'scan_out' else 'out_' + name})")
        else:
            size = int(width[1:].split(":")[0]) + 1 if width else 1
            connections.append(f".{name}({held.get(name, f'{size}{chr(39)}b0')})")
    lines.append("  digne_lpm dut (" + ", ".join(connections) + ");")
    for chain, bits in patterns.items():
        lines.append(f"  reg [{cycles - 1}:0] pattern_{chain} = {cycles}'b{''.join(str(bit) for bit in reversed(bits))};")

    # Every flop is compared at each of the last cycles, so that two flops swapped in the list
    # differ from the netlist in at least one of them.
    lines.append("  task check_flops(input integer now);")
    lines.append("    begin")
    for chain, cells in chains.items():
        position = 0
        for name, master in cells:
            if not master.startswith("SDFH"):
                continue
            invert = " ^ 1'b1" if position % 2 == 0 else ""
            lines.append(f"      if (dut.{escaped(name)}.QN !== (pattern_{chain}[now - {position}]{invert})) begin")
            lines.append("        errors = errors + 1;")
            lines.append(f"        if (errors < 20) $display(\"flop mismatch at cycle %0d: chain {chain} position {position} {name}\", now);")
            lines.append("      end")
            position += 1
    lines.append("    end")
    lines.append("  endtask")
    lines.append("  initial begin")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for chain in chains:
        lines.append(f"      scan_in[{chain}] = pattern_{chain}[cycle];")
    lines.append(f"      #{PERIOD // 2} clock = 1'b1;")
    lines.append(f"      #{PERIOD // 2} clock = 1'b0;")
    # After the edge of cycle t, flop j of a chain holds the bit shifted in at cycle t - j,
    # inverted when j is even, since every scan flop drives QN.
    for chain, cells in chains.items():
        length = sum(1 for _, master in cells if master.startswith("SDFH"))
        invert = "~" if (length - 1) % 2 == 0 else ""
        lines.append(f"      if (cycle >= {length - 1} && scan_out[{chain}] !== {invert}pattern_{chain}[cycle - {length - 1}]) begin")
        lines.append(f"        errors = errors + 1;")
        lines.append(f"        if (errors < 20) $display(\"scan_out[{chain}] mismatch at cycle %0d\", cycle);")
        lines.append("      end")
    lines.append(f"      if (cycle >= {cycles - SNAPSHOTS}) check_flops(cycle);")
    lines.append("    end")

    lines.append("    if (errors == 0) $display(\"SCAN SHIFT PASS\");")
    lines.append("    else $display(\"SCAN SHIFT FAIL: %0d mismatches\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--macro-model", required=True)
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    if sorted(chains) != list(range(12)):
        sys.exit(f"{arguments.chains}: expected chains 0 to 11, found {sorted(chains)}")
    ports, used = read_ports(arguments.netlist)

    library = liberty_cells(arguments.platform_dir)
    models = []
    for name in sorted(used):
        model = sequential_model(name)
        if model is None:
            if name not in library:
                sys.exit(f"no Liberty cell for {name}")
            model = combinational_model(name, library[name])
        models.append(model)
    os.makedirs(arguments.work, exist_ok=True)
    model_path = os.path.join(arguments.work, "cells.v")
    with open(model_path, "w") as model_file:
        model_file.write("\n\n".join(models) + "\n")

    generator = random.Random(1)
    longest = max(len(cells) for cells in chains.values())
    cycles = longest + EXTRA_CYCLES
    patterns = {chain: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
    bench_path = os.path.join(arguments.work, "scan_shift_bench.v")
    with open(bench_path, "w") as bench_file:
        bench_file.write(testbench(ports, chains, patterns, cycles) + "\n")

    image = os.path.join(arguments.work, "scan_shift.vvp")
    subprocess.run(["iverilog", "-g2005", "-o", image, "-s", "scan_shift_bench", bench_path,
                    model_path, arguments.macro_model, arguments.netlist], check=True)
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    if result.returncode != 0 or "SCAN SHIFT PASS" not in result.stdout:
        sys.exit(1)


if __name__ == "__main__":
    main()
