#!/usr/bin/env python3
import argparse
import re
import sys


def macro_size(lef_path, macro):
    text = open(lef_path).read()
    found = re.search(rf"MACRO {macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        sys.exit(f"{lef_path}: no SIZE for macro {macro}")
    return float(found.group(1)), float(found.group(2))


def placed_tiles(def_path, macro, size):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = rf"^\s*-\s+(\S+)\s+{macro}\b[^;]*?\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    tiles = []
    for name, x, y, orient in re.findall(pattern, text, re.M):
        width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        x0, y0 = float(x) / units, float(y) / units
        tiles.append({"name": name, "box": (x0, y0, x0 + width, y0 + height), "orient": orient})
    return tiles


def channels(tiles):
    """Gaps between tiles that share a row, west to east."""
    rows = {}
    for tile in tiles:
        rows.setdefault(round(tile["box"][1], 3), []).append(tile)
    found = []
    for y, members in sorted(rows.items()):
        members.sort(key=lambda tile: tile["box"][0])
        for west, east in zip(members, members[1:]):
            found.append((west["name"], east["name"], y, east["box"][0] - west["box"][2]))
    return found


def main():
    parser = argparse.ArgumentParser(description="Widths of the channels between neighbouring tiles of a placed rtu_top DEF.")
    parser.add_argument("placed_def")
    parser.add_argument("--lef", required=True, help="the tile's LEF")
    parser.add_argument("--macro", default="rtu_tile")
    parser.add_argument("--limit", type=float, default=12.0, help="widest channel allowed, um")
    parser.add_argument("--tiles", type=int, default=8, help="tile instances expected")
    args = parser.parse_args()

    tiles = placed_tiles(args.placed_def, args.macro, macro_size(args.lef, args.macro))
    if len(tiles) != args.tiles:
        print(f"FAIL: {len(tiles)} placed {args.macro} instances, {args.tiles} expected")
        return 1
    found = channels(tiles)
    if not found:
        print("FAIL: no two tiles share a row")
        return 1

    failures = 0
    print(f"{'west tile':<12} {'east tile':<12} {'row y um':>9} {'width um':>9}")
    for west, east, y, width in found:
        verdict = ""
        if width < 0:
            verdict = "  overlap"
        elif width > args.limit:
            verdict = f"  over {args.limit:g} um"
        failures += bool(verdict)
        print(f"{west:<12} {east:<12} {y:>9.3f} {width:>9.3f}{verdict}")
    widest = max(width for _, _, _, width in found)
    if failures:
        print(f"FAIL: {failures} of {len(found)} channels out of bounds")
        return 1
    print(f"PASS: {len(found)} channels, widest {widest:.3f} um, limit {args.limit:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
