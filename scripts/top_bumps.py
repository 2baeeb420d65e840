#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib

PITCH = 50.0   # bump pitch, um
PAD = 16.0     # pad on M9, square, um
POINT_STEP = 5.0


def read_outline(def_path):
    """Die box and notch box (the placement blockage) of a floorplan DEF, in um."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    notch = re.search(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not notch:
        sys.exit(f"{def_path}: no placement blockage over the notch")
    return die, [float(v) / units for v in notch.groups()], units


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bump_map(def_path, out_path):
    die, notch, _ = read_outline(def_path)
    width, height = die[2] - die[0], die[3] - die[1]
    columns = int((width - PAD) // PITCH) + 1
    rows = int((height - PAD) // PITCH) + 1
    x0 = die[0] + (width - (columns - 1) * PITCH) / 2
    y0 = die[1] + (height - (rows - 1) * PITCH) / 2
    bumps = []
    for column in range(columns):
        net = "VDD" if column % 2 == 0 else "VSS"
        for row in range(rows):
            x, y = x0 + column * PITCH, y0 + row * PITCH
            pad = (x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)
            if overlaps(pad, notch):
                continue
            bumps.append((f"B{column}_{row}", net, round(x, 3), round(y, 3), PAD))
    with open(out_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["bump", "net", "x_um", "y_um", "pad_um"])
        writer.writerows(bumps)
    counts = {net: sum(1 for bump in bumps if bump[1] == net) for net in ("VDD", "VSS")}
    print(f"{len(bumps)} bumps ({counts['VDD']} VDD, {counts['VSS']} VSS) on {columns} columns and {rows} rows, pad {PAD} um")


def read_bumps(path):
    with open(path) as handle:
        return [dict(row, x_um=float(row["x_um"]), y_um=float(row["y_um"]), pad_um=float(row["pad_um"]))
                for row in csv.DictReader(handle)]


def read_straps(def_path, layer):
    """Rectangles of the special wires on one layer, by net, in um."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for block in section.split("\n    - ")[1:]:
        net = block.split()[0]
        pattern = rf"(?:ROUTED|NEW) {layer} (\d+)[^(]*\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            half = float(width) / 2
            x1, y1 = float(x1), float(y1)
            x2 = x1 if x2 == "*" else float(x2)
            y2 = y1 if y2 == "*" else float(y2)
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            straps.setdefault(net, []).append(tuple(v / units for v in box))
    return straps


def feed_points(bumps_path, def_path):
    """Points on the M9 straps of the pad's own net wherever a pad covers them."""
    straps = read_straps(def_path, "M9")
    sources = {"VDD": [], "VSS": []}
    bare = []
    for bump in read_bumps(bumps_path):
        half = bump["pad_um"] / 2
        pad = (bump["x_um"] - half, bump["y_um"] - half, bump["x_um"] + half, bump["y_um"] + half)
        for net, boxes in straps.items():
            if net != bump["net"] and any(overlaps(pad, box) for box in boxes):
                sys.exit(f"{bump['bump']}: pad of {bump['net']} covers an M9 strap of {net}")
        points = []
        for box in straps.get(bump["net"], []):
            if not overlaps(pad, box):
                continue
            x = round((box[0] + box[2]) / 2, 3)
            low, high = max(pad[1], box[1]), min(pad[3], box[3])
            steps = int((high - low) // POINT_STEP)
            start = (low + high) / 2 - steps * POINT_STEP / 2
            points += [["M9", x, round(start + k * POINT_STEP, 3)] for k in range(steps + 1)]
        if not points:
            bare.append(bump["bump"])
        sources[bump["net"]] += points
    if bare:
        sys.exit(f"pads over no M9 strap of their net: {' '.join(bare)}")
    return sources


def toml_lines(sources):
    lines = ["# Feed points where each bump's pad covers M9 straps of its net, from the grid that the flow built.",
             "# Written by make top-power-sources.",
             "[power]"]
    for net in ("VDD", "VSS"):
        points = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in sources[net])
        lines.append(f"sources.{net} = [{points}]")
    return lines


def compare(sources, path):
    """Differences between the feed points of the grid and the [power] sources of a sign-off file."""
    with open(path, "rb") as handle:
        committed = tomllib.load(handle).get("power", {}).get("sources", {})
    differences = []
    for net in sorted(set(sources) | set(committed)):
        grid = {(layer, round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, [])}
        table = {(layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in committed.get(net, [])}
        if len(table) != len(committed.get(net, [])):
            differences.append(f"{net}: the table repeats points")
        for point in sorted(grid - table)[:3]:
            differences.append(f"{net}: {point} of the grid is not in the table")
        for point in sorted(table - grid)[:3]:
            differences.append(f"{net}: {point} of the table is not on the grid")
        if grid != table:
            differences.append(f"{net}: {len(grid - table)} grid points missing, {len(table - grid)} extra")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Bump map of rtu_top and the sign-off feed points under each bump's pad.")
    commands = parser.add_subparsers(dest="command", required=True)
    mapping = commands.add_parser("map", help="bump map from the floorplan")
    mapping.add_argument("floorplan_def")
    mapping.add_argument("bumps_csv")
    sources = commands.add_parser("sources", help="feed points from the grid")
    sources.add_argument("bumps_csv")
    sources.add_argument("grid_def")
    sources.add_argument("--write", help="file for the [power] table")
    sources.add_argument("--check", help="sign-off configuration whose [power] table must match")
    args = parser.parse_args()

    if args.command == "map":
        bump_map(args.floorplan_def, args.bumps_csv)
        return 0

    lines = toml_lines(feed_points(args.bumps_csv, args.grid_def))
    count = sum(line.count('["M9"') for line in lines)
    if args.write:
        open(args.write, "w").write("\n".join(lines) + "\n")
        print(f"{count} feed points written to {args.write}")
    if args.check:
        differences = compare(feed_points(args.bumps_csv, args.grid_def), args.check)
        for line in differences:
            print(line)
        if differences:
            print(f"{args.check}: [power] sources differ from the grid; run make top-power-sources and commit the file")
            return 1
        print(f"{args.check}: [power] sources match the grid ({count} feed points)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
