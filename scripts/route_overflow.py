#!/usr/bin/env python3
"""Global routing overflow of a routed level, from its congestion reports, and a map of where it lies."""
import argparse
import pathlib
import re
import sys

ITEM = re.compile(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)"
                  r".*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def read_report(path):
    """Edges over the adjusted capacity: (direction, capacity, usage, overflow, box).

    The router writes no report for a route that ends without overflow.
    """
    if not pathlib.Path(path).is_file():
        return []
    text = pathlib.Path(path).read_text()
    items = [(direction, int(capacity), int(usage), int(over), tuple(float(v) for v in box))
             for direction, capacity, usage, over, *box in ITEM.findall(text)]
    if text.count("violation type") != len(items):
        sys.exit(f"route_overflow: {text.count('violation type')} items in {path}, {len(items)} read")
    return items


def read_layout(def_path):
    text = pathlib.Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return die, units


def draw(path, items, die, title):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.patches import Rectangle

    figure, axis = plt.subplots(figsize=(6.4, 5.6), constrained_layout=True)
    axis.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, edgecolor="black"))
    colours = {"Horizontal": "tab:red", "Vertical": "tab:blue"}
    for direction in colours:
        points = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, over) for d, _, _, over, box in items if d == direction]
        if points:
            axis.scatter([p[0] for p in points], [p[1] for p in points], s=[4 + 6 * p[2] for p in points],
                         c=colours[direction], alpha=0.5, label=f"{direction.lower()} edges ({len(points)})")
    axis.set_xlim(die[0], die[2])
    axis.set_ylim(die[1], die[3])
    axis.set_aspect("equal")
    axis.set_xlabel("x (um)")
    axis.set_ylabel("y (um)")
    axis.set_title(title, fontsize=9)
    if items:
        axis.legend(loc="upper left", fontsize=8)
    figure.savefig(path, dpi=80)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first", required=True, help="congestion report of the first global route")
    parser.add_argument("--final", required=True, help="congestion report as detailed routing starts")
    parser.add_argument("--log", required=True, help="the routing stage's log")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout, for the outline")
    parser.add_argument("--picture", help="map of the edges over capacity as detailed routing starts")
    args = parser.parse_args()

    log = pathlib.Path(args.log).read_text()
    if "detailed route" not in log and "Start detail routing" not in log and "DRT" not in log:
        sys.exit(f"route_overflow: {args.log} shows no detailed routing")
    if "Final congestion report" not in log:
        sys.exit(f"route_overflow: no congestion report of the global router in {args.log}")
    # The router names edges over the real capacity only when some edge is over the adjusted one.
    real = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)", log)
    lines = []
    for label, report in (("first global route", args.first), ("detailed routing starts", args.final)):
        items = read_report(report)
        tracks = sum(item[3] for item in items)
        lines.append(f"{label}: {tracks} tracks over the adjusted capacity on {len(items)} gcell edges "
                     f"({sum(item[0] == 'Horizontal' for item in items)} horizontal)")
    over_real = [note for _, _, note in real if "all have free tracks" not in note]
    lines.append(f"beyond the real capacity: {'none' if not over_real else '; '.join(over_real)}")
    final = read_report(args.final)
    verdict = "PASS" if not final else "FAIL"
    lines.append(f"overflow: {verdict}, {sum(item[3] for item in final)} tracks as detailed routing starts")
    if args.picture:
        die, _ = read_layout(args.def_path)
        draw(args.picture, final, die, f"Edges over the adjusted capacity as detailed routing starts: "
             f"{sum(item[3] for item in final)} tracks on {len(final)} edges")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
