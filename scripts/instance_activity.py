#!/usr/bin/env python3
"""Bit toggles of each tile instance over a trace of rtu_top, split into clock nets and the rest."""
import argparse
import csv
import re
import sys

CLOCK_NAME = re.compile(r"^(clk|CLK|GCLK)$|_clk$")


def read_trace(path, design_scope, tiles):
    """Toggle counts by instance (each tile, and 'top' for the rest of the design)."""
    owners = {}
    scopes = []
    signals = {}
    counts = {}
    last = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                identifier, name = words[3], words[4]
                path_names = scopes[:]
                if design_scope not in path_names:
                    continue
                below = path_names[path_names.index(design_scope) + 1:]
                instance = below[0] if below and below[0] in tiles else "top"
                kind = "clock" if CLOCK_NAME.search(name) else "data"
                owners.setdefault(identifier, set()).add((instance, kind))
                signals[instance] = signals.get(instance, 0) + 1
        else:
            sys.exit(f"instance_activity: {path} has no end of definitions")

        for instance in list(signals):
            counts[(instance, "clock")] = 0
            counts[(instance, "data")] = 0
        start = end = None
        for line in handle:
            if not line.strip():
                continue
            head = line[0]
            if head == "#":
                time = int(line[1:])
                start = time if start is None else start
                end = time
                continue
            if head in "bB":
                value, identifier = line[1:].split()
            elif head in "01xXzZ":
                value, identifier = head, line[1:].strip()
            elif head == "$":
                continue
            elif head in "rR":
                continue
            else:
                sys.exit(f"instance_activity: unread line in {path}: {line.strip()}")
            if identifier not in owners:
                continue
            previous = last.get(identifier)
            last[identifier] = value
            if previous is None:
                continue
            width = max(len(value), len(previous))
            value, previous = value.rjust(width, "0"), previous.rjust(width, "0")
            flips = sum(a != b for a, b in zip(value, previous))
            for owner in owners[identifier]:
                counts[owner] += flips
    missing = [name for name in tiles if name not in signals]
    if missing:
        sys.exit(f"instance_activity: no signal of {' '.join(missing)} under {design_scope} in {path}")
    if start is None or end == start:
        sys.exit(f"instance_activity: {path} holds no value changes over time")
    return signals, counts, start, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", help="value change dump of the design over the peak window")
    parser.add_argument("--design-scope", default="dut", help="the scope of rtu_top in the trace")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--out", required=True, help="CSV of toggles by instance")
    args = parser.parse_args()
    tiles = [f"u_tile{k}" for k in range(args.tiles)]
    signals, counts, start, end = read_trace(args.trace, args.design_scope, tiles)
    reference = tiles[0]
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "signals", "clock_toggles", "data_toggles", "clock_ratio", "data_ratio"])
        for name in tiles + ["top"]:
            clock, data = counts[(name, "clock")], counts[(name, "data")]
            writer.writerow([name, signals[name], clock, data,
                             f"{clock / max(counts[(reference, 'clock')], 1):.4f}",
                             f"{data / max(counts[(reference, 'data')], 1):.4f}"])
    print(f"instance activity: {end - start} time units of trace, toggles of {len(tiles)} tiles against {reference} in {args.out}")
    for name in tiles + ["top"]:
        print(f"  {name:<8} clock {counts[(name, 'clock')]:>9} data {counts[(name, 'data')]:>10}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
