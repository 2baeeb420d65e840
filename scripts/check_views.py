#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CORNERS = ("SS", "TT", "FF")


def bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# VIEWS
def lef_ports(path, cell):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(cell)}\s*$(.*?)^END {re.escape(cell)}\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no macro {cell}")
    ports, supplies = {}, set()
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.S | re.M):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        ports[name] = direction.group(1).lower() if direction else "none"
    return ports, supplies


def liberty_ports(path, cell):
    text = path.read_text()
    types = {}
    for name, body in re.findall(r'type \("?([\w$]+)"?\) \{(.*?)\}', text, re.S):
        high = re.search(r"bit_from : (\d+)", body)
        low = re.search(r"bit_to : (\d+)", body)
        types[name] = (int(high.group(1)), int(low.group(1)))
    start = re.search(rf'cell \("?{re.escape(cell)}"?\) \{{', text)
    if not start:
        raise ValueError(f"{path}: no cell {cell}")
    ports, supplies = {}, set()
    current = None
    for line in text[start.end():].splitlines():
        header = re.match(r'\s*(pin|bus|pg_pin)\s*\("?([^")]+)"?\)\s*\{', line)
        if header:
            kind, name = header.groups()
            if kind == "pg_pin":
                supplies.add(name)
                current = None
            elif kind == "bus" or "[" not in name:
                current = (kind, name)
                ports.setdefault(name, None)
            else:
                current = None
            continue
        if current is None:
            continue
        bus_type = re.match(r"\s*bus_type\s*:\s*\"?(\w+)\"?\s*;", line)
        if bus_type and current[0] == "bus":
            if bus_type.group(1) not in types:
                raise ValueError(f"{path}: bus {current[1]} has no type {bus_type.group(1)}")
            ports[current[1]] = ("bus", types[bus_type.group(1)], ports[current[1]])
        direction = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if direction:
            entry = ports[current[1]]
            if isinstance(entry, tuple):
                ports[current[1]] = ("bus", entry[1], direction.group(1))
            else:
                ports[current[1]] = direction.group(1)
            current = None
    expanded = {}
    for name, entry in ports.items():
        if isinstance(entry, tuple):
            for bit in bits(name, *entry[1]):
                expanded[bit] = entry[2] or "none"
        else:
            expanded[name] = entry or "none"
    return expanded, supplies


def netlist_ports(path, cell):
    text = path.read_text()
    module = re.search(rf"^module {re.escape(cell)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path}: no module {cell}")
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                  module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            name = name.lstrip("\\")
            for bit in (bits(name, int(high), int(low)) if high else [name]):
                ports[bit] = direction
    return ports


def clock_tree_paths(path):
    """First entry of each clock pin's min and max clock tree path tables, in ps."""
    text = path.read_text()
    figures = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for kind in ("min", "max"):
            match = re.search(rf"timing_type : {kind}_clock_tree_path;.*?cell_rise\(\w+\) \{{\s*values\(\"([\d.,\-]+)",
                              body, re.S)
            if match:
                figures.setdefault(pin, {})[kind] = float(match.group(1).split(",")[0])
    return figures


# CHECK OF ONE LEVEL
def check_level(folder, cell):
    faults, notes = [], []
    level = folder / cell
    lef = level / f"{cell}.lef"
    netlist = level / f"{cell}.v"
    libraries = {corner: level / f"{cell}_{corner}.lib" for corner in CORNERS}
    for path in [lef, netlist, *libraries.values()]:
        if not path.is_file():
            faults.append(f"{cell}: {path.name} is missing")
    if faults:
        return faults, notes

    views = {"LEF": lef_ports(lef, cell)[0], "netlist": netlist_ports(netlist, cell)}
    paths = {}
    for corner, path in libraries.items():
        ports, _ = liberty_ports(path, cell)
        views[f"Liberty {corner}"] = ports
        library = re.search(r"^library \(\"?(\w+)\"?\)", path.read_text(), re.M)
        if not library or not library.group(1).endswith(corner):
            faults.append(f"{cell}: {path.name} holds library {library.group(1) if library else 'none'}, not the {corner} corner")
        paths[corner] = clock_tree_paths(path)

    reference = views["netlist"]
    for name, ports in views.items():
        if name == "netlist":
            continue
        for port in sorted(set(reference) - set(ports))[:5]:
            faults.append(f"{cell}: {port} of the netlist is not in the {name}")
        for port in sorted(set(ports) - set(reference))[:5]:
            faults.append(f"{cell}: {port} of the {name} is not in the netlist")
        if set(ports) != set(reference):
            faults.append(f"{cell}: the {name} has {len(ports)} ports, the netlist {len(reference)}")
        crossed = [port for port in set(ports) & set(reference)
                   if ports[port] not in ("none", reference[port])]
        for port in sorted(crossed)[:5]:
            faults.append(f"{cell}: {port} is {reference[port]} in the netlist, {ports[port]} in the {name}")

    # The corners' clock tree delays must fall from SS to FF, or one corner's view took another's delays.
    for pin in sorted(paths["SS"]):
        figures = [paths[corner].get(pin, {}).get("max") for corner in CORNERS]
        if None in figures:
            faults.append(f"{cell}: clock pin {pin} has no clock tree path in every corner")
            continue
        if not figures[0] > figures[1] > figures[2]:
            faults.append(f"{cell}: clock tree path of {pin} does not fall from SS to FF ({figures})")
        for corner in CORNERS:
            low, high = paths[corner][pin].get("min"), paths[corner][pin].get("max")
            notes.append(f"{cell} {corner} {pin}: clock tree path {low:.1f} to {high:.1f} ps, spread {high - low:.1f} ps")
    if not paths["SS"]:
        faults.append(f"{cell}: no clock pin carries a clock tree path")
    notes.insert(0, f"{cell}: {len(reference)} ports agree in the LEF, the netlist and the Liberty at "
                    f"{', '.join(CORNERS)}" if not faults else f"{cell}: views disagree")
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views of each level belong together.")
    parser.add_argument("folder", help="hand-off folder with one sub-folder a level")
    parser.add_argument("--level", action="append", required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    failed = 0
    for cell in args.level:
        try:
            faults, notes = check_level(folder, cell)
        except (OSError, ValueError) as error:
            faults, notes = [f"{cell}: {error}"], []
        for line in notes:
            print(line)
        for line in faults:
            print(f"FAIL {line}")
        failed += bool(faults)
    print(f"views: {'FAIL' if failed else 'PASS'}, {failed} of {len(args.level)} levels disagree")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
