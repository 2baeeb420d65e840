#!/usr/bin/env python3
"""Global routing overflow of a routed level, from its congestion reports, and a map of where it lies."""
import argparse
import pathlib
import re
import sys

ITEM = re.compile(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)"
                  r".*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
ADJUSTED = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)")
ADJUSTMENT = re.compile(r"^route: layer adjustment ([\d.]+) on (\w+) to (\w+)$", re.M)
VIOLATIONS = re.compile(r"^route: (\d+) router violations$", re.M)
FREE = "all have free tracks."


class Unreadable(Exception):
    pass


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
        raise Unreadable(f"{text.count('violation type')} items in {path}, {len(items)} read")
    return items


def read_layout(def_path):
    text = pathlib.Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return die, units


# REAL CAPACITY
def global_routes(log):
    """Each global route up to its final congestion report: tracks over the adjusted capacity and the router's note.

    The router prints its overflow line only for a route that ends over the
    adjusted capacity, and says there whether every such edge still has free
    tracks of its real capacity.
    """
    routes = []
    for chunk in log.split("Final congestion report")[:-1]:
        adjusted = ADJUSTED.findall(chunk)
        if chunk.count("GRT-9010") != len(adjusted):
            raise Unreadable(f"a GRT-9010 line could not be read in '{chunk[-300:].strip()}'")
        if not adjusted:
            routes.append((0, None))
            continue
        _, tracks, note = adjusted[-1]
        routes.append((int(tracks), note.strip()))
    return routes


def judge_log(log_path):
    """The route stage's log: edges over the real capacity before detailed routing, and violations after it.

    Gives the lines, the failures, every global route's tracks over the adjusted
    capacity with the router's note, and how many of them came before detailed
    routing.
    """
    path = pathlib.Path(log_path)
    if not path.is_file():
        raise Unreadable(f"{log_path} is missing")
    log = path.read_text()
    if "Start detail routing" not in log:
        raise Unreadable(f"{log_path} shows no detailed routing")
    before = log[:log.index("Start detail routing")]
    routes = global_routes(log)
    ahead = before.count("Final congestion report")
    if ahead == 0:
        raise Unreadable(f"no congestion report of the global router before detailed routing in {log_path}")
    adjustments = ADJUSTMENT.findall(log)
    if not adjustments:
        raise Unreadable(f"{log_path} does not state the layer adjustment")
    violations = VIOLATIONS.findall(log)
    if not violations:
        raise Unreadable(f"{log_path} does not give the router's violations")

    lines = ["layer adjustment: " + ", ".join(f"{value} on {low} to {high}" for value, low, high in dict.fromkeys(adjustments))]
    failures = []
    for number, (tracks, note) in enumerate(routes, 1):
        when = "before detailed routing" if number <= ahead else "after detailed routing"
        if note is None:
            lines.append(f"global route {number} ({when}): none over the adjusted capacity")
            continue
        lines.append(f"global route {number} ({when}): {tracks} tracks over the adjusted capacity, router: {note}")
        if note != FREE:
            failures.append(f"global route {number} leaves edges over the real capacity ({note})")
    count = int(violations[-1])
    lines.append(f"router violations after detailed routing: {count}")
    if count:
        failures.append(f"the router leaves {count} violations")
    return lines, failures, routes, ahead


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
    parser.add_argument("--log", required=True, help="the routing stage's log")
    parser.add_argument("--gate", action="store_true", help="judge the log alone, as the route stage does")
    parser.add_argument("--first", help="congestion report of the first global route")
    parser.add_argument("--final", help="congestion report as detailed routing starts")
    parser.add_argument("--def", dest="def_path", help="the routed layout, for the outline")
    parser.add_argument("--picture", help="map of the edges over the adjusted capacity as detailed routing starts")
    args = parser.parse_args()

    try:
        lines, failures, routes, ahead = judge_log(args.log)
        if not args.gate:
            if not (args.first and args.final and args.def_path):
                parser.error("--first, --final and --def are needed without --gate")
            # The router writes a report only for a route that ends over the
            # adjusted capacity, into the file last named, so the second file
            # holds the last such route after the first.
            later = [number for number, (tracks, note) in enumerate(routes, 1) if number > 1 and note is not None]
            shown = later[-1] if later else None
            for label, report, number in (("first global route", args.first, 1), ("later global routes", args.final, shown)):
                items = read_report(report)
                tracks = sum(item[3] for item in items)
                logged = routes[number - 1][0] if number else 0
                if tracks != logged:
                    raise Unreadable(f"{report} holds {tracks} tracks over the adjusted capacity, "
                                     f"global route {number or 'none'} of the log {logged}")
            lines.append(f"as detailed routing starts: {routes[ahead - 1][0]} tracks over the adjusted capacity "
                         f"(global route {ahead})")
            if args.picture:
                final = read_report(args.final)
                die, _ = read_layout(args.def_path)
                title = (f"Edges over the adjusted capacity in global route {shown}: "
                         f"{sum(item[3] for item in final)} tracks on {len(final)} edges" if shown else
                         "No edge over the adjusted capacity after the first global route")
                draw(args.picture, final, die, f"{title}\n({lines[0]})")
                lines.append(f"map: global route {shown}, {len(final)} edges" if shown else "map: no edge")
    except Unreadable as error:
        sys.exit(f"route_overflow: {error}")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"overflow: {'FAIL' if failures else 'PASS'}, "
                 f"{'; '.join(failures) if failures else 'no edge over the real capacity and no router violation'}")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
