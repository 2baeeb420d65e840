#!/usr/bin/env python3
"""Nets on the gcell edges of a congestion report within given boxes, and where their pins are."""
import argparse
import collections
import pathlib
import re
import sys

ITEM = re.compile(r"violation type: (\w+) congestion\s+srcs: (.*?)\n\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)"
                  r"\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
GROUPS = (("intersection port", re.compile(r"^(leaf|hit)\d")),
          ("node port", re.compile(r"^node\d")),
          ("west port", re.compile(r".")))


def unescape(name):
    return name.replace("\\", "")


def read_report(path):
    text = pathlib.Path(path).read_text()
    items = []
    for direction, sources, capacity, usage, over, *box in ITEM.findall(text):
        nets = [unescape(source[4:]) for source in sources.split() if source.startswith("net:")]
        items.append((direction, int(capacity), int(usage), int(over), tuple(float(v) for v in box), nets))
    if text.count("violation type") != len(items):
        sys.exit(f"edge_nets: {text.count('violation type')} items in {path}, {len(items)} read")
    return items


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"edge_nets: no {name} section")
    return match.group(1)


def read_lef_pins(paths):
    """Centre of each pin's first shape, by macro, and each macro's height."""
    pins = {}
    heights = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            heights[macro] = float(size.group(2)) if size else 0.0
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body)
                if rect:
                    x0, y0, x1, y1 = (float(v) for v in rect.groups())
                    pins[(macro, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return pins, heights


def read_def(path, lef_pins, heights):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                                                section(text, "COMPONENTS"), re.M):
        cells[unescape(name)] = (master, float(x) / units, float(y) / units, orient)
    ports = {}
    for body in section(text, "PINS").split(";\n"):
        name = re.search(r"- (\S+)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        if name and place:
            ports[unescape(name.group(1))] = (float(place.group(1)) / units, float(place.group(2)) / units)
    nets = {}
    for body in re.split(r"^\s*- ", section(text, "NETS"), flags=re.M)[1:]:
        name, _, rest = body.partition(" ")
        rest = rest.split("+")[0]
        nets[unescape(name.strip())] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\( (\S+) (\S+) \)", rest)]

    def where(owner, pin):
        if owner == "PIN":
            return ports.get(pin, (None, None))
        master, x, y, orient = cells[owner]
        offset = lef_pins.get((master, pin))
        if offset is None:
            return x, y
        if orient == "FS":
            return x + offset[0], y + heights[master] - offset[1]
        return x + offset[0], y + offset[1]

    return cells, nets, where


def trace(net, nets, cells, cell_nets):
    """The repeaters joined to this net, and the ports and other pins at the ends of the chain."""
    seen = {net}
    todo = [net]
    ports, ends, repeaters = set(), set(), set()
    while todo:
        current = todo.pop()
        for owner, pin in nets.get(current, []):
            if owner == "PIN":
                ports.add(pin)
            elif REPEATER.match(cells[owner][0]):
                repeaters.add(owner)
                for other in cell_nets[owner]:
                    if other not in seen:
                        seen.add(other)
                        todo.append(other)
            else:
                ends.add((owner, pin))
    return repeaters, ports, ends


def unit(owner):
    if owner.startswith("u_tile"):
        return owner
    match = re.match(r"(u_[a-z_]+)\.", owner)
    return match.group(1) if match else "unnamed cells"


def bus(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def span(values):
    values = [v for v in values if v is not None]
    return f"{min(values):.0f} to {max(values):.0f}" if values else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that the route ran on")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of macros whose pins are located")
    parser.add_argument("--box", nargs=5, action="append", required=True, metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        help="edges whose centre lies in this box (um)")
    parser.add_argument("--list", help="file for every net of every box with its pins")
    parser.add_argument("--ports", help="ports (a regular expression) whose repeater chains are followed")
    parser.add_argument("--rows", nargs=2, type=float, default=(8.0, 150.0), metavar=("Y0", "Y1"),
                        help="where the chains' repeaters are counted (um), the tile rows by default")
    args = parser.parse_args()

    items = read_report(args.report)
    lef_pins, heights = read_lef_pins(args.lef)
    cells, nets, where = read_def(args.def_path, lef_pins, heights)
    cell_nets = collections.defaultdict(list)
    for name, pins in nets.items():
        for owner, _ in pins:
            if owner != "PIN":
                cell_nets[owner].append(name)

    listing = []
    print(f"{args.report}: {len(items)} edges, {sum(item[3] for item in items)} tracks over the adjusted capacity")
    for name, *corners in args.box:
        x0, y0, x1, y1 = (float(v) for v in corners)
        inside = [item for item in items
                  if x0 <= (item[4][0] + item[4][2]) / 2 <= x1 and y0 <= (item[4][1] + item[4][3]) / 2 <= y1]
        crossings = collections.Counter(net for item in inside for net in item[5])
        groups = collections.defaultdict(lambda: {"nets": 0, "crossings": 0, "ports": [], "ends": [],
                                                  "units": collections.Counter(), "buses": collections.Counter()})
        # A later repair can rename or split a net that the report names, so
        # such nets are counted apart rather than dropped.
        missing = [net for net in crossings if net not in nets]
        for net in missing:
            groups["not in the layout"]["nets"] += 1
            groups["not in the layout"]["crossings"] += crossings.pop(net)
        for net, count in crossings.items():
            _, ports, ends = trace(net, nets, cells, cell_nets)
            group = "top logic"
            for label, pattern in GROUPS:
                if any(pattern.match(port) for port in ports):
                    group = label
                    break
            else:
                if any(owner.startswith("u_tile") for owner, _ in ends):
                    group = "tile pin"
            entry = groups[group]
            entry["nets"] += 1
            entry["crossings"] += count
            entry["ports"] += [where("PIN", port) for port in ports]
            entry["ends"] += [where(owner, pin) for owner, pin in ends]
            entry["units"].update(unit(owner) for owner, _ in ends)
            entry["buses"].update({bus(port) for port in ports} | {bus(pin) for owner, pin in ends if owner.startswith("u_tile")})
            places = [f"{port} ({where('PIN', port)[0]:.1f}, {where('PIN', port)[1]:.1f})" for port in sorted(ports)]
            places += [f"{owner}/{pin} ({where(owner, pin)[0]:.1f}, {where(owner, pin)[1]:.1f})" for owner, pin in sorted(ends)]
            listing.append(f"{name}\t{net}\t{count}\t{group}\t" + "; ".join(places))

        print(f"\n{name}: {len(inside)} edges, {sum(item[3] for item in inside)} tracks over, "
              f"{len(crossings) + len(missing)} nets")
        print(f"{'group':18s} {'nets':>5s} {'crossings':>9s}  {'ports x (um)':16s} {'far ends x (um)':16s} "
              f"{'far ends y (um)':16s} buses and units")
        for group, entry in sorted(groups.items(), key=lambda pair: -pair[1]["nets"]):
            units = ", ".join(f"{label} {count}" for label, count in
                              entry["buses"].most_common(3) + entry["units"].most_common(3))
            print(f"{group:18s} {entry['nets']:5d} {entry['crossings']:9d}  {span([p[0] for p in entry['ports']]):16s} "
                  f"{span([e[0] for e in entry['ends']]):16s} {span([e[1] for e in entry['ends']]):16s} {units}")
    if args.ports:
        pattern = re.compile(args.ports)
        columns = collections.Counter()
        ends = []
        chosen = sorted({pin for pins in nets.values() for owner, pin in pins if owner == "PIN" and pattern.match(pin)})
        for port in chosen:
            net = next(name for name, pins in nets.items() if ("PIN", port) in pins)
            repeaters, _, far = trace(net, nets, cells, cell_nets)
            rising = sorted(cells[owner][1] for owner in repeaters if args.rows[0] <= cells[owner][2] <= args.rows[1])
            middle = rising[len(rising) // 2] if rising else None
            columns[f"{10 * int(middle // 10)} to {10 * int(middle // 10) + 10}" if rising else "none"] += 1
            ends += [where(owner, pin) for owner, pin in far if not owner.startswith("u_tile")]
        print(f"\n{len(chosen)} ports, by the x (um) of their middle repeater between y = {args.rows[0]:g} and {args.rows[1]:g} um:")
        for column, count in sorted(columns.items()):
            print(f"  {column:12s} {count}")
        if ends:
            print(f"far ends at x = {min(e[0] for e in ends):.0f} to {max(e[0] for e in ends):.0f} um, "
                  f"y = {min(e[1] for e in ends):.0f} to {max(e[1] for e in ends):.0f} um")
    if args.list:
        pathlib.Path(args.list).write_text("box\tnet\tedges\tgroup\tpins\n" + "\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
