#!/usr/bin/env python3
import argparse
import csv
import pathlib
import sys


def prepare(bumps_path, supply, out_dir):
    out = pathlib.Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    with open(bumps_path) as handle:
        bumps = list(csv.DictReader(handle))
    for net, volts in (("VDD", supply), ("VSS", 0.0)):
        lines = [f"{b['x_um']}, {b['y_um']}, {b['pad_um']}, {volts}" for b in bumps if b["net"] == net]
        if not lines:
            sys.exit(f"{bumps_path}: no bump of {net}")
        (out / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
        print(f"{len(lines)} sources of {net} at {volts} V written to {out / (net + '.vsrc')}")


def worst_by_instance(path, supply, net):
    """Largest drop (VDD) or rise (VSS) in mV at the pins of each tile, and over the other cells."""
    worst = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            name = row["Instance"]
            key = name if name.startswith("u_tile") and "_" not in name[len("u_tile"):] else "top cells"
            volts = float(row["Voltage"])
            drop = (supply - volts) if net == "VDD" else volts
            worst[key] = max(worst.get(key, 0.0), drop * 1000)
    return worst


def report(vdd_path, vss_path, supply, limit_pct, tiles):
    vdd = worst_by_instance(vdd_path, supply, "VDD")
    vss = worst_by_instance(vss_path, supply, "VSS")
    names = [f"u_tile{k}" for k in range(tiles)]
    missing = [name for name in names if name not in vdd or name not in vss]
    if missing:
        print(f"FAIL: no voltage at {' '.join(missing)}")
        return 1
    print(f"{'instance':<10} {'VDD drop mV':>12} {'VSS rise mV':>12} {'worst %':>8}")
    failures = 0
    for name in names + ["top cells"]:
        pct = max(vdd.get(name, 0.0), vss.get(name, 0.0)) / (supply * 10)
        flag = "  over" if pct > limit_pct else ""
        failures += bool(flag)
        print(f"{name:<10} {vdd.get(name, 0.0):>12.2f} {vss.get(name, 0.0):>12.2f} {pct:>8.2f}{flag}")
    worst = max(names, key=lambda name: max(vdd[name], vss[name]))
    worst_pct = max(vdd[worst], vss[worst]) / (supply * 10)
    print(f"worst tile instance: {worst}, {worst_pct:.2f}% of {supply} V")
    if failures:
        print(f"FAIL: {failures} over {limit_pct}%")
        return 1
    print(f"PASS: every tile instance within {limit_pct}%")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Sources for the drop analysis of rtu_top, and the drop at each tile instance.")
    commands = parser.add_subparsers(dest="command", required=True)
    sources = commands.add_parser("prepare", help="voltage sources at the bumps' pads")
    sources.add_argument("bumps_csv")
    sources.add_argument("out_dir")
    sources.add_argument("--supply", type=float, default=0.7)
    drops = commands.add_parser("report", help="drop at each tile instance")
    drops.add_argument("vdd_voltages")
    drops.add_argument("vss_voltages")
    drops.add_argument("--supply", type=float, default=0.7)
    drops.add_argument("--limit", type=float, default=2.5, help="top grid share, percent of the supply")
    drops.add_argument("--tiles", type=int, default=8)
    args = parser.parse_args()

    if args.command == "prepare":
        prepare(args.bumps_csv, args.supply, args.out_dir)
        return 0
    return report(args.vdd_voltages, args.vss_voltages, args.supply, args.limit, args.tiles)


if __name__ == "__main__":
    sys.exit(main())
