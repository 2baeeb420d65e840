#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

FIELDS = ("port", "clock", "register", "slack_ps", "hold_buffers", "hold_buffer_delay_ps",
          "clock_early_ps", "clock_late_ps", "mean_ps", "gate", "gate_delay_ps")


def group_of(port):
    name = re.sub(r"\[\d+\]$", "", port)
    return re.sub(r"^(node|hit|leaf)\d+_", r"\1N_", name)


def read_trace(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if tuple(reader.fieldnames or ()) != FIELDS:
            sys.exit(f"port hold: {path} has the columns {reader.fieldnames}, not {list(FIELDS)}")
        rows = list(reader)
    if not rows:
        sys.exit(f"port hold: {path} traces no port")
    for row in rows:
        try:
            for key in FIELDS[3:9]:
                row[key] = float(row[key])
            row["gate_delay_ps"] = float(row["gate_delay_ps"]) if row["gate"] else None
        except ValueError as error:
            sys.exit(f"port hold: {path}, port {row['port']}: {error}")
    return rows


def summary(level, rows):
    groups = collections.defaultdict(list)
    for row in rows:
        groups[group_of(row["port"])].append(row)
    lines = [f"{level}",
             f"{'ports':22}{'count':>6}{'buffers':>9}{'delay':>8}{'late':>8}{'early':>8}{'gated':>7}{'gate':>7}{'slack':>8}"]
    total = 0
    for name, members in sorted(groups.items()):
        count = len(members)
        buffers = sum(int(row["hold_buffers"]) for row in members)
        total += buffers
        delay = sum(row["hold_buffer_delay_ps"] for row in members) / count
        late = sum(row["clock_late_ps"] - row["mean_ps"] for row in members) / count
        early = sum(row["clock_early_ps"] - row["mean_ps"] for row in members) / count
        gated = [row["gate_delay_ps"] for row in members if row["gate_delay_ps"] is not None]
        gate = sum(gated) / len(gated) if gated else 0.0
        slack = min(row["slack_ps"] for row in members)
        lines.append(f"{name:22}{count:6}{buffers:9}{delay:8.1f}{late:8.1f}{early:8.1f}{len(gated):7}{gate:7.1f}{slack:8.1f}")
    lines.append(f"{'all':22}{len(rows):6}{total:9}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Hold at the input ports, by port group")
    parser.add_argument("traces", nargs="+", help="LEVEL=CSV")
    args = parser.parse_args()
    for item in args.traces:
        level, _, path = item.partition("=")
        print(summary(level, read_trace(path)))
        print()


if __name__ == "__main__":
    main()
