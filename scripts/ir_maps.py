#!/usr/bin/env python3
import argparse
import csv
import json
import math
import pathlib
import re
import sys

import numpy as np

import check_floorplan

NETS = ("VDD", "VSS")
BIN_UM = 1.0
ORIENTATIONS = {"N": (False, False), "FS": (False, True), "FN": (True, False), "S": (True, True)}
ORIENTATION_NAMES = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


# POWER
def block_size(lef_paths, macro):
    _, _, dimensions = check_floorplan.read_lef_sizes(lef_paths)
    if macro not in dimensions:
        sys.exit(f"ir_maps: no SIZE of {macro} in {' '.join(lef_paths)}")
    return dimensions[macro]


def read_instance_powers(run_dir):
    """Power in watts of every instance that draws any, from a sign-off run's power report."""
    path = pathlib.Path(run_dir) / "power" / "instances.tsv"
    if not path.is_file():
        return None
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "instance" not in rows[0] or "total_w" not in rows[0]:
        sys.exit(f"ir_maps: {path} has no instance and total_w columns, or no row")
    return {row["instance"].replace("\\", ""): float(row["total_w"]) for row in rows if float(row["total_w"]) > 0}


def run_power_mw(run_dir, figure="power_mw"):
    """A power figure of a sign-off run, or None where the run has not measured it."""
    path = pathlib.Path(run_dir) / "report.json"
    if not path.is_file():
        return None
    report = json.loads(path.read_text())
    value = report.get("figures", {}).get(figure)
    return float(value) if value is not None else None


def own_activity(copies, args):
    """Each copy's power from its own toggles in the peak window.

    The tile's run measured the reference copy. Leakage stays, clock power goes
    with the toggles of each copy's clock nets, and the rest with the toggles of
    its other signals, each against the reference copy's.
    """
    with open(args.activity) as handle:
        rows = {row["instance"]: row for row in csv.DictReader(handle)}
    missing = [name for name in copies if name not in rows]
    if missing:
        sys.exit(f"ir_maps: no toggles of {' '.join(missing)} in {args.activity}")
    figures = {name: run_power_mw(args.tile_run, name) for name in ("power_mw", "leakage_power_mw", "clock_power_mw")}
    unread = [name for name, value in figures.items() if value is None]
    if unread:
        sys.exit(f"ir_maps: {args.tile_run} gives no {' '.join(unread)}")
    leakage, clock = figures["leakage_power_mw"], figures["clock_power_mw"]
    data = figures["power_mw"] - leakage - clock
    own = {name: leakage + clock * float(rows[name]["clock_ratio"]) + data * float(rows[name]["data_ratio"])
           for name in copies}
    return own, (f"each copy's own toggles in the peak window ({args.activity}) against {args.reference}'s, "
                 f"on the tile run's {leakage:.3f} mW leakage, {clock:.3f} mW clock and {data:.3f} mW other power")


def choose_power(args):
    """Peak power of each tile copy, and of the tile's cells for its own map, with where they came from."""
    out = pathlib.Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    tiles = [f"u_tile{k}" for k in range(args.tiles)]
    tile_cells = read_instance_powers(args.tile_run) if args.tile_run else None
    tile_mw = run_power_mw(args.tile_run) if args.tile_run else None

    if args.top_run:
        top_powers = read_instance_powers(args.top_run)
        if top_powers is None:
            sys.exit(f"ir_maps: the top's run {args.top_run} has no power report")
        missing = [name for name in tiles if name not in top_powers]
        if missing and len(missing) < len(tiles):
            sys.exit(f"ir_maps: no power of {' '.join(missing)} in {args.top_run}")
        if missing:
            # The top's run counts every copy at the power of the tile's own run,
            # and lists only the top's own cells.
            if tile_mw is None:
                sys.exit(f"ir_maps: {args.top_run} lists no tile copy, and {args.tile_run} has no power figure")
            top_own_mw = sum(top_powers.values()) * 1e3
            copies = {name: tile_mw for name in tiles}
            source = f"the top's own cells from its sign-off run {args.top_run} ({top_own_mw:.3f} mW), "
            if args.activity:
                copies, basis = own_activity(copies, args)
                source += basis
            else:
                source += f"each copy at the {tile_mw:.3f} mW of the tile's run {args.tile_run}, as that run counts it"
            top_powers.update({name: mw * 1e-3 for name, mw in copies.items()})
        else:
            copies = {name: top_powers[name] * 1e3 for name in tiles}
            source = f"each copy's power from the top's sign-off run {args.top_run}"
    else:
        top_powers = {}
        if tile_mw is not None:
            source = f"the tile's power from its sign-off run {args.tile_run} ({tile_mw:.3f} mW)"
        elif tile_cells:
            tile_mw = sum(tile_cells.values()) * 1e3
            source = f"the tile's power from the instance report of its sign-off run {args.tile_run} ({tile_mw:.3f} mW)"
        else:
            settings = check_floorplan.read_settings(args.top_settings)
            density = float(settings["peak_density"])
            width, height = block_size(args.tile_lef, "rtu_tile")
            tile_mw = density * width * height * 1e-3
            tile_cells = None
            reason = f"{args.tile_run} has no power figure" if args.tile_run else "no tile run is given"
            source = (f"estimate, {density} W/mm2 over the tile's {width} x {height} um outline ({tile_mw:.3f} mW), "
                      f"since {reason}")
        copies = {name: tile_mw for name in tiles}
        if args.activity and tile_cells:
            copies, basis = own_activity(copies, args)
            source += f"; {basis}"
        top_powers.update({name: mw * 1e-3 for name, mw in copies.items()})

    # The tile's map is drawn once, at the power of its cells, and scaled to each copy.
    map_mw = sum(tile_cells.values()) * 1e3 if tile_cells else (tile_mw or max(copies.values()))
    top_file = out / "top_power.txt"
    top_file.write_text("".join(f"{{{name}}} {watts:.6e}\n" for name, watts in sorted(top_powers.items())))
    tile_file = ""
    if tile_cells:
        tile_file = str(out / "tile_power.txt")
        pathlib.Path(tile_file).write_text("".join(f"{{{name}}} {watts:.6e}\n" for name, watts in sorted(tile_cells.items())))
        source += f", shared among the cells by the run's {len(tile_cells)} instance powers"
    if not args.top_run:
        source += "; the top's own cells at the estimated density"
    (out / "power.env").write_text(f"TILE_POWER_MW={map_mw:.6f}\nTILE_POWER_FILE={tile_file}\nTOP_POWER_FILE={top_file}\n")
    with open(out / "copies.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "power_mw", "map_scale"])
        writer.writerows([name, f"{mw:.6f}", f"{mw / map_mw:.6f}"] for name, mw in copies.items())
    busiest = max(copies, key=copies.get)
    source += f"; the busiest copy is {busiest} at {copies[busiest]:.3f} mW"
    (out / "power.txt").write_text(f"power: {source}\n")
    print(f"power: {source}")
    return 0


# MAPS
def read_log_settings(path):
    """Scale and supply that a drop analysis printed in its log."""
    text = pathlib.Path(path).read_text()
    match = re.search(r"^ir: .* at ([\d.]+) times peak, .*supply ([\d.]+) V", text, re.M)
    if not match:
        sys.exit(f"ir_maps: no scale and supply in {path}")
    return float(match.group(1)), float(match.group(2))


def read_voltages(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"ir_maps: {path} holds no voltage")
    return rows


def drop_mv(volts, supply, net):
    return (supply - volts) * 1e3 if net == "VDD" else volts * 1e3


def read_placements(def_path, macro, names):
    text = pathlib.Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = {}
    pattern = rf"^\s*- (\S+) {macro} .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, x, y, orientation in re.findall(pattern, text, re.M):
        found[name] = (int(x) / units, int(y) / units, orientation)
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit(f"ir_maps: {' '.join(missing)} not placed in {def_path}")
    return found


def tile_map(rows, supply, net, width, height):
    """Worst drop in each bin of the tile, in mV, and its worst pin, in the tile's own coordinates.

    The bins divide the tile exactly, so that a mirrored map lands on the same outline.
    """
    columns, lines = round(width / BIN_UM), round(height / BIN_UM)
    grid = np.full((lines, columns), -np.inf)
    x = np.array([float(row["X location"]) for row in rows])
    y = np.array([float(row["Y location"]) for row in rows])
    drop = np.array([drop_mv(float(row["Voltage"]), supply, net) for row in rows])
    np.maximum.at(grid, (np.clip((y * lines / height).astype(int), 0, lines - 1),
                         np.clip((x * columns / width).astype(int), 0, columns - 1)), drop)
    grid[np.isinf(grid)] = np.nan
    worst = int(np.argmax(drop))
    return grid, (rows[worst]["Instance"].replace("\\", ""), x[worst], y[worst], drop[worst])


def place(x, y, origin, width, height):
    """A point of the tile in the top's coordinates."""
    x0, y0, orientation = origin
    mirror_x, mirror_y = ORIENTATIONS[orientation]
    return x0 + (width - x if mirror_x else x), y0 + (height - y if mirror_y else y)


def oriented(grid, orientation):
    mirror_x, mirror_y = ORIENTATIONS[orientation]
    if mirror_x:
        grid = grid[:, ::-1]
    if mirror_y:
        grid = grid[::-1, :]
    return grid


def draw(path, panels, limit_mv, title, outline=None):
    """Panels of (label, [(grid, extent)], worst point), each on its own colour scale up to the limit.

    The die's overview (with an outline) puts every panel on one scale from 0 to the limit instead.
    """
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt

    colours = matplotlib.colormaps["viridis"].copy()
    colours.set_over("magenta")
    colours.set_bad("white")
    wide = outline is not None
    figure, axes = plt.subplots(1, len(panels), figsize=(9.6 if wide else 6.4, 4.4 if wide else 5.0),
                                constrained_layout=True)
    for axis, (label, pieces, worst) in zip(np.atleast_1d(axes), panels):
        if wide:
            low, high = 0.0, limit_mv
        else:
            low = min(float(np.nanmin(grid)) for grid, _ in pieces)
            high = max(min(max(float(np.nanmax(grid)) for grid, _ in pieces), limit_mv), low + 0.01)
        image = None
        for grid, extent in pieces:
            image = axis.imshow(grid, origin="lower", extent=extent, cmap=colours, vmin=low, vmax=high,
                                interpolation="nearest")
        if outline is not None:
            axis.plot(*outline, color="black", linewidth=0.8)
            axis.set_xlim(min(outline[0]), max(outline[0]))
            axis.set_ylim(min(outline[1]), max(outline[1]))
        if worst is not None:
            axis.plot(worst[0], worst[1], marker="x", color="red", markersize=8)
        axis.set_title(label, fontsize=9)
        axis.set_xlabel("x (um)", fontsize=8)
        axis.set_ylabel("y (um)", fontsize=8)
        axis.tick_params(labelsize=7)
        axis.set_aspect("equal")
        if not wide:
            bar = figure.colorbar(image, ax=axis, extend="max" if high >= limit_mv else "neither", shrink=0.8)
            bar.set_label("mV", fontsize=8)
            bar.ax.tick_params(labelsize=7)
    if wide:
        bar = figure.colorbar(image, ax=axes, extend="max", shrink=0.8)
        bar.set_label(f"mV, magenta above the limit of {limit_mv:.1f} mV", fontsize=8)
        bar.ax.tick_params(labelsize=7)
    figure.suptitle(title, fontsize=10)
    figure.savefig(path, dpi=90)
    plt.close(figure)


def combine(args):
    out = pathlib.Path(args.out_dir)
    (out / "maps").mkdir(parents=True, exist_ok=True)
    tiles = [f"u_tile{k}" for k in range(args.tiles)]
    limit_mv = args.limit / 100 * args.supply * 1e3

    for log in (args.top_log, args.tile_log):
        scale, supply = read_log_settings(log)
        if abs(scale - args.scale) > 1e-6 or abs(supply - args.supply) > 1e-6:
            sys.exit(f"ir_maps: {log} ran at {scale} times peak and {supply} V, not {args.scale} and {args.supply}")

    power_dir = pathlib.Path(args.power_dir)
    with open(power_dir / "copies.csv") as handle:
        scales = {row["instance"]: float(row["map_scale"]) for row in csv.DictReader(handle)}
    if sorted(scales) != sorted(tiles):
        sys.exit(f"ir_maps: {power_dir / 'copies.csv'} does not list exactly {' '.join(tiles)}")

    width, height = block_size(args.tile_lef, "rtu_tile")
    placements = read_placements(args.top_def, "rtu_tile", tiles)
    for name in tiles:
        if placements[name][2] not in ORIENTATIONS:
            sys.exit(f"ir_maps: {name} is placed {placements[name][2]}, which turns the tile")

    results = {}
    maps = {}
    top_cells = {}
    own_maps = {}
    for net in NETS:
        top_rows = read_voltages(pathlib.Path(args.top_dir) / f"{net}_voltage.csv")
        at_pins = {}
        own_points = []
        for row in top_rows:
            drop = drop_mv(float(row["Voltage"]), args.supply, net)
            if row["Instance"] in tiles:
                at_pins[row["Instance"]] = max(at_pins.get(row["Instance"], -math.inf), drop)
            else:
                own_points.append((float(row["X location"]), float(row["Y location"]), drop))
                if drop > top_cells.get(net, (-math.inf,))[0]:
                    top_cells[net] = (drop, row["Instance"].replace("\\", ""),
                                      float(row["X location"]), float(row["Y location"]))
        if net not in top_cells:
            sys.exit(f"ir_maps: no {net} voltage at any of the top's own cells")
        own_maps[net] = own_points
        missing = [name for name in tiles if name not in at_pins]
        if missing:
            sys.exit(f"ir_maps: no {net} voltage at the pins of {' '.join(missing)}")
        grid, (cell, x, y, tile_worst) = tile_map(read_voltages(pathlib.Path(args.tile_dir) / f"{net}_voltage.csv"),
                                                  args.supply, net, width, height)
        maps[net] = grid
        for name in tiles:
            total = at_pins[name] + tile_worst * scales[name]
            results[(name, net)] = {
                "top_mv": at_pins[name], "tile_mv": tile_worst * scales[name], "total_mv": total,
                "percent": total / (args.supply * 10), "cell": cell,
                "point": place(x, y, placements[name], width, height),
            }

    # The top's own cells see the top grid alone, against the whole limit.
    for net in NETS:
        drop, cell, x, y = top_cells[net]
        results[("top", net)] = {"top_mv": drop, "tile_mv": 0.0, "total_mv": drop,
                                 "percent": drop / (args.supply * 10), "cell": cell, "point": (x, y)}

    # SUMMARY
    rows = []
    for name in tiles:
        for net in NETS:
            result = results[(name, net)]
            rows.append({
                "instance": name, "orientation": ORIENTATION_NAMES[placements[name][2]], "net": net,
                "top_at_pins_mv": f"{result['top_mv']:.3f}", "tile_worst_mv": f"{result['tile_mv']:.3f}",
                "total_mv": f"{result['total_mv']:.3f}", "total_pct": f"{result['percent']:.3f}",
                "worst_x_um": f"{result['point'][0]:.2f}", "worst_y_um": f"{result['point'][1]:.2f}",
                "worst_cell": result["cell"], "verdict": "FAIL" if result["percent"] > args.limit else "PASS",
            })
    for net in NETS:
        result = results[("top", net)]
        rows.append({
            "instance": "top", "orientation": "", "net": net,
            "top_at_pins_mv": f"{result['top_mv']:.3f}", "tile_worst_mv": "",
            "total_mv": f"{result['total_mv']:.3f}", "total_pct": f"{result['percent']:.3f}",
            "worst_x_um": f"{result['point'][0]:.2f}", "worst_y_um": f"{result['point'][1]:.2f}",
            "worst_cell": result["cell"], "verdict": "FAIL" if result["percent"] > args.limit else "PASS",
        })
    with open(out / "summary.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    worst_name, worst_net = max((key for key in results if key[0] != "top"), key=lambda key: results[key]["percent"])
    worst = results[(worst_name, worst_net)]
    tile_failures = sum(result["percent"] > args.limit for key, result in results.items() if key[0] != "top")
    top_failures = sum(results[("top", net)]["percent"] > args.limit for net in NETS)
    failures = tile_failures + top_failures
    power = (power_dir / "power.txt").read_text().strip()
    lines = [power,
             f"drop at {args.scale:g} times peak, supply {args.supply} V, limit {args.limit:g}% ({limit_mv:.1f} mV) per rail",
             f"{'instance':<9} {'orient':<6} {'VDD top':>8} {'VDD tile':>9} {'VDD %':>6} "
             f"{'VSS top':>8} {'VSS tile':>9} {'VSS %':>6}  verdict"]
    for name in tiles:
        vdd, vss = results[(name, "VDD")], results[(name, "VSS")]
        verdict = "FAIL" if max(vdd["percent"], vss["percent"]) > args.limit else "PASS"
        lines.append(f"{name:<9} {ORIENTATION_NAMES[placements[name][2]]:<6} {vdd['top_mv']:>8.2f} {vdd['tile_mv']:>9.2f} {vdd['percent']:>6.2f} "
                     f"{vss['top_mv']:>8.2f} {vss['tile_mv']:>9.2f} {vss['percent']:>6.2f}  {verdict}")
    for net in NETS:
        result = results[("top", net)]
        lines.append(f"top's own cells, top grid only, {net}: {result['total_mv']:.2f} mV ({result['percent']:.2f}%) "
                     f"at ({result['point'][0]:.2f}, {result['point'][1]:.2f}) um, cell {result['cell']}  "
                     f"{'FAIL' if result['percent'] > args.limit else 'PASS'}")
    lines.append(f"worst instance: {worst_name} on {worst_net}, {worst['total_mv']:.2f} mV ({worst['percent']:.2f}%) "
                 f"at ({worst['point'][0]:.2f}, {worst['point'][1]:.2f}) um, cell {worst['cell']}")
    lines.append(f"IR maps: {'FAIL' if failures else 'PASS'}, {tile_failures} of {2 * len(tiles)} tile rails "
                 f"and {top_failures} of {len(NETS)} top rails over {args.limit:g}%")

    # PICTURES
    extent = lambda name: [placements[name][0], placements[name][0] + width,
                           placements[name][1], placements[name][1] + height]
    for name in tiles:
        panels = []
        for net in NETS:
            result = results[(name, net)]
            label = f"{net} {'drop' if net == 'VDD' else 'rise'}, worst {result['total_mv']:.2f} mV ({result['percent']:.2f}%)"
            grid = oriented(maps[net], placements[name][2]) * scales[name] + result["top_mv"]
            panels.append((label, [(grid, extent(name))], result["point"]))
        draw(out / "maps" / f"{name}.png", panels, limit_mv,
             f"{name} ({ORIENTATION_NAMES[placements[name][2]]}), top and tile drop at {args.scale:g} times peak, limit {limit_mv:.1f} mV")
    die = read_outline(args.top_def)
    panels = []
    for net in NETS:
        pieces = [(oriented(maps[net], placements[name][2]) * scales[name] + results[(name, net)]["top_mv"], extent(name))
                  for name in tiles]
        worst_here = max(tiles, key=lambda name: results[(name, net)]["percent"])
        panels.append((f"{net}: worst {worst_here}, {results[(worst_here, net)]['percent']:.2f}%", pieces,
                       results[(worst_here, net)]["point"]))
    draw(out / "maps" / "all.png", panels, limit_mv, f"Tile instances of rtu_top at {args.scale:g} times peak",
         outline=die)
    panels = []
    for net in NETS:
        result = results[("top", net)]
        panels.append((f"{net}: worst {result['total_mv']:.2f} mV ({result['percent']:.2f}%)",
                       [own_grid(own_maps[net], die)], result["point"]))
    draw(out / "maps" / "top_cells.png", panels, limit_mv,
         f"Top's own cells of rtu_top, top grid at {args.scale:g} times peak", outline=die)

    # The verdict comes last, so that a failure to draw is never read as a measured one.
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def own_grid(points, outline, bin_um=4.0):
    """Worst drop of the top's own cells in bins of bin_um over the die, and its extent."""
    x0, x1 = min(outline[0]), max(outline[0])
    y0, y1 = min(outline[1]), max(outline[1])
    columns, lines = math.ceil((x1 - x0) / bin_um), math.ceil((y1 - y0) / bin_um)
    grid = np.full((lines, columns), -np.inf)
    for x, y, drop in points:
        row = min(max(int((y - y0) / bin_um), 0), lines - 1)
        column = min(max(int((x - x0) / bin_um), 0), columns - 1)
        grid[row, column] = max(grid[row, column], drop)
    grid[np.isinf(grid)] = np.nan
    return grid, [x0, x0 + columns * bin_um, y0, y0 + lines * bin_um]


def read_outline(def_path):
    """The die's outline less the notch, as a closed line for the overview."""
    die, notch, _ = read_boxes(def_path)
    x0, y0, x1, y1 = die
    if notch is None:
        return [x0, x1, x1, x0, x0], [y0, y0, y1, y1, y0]
    nx0, ny0 = notch[0], notch[1]
    return [x0, x1, x1, nx0, nx0, x0, x0], [y0, y0, ny0, ny0, y1, y1, y0]


def read_boxes(def_path):
    text = pathlib.Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    notch = re.search(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    return die, ([float(v) / units for v in notch.groups()] if notch else None), units


def main():
    parser = argparse.ArgumentParser(description="Drop maps of every tile instance of rtu_top, top grid and tile grid added.")
    commands = parser.add_subparsers(dest="command", required=True)
    power = commands.add_parser("power", help="the tile's peak power, from the best source at hand")
    power.add_argument("out_dir")
    power.add_argument("--tile-run", help="the tile's whole sign-off run")
    power.add_argument("--top-run", help="the top's whole sign-off run, which gives each copy's power")
    power.add_argument("--top-settings", required=True, help="the top's flow settings, for the estimated density")
    power.add_argument("--tile-lef", nargs="+", required=True)
    power.add_argument("--activity", help="toggles of each copy in the peak window, from instance_activity.py")
    power.add_argument("--reference", default="u_tile0", help="the copy that the tile's own run measured")
    power.add_argument("--tiles", type=int, default=8)
    maps = commands.add_parser("combine", help="maps, worst points and verdict")
    maps.add_argument("out_dir")
    maps.add_argument("--top-dir", required=True, help="voltages of the top's analysis")
    maps.add_argument("--top-log", required=True)
    maps.add_argument("--top-def", required=True, help="the top's layout, for the tiles' places")
    maps.add_argument("--tile-dir", required=True, help="voltages of the tile's analysis")
    maps.add_argument("--tile-log", required=True)
    maps.add_argument("--tile-lef", nargs="+", required=True)
    maps.add_argument("--power-dir", required=True, help="the power step's folder: its note and each copy's power")
    maps.add_argument("--scale", type=float, default=1.25)
    maps.add_argument("--supply", type=float, default=0.7)
    maps.add_argument("--limit", type=float, default=3.0, help="percent of the supply, per rail")
    maps.add_argument("--tiles", type=int, default=8)
    args = parser.parse_args()
    return choose_power(args) if args.command == "power" else combine(args)


if __name__ == "__main__":
    sys.exit(main())
