#!/usr/bin/env python3
import argparse
import contextlib
import io
import pathlib
import re
import sys

import check_floorplan


def measure(def_path, sizes, settings, routed):
    """Utilization by the floorplan check's own rule: every component's LEF area over the rows' area.

    A routed layout is held to the target and its tolerance on both sides.
    """
    design = check_floorplan.read_def(def_path)
    faults = []
    printed = io.StringIO()
    with contextlib.redirect_stdout(printed):
        check_floorplan.check_utilization(design, sizes, settings, faults)
    figure = re.search(r"utilization: ([\d.]+)% of a (\d+) um2 core", printed.getvalue())
    if not figure:
        faults.append(f"no utilization figure in {printed.getvalue().strip()!r}")
        return None, None, len(design["components"]), faults
    utilization = float(figure.group(1))
    if routed:
        target = 100 * float(settings["utilization"])
        tolerance = 100 * float(settings["utilization_tolerance"])
        faults = [] if abs(utilization - target) <= tolerance + 0.05 else [
            f"utilization {utilization:.1f}% outside {target - tolerance:.1f} to {target + tolerance:.1f}% once routed"]
    return utilization, float(figure.group(2)), len(design["components"]), faults


def main():
    parser = argparse.ArgumentParser(description="Utilization of the tile at each stage, against the floorplan settings.")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="a stage and its DEF, before fill")
    parser.add_argument("--routed", action="append", default=[], metavar="NAME",
                        help="a stage that is routed, and held to the target on both sides")
    parser.add_argument("--settings", required=True, help="the tile's flow settings (utilization and its tolerance)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", help="table of the figures")
    args = parser.parse_args()

    settings = check_floorplan.read_settings(args.settings)
    sizes, _, _ = check_floorplan.read_lef_sizes(args.lef)
    target = 100 * float(settings["utilization"])
    tolerance = 100 * float(settings["utilization_tolerance"])
    floor = 100 * float(settings.get("utilization_floor", settings["utilization"]))
    lines = [f"{'stage':<10} {'cells':>7} {'core um2':>9} {'util %':>7}  verdict  layout"]
    failures = 0
    for stage in args.stage:
        name, _, def_path = stage.partition("=")
        if not def_path or not pathlib.Path(def_path).is_file():
            print(f"FAIL {name}: no layout {def_path!r}")
            failures += 1
            continue
        utilization, core, cells, faults = measure(def_path, sizes, settings, name in args.routed)
        for fault in faults:
            print(f"FAIL {name}: {fault}")
        failures += bool(faults)
        if utilization is None:
            continue
        lines.append(f"{name:<10} {cells:>7} {core:>9.0f} {utilization:>7.1f}  {'FAIL' if faults else 'PASS':<7}  {def_path}")
    lines.append(f"tile utilization: {'FAIL' if failures else 'PASS'} against {target - tolerance:.1f} to "
                 f"{target + tolerance:.1f}% once routed and {floor:.1f} to {target + tolerance:.1f}% before "
                 "(cells, taps and end caps over the rows' area)")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.out).write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
