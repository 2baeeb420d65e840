#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import netlist

FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
HEADER = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def kit_cells(paths):
    """Ports of every cell model, as (name, direction) in header order."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in HEADER.finditer(text):
            directions = {}
            for declaration in DECLARATION.finditer(match.group(3)):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            ports = [name.strip() for name in (match.group(2) or "").split(",") if name.strip()]
            cells[match.group(1)] = [(name, directions[name]) for name in ports]
    return cells


def main():
    parser = argparse.ArgumentParser(description="List the kit's cell models for a netlist and map other flavours onto them.")
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog models (RVT)")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--flavours", required=True, help="output: modules for the other threshold flavours")
    parser.add_argument("--files", required=True, help="output: the model files, one a line")
    args = parser.parse_args()

    # The flop models in dff.v repeat those of the SEQ file without their UDPs.
    models = sorted(path for path in glob.glob(os.path.join(args.kit, "*.v")) if os.path.basename(path) != "dff.v")
    if not models:
        sys.exit(f"cell_models: no models in {args.kit}")
    cells = kit_cells(models)

    try:
        modules = netlist.read(args.netlist)
    except (OSError, netlist.NetlistError) as error:
        sys.exit(f"cell_models: {error}")
    used = {instance.cell for module in modules.values() for instance in module.instances} - set(modules)

    # FLAVOURS
    # The flavours share their function with the RVT cell of the same name,
    # so each becomes a module around that cell.
    missing = []
    shims = []
    for cell in sorted(used):
        match = FLAVOUR.match(cell)
        if not match:
            missing.append(cell)
            continue
        base = f"{match.group(1)}_ASAP7_75t_R"
        if base not in cells:
            missing.append(cell)
            continue
        if match.group(2) == "R":
            continue
        ports = cells[base]
        declarations = "".join(f"  {direction} {name};\n" for name, direction in ports)
        connections = ", ".join(f".{name}({name})" for name, _ in ports)
        header = ", ".join(name for name, _ in ports)
        shims.append(f"module {cell} ({header});\n{declarations}  {base} base_cell ({connections});\nendmodule\n")
    if missing:
        sys.exit(f"cell_models: no model for {', '.join(missing)}")

    with open(args.flavours, "w") as output:
        output.write("`timescale 1ns/10ps\n" + "\n".join(shims))
    with open(args.files, "w") as output:
        output.write("".join(f"{path}\n" for path in models) + f"{os.path.abspath(args.flavours)}\n")
    print(f"cell_models: {len(used)} cells, {len(shims)} mapped onto RVT models")


if __name__ == "__main__":
    main()
