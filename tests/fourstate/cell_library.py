#!/usr/bin/env python3
"""ASAP7 cell wrappers for netlist simulation."""

import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\((.*?)\);(.*?)^endmodule", re.MULTILINE | re.DOTALL)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.MULTILINE)

# The testbench brings its own clock gate model.
SKIP = {"ICGx2"}


def read_models(model_dir):
    models = {}
    for path in sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v")):
        for match in MODULE.finditer(path.read_text()):
            ports = [port.strip() for port in match.group(2).split(",")]
            outputs = set()
            for direction, names in DIRECTION.findall(match.group(3)):
                if direction == "output":
                    outputs.update(name.strip() for name in names.split(","))
            models[match.group(1)] = (ports, outputs)
    return models


def wrapper(base, flavour, ports, outputs):
    sequential = base.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL"))
    lines = [f"module {base}_ASAP7_75t_{flavour} ({', '.join(ports)});"]
    for port in ports:
        lines.append(f"  {'output' if port in outputs else 'input'} {port};")
    connections = []
    for port in ports:
        if sequential and port in outputs:
            lines.append(f"  wire {port}_cell;")
            connections.append(f".{port}({port}_cell)")
        else:
            connections.append(f".{port}({port})")
    lines.append(f"  {base}_ASAP7_75t_R model ({', '.join(connections)});")

    # Delay flop outputs by 10 ps so that flops behind a clock gate sample before any flop on the ungated
    # clock changes. Without it the zero-delay gate path is a hold race.
    if sequential:
        for port in ports:
            if port in outputs:
                lines.append(f"  assign #0.01 {port} = {port}_cell;")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    netlist, model_dir, output = sys.argv[1:4]
    used = sorted(set(CELL.findall(Path(netlist).read_text())))
    models = read_models(model_dir)
    missing = [f"{base}_{flavour}" for base, flavour in used if base not in models and base not in SKIP]
    if missing:
        print(f"cell_library: no RVT model for {' '.join(missing)}", file=sys.stderr)
        return 1
    text = ["`timescale 1ns/1ps"]
    for base, flavour in used:
        if base not in SKIP:
            ports, outputs = models[base]
            text.append(wrapper(base, flavour, ports, outputs))
    Path(output).write_text("\n\n".join(text) + "\n")
    print(f"cell_library: {len(text) - 1} wrappers for {len(used)} cell types")
    return 0


if __name__ == "__main__":
    sys.exit(main())
