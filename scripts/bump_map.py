#!/usr/bin/env python3
import argparse
import csv
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle

from top_bumps import PAD, PITCH, overlaps, read_bumps, read_outline


def lattice(die, notch):
    """Every bump site over the die, the notch's included, with the net of its column."""
    width, height = die[2] - die[0], die[3] - die[1]
    columns = int((width - PAD) // PITCH) + 1
    rows = int((height - PAD) // PITCH) + 1
    x0 = die[0] + (width - (columns - 1) * PITCH) / 2
    y0 = die[1] + (height - (rows - 1) * PITCH) / 2
    sites = []
    for column in range(columns):
        for row in range(rows):
            x, y = round(x0 + column * PITCH, 3), round(y0 + row * PITCH, 3)
            pad = (x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)
            owner = "cache" if overlaps(pad, notch) else "rtu_top"
            sites.append({"bump": f"B{column}_{row}", "net": "VDD" if column % 2 == 0 else "VSS",
                          "x_um": x, "y_um": y, "owner": owner})
    return sites


def check(sites, bumps):
    """The unit's bumps must be exactly the lattice's sites outside the notch."""
    faults = []
    ours = {site["bump"]: site for site in sites if site["owner"] == "rtu_top"}
    listed = {bump["bump"]: bump for bump in bumps}
    for name in sorted(set(ours) - set(listed)):
        faults.append(f"{name}: site outside the notch with no bump in the map")
    for name in sorted(set(listed) - set(ours)):
        faults.append(f"{name}: bump of the map on no site outside the notch")
    for name in sorted(set(ours) & set(listed)):
        site, bump = ours[name], listed[name]
        if (site["net"], site["x_um"], site["y_um"]) != (bump["net"], round(bump["x_um"], 3), round(bump["y_um"], 3)):
            faults.append(f"{name}: map gives {bump['net']} at ({bump['x_um']}, {bump['y_um']}), "
                          f"the lattice {site['net']} at ({site['x_um']}, {site['y_um']})")
    return faults


def picture(sites, die, notch, path):
    figure, axes = plt.subplots(figsize=(5.2, 5.2 * (die[3] - die[1]) / (die[2] - die[0]) + 0.6), dpi=100)
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, linewidth=1.2))
    axes.add_patch(Rectangle((notch[0], notch[1]), notch[2] - notch[0], notch[3] - notch[1],
                             facecolor="#e0e0e0", edgecolor="#606060", hatch="//", linewidth=0.8))
    colours = {"VDD": "#c0392b", "VSS": "#2c3e80"}
    for site in sites:
        x, y = site["x_um"] - PAD / 2, site["y_um"] - PAD / 2
        if site["owner"] == "cache":
            axes.add_patch(Rectangle((x, y), PAD, PAD, facecolor="white", edgecolor=colours[site["net"]],
                                     linestyle="--", linewidth=0.8))
        else:
            axes.add_patch(Rectangle((x, y), PAD, PAD, facecolor=colours[site["net"]], edgecolor="none"))
        axes.text(site["x_um"], site["y_um"] - PAD / 2 - 2, site["bump"], ha="center", va="top", fontsize=4.5)
    axes.text((notch[0] + notch[2]) / 2, (notch[1] + notch[3]) / 2 + PITCH / 2, "BVH cache", ha="center",
              va="center", fontsize=8, bbox={"facecolor": "white", "edgecolor": "none", "pad": 1})
    handles = [Rectangle((0, 0), 1, 1, facecolor=colours["VDD"]), Rectangle((0, 0), 1, 1, facecolor=colours["VSS"]),
               Rectangle((0, 0), 1, 1, facecolor="white", edgecolor="black", linestyle="--")]
    axes.legend(handles, ["VDD", "VSS", "cache's bump (notch)"], loc="upper center", bbox_to_anchor=(0.5, -0.1),
                ncol=3, fontsize=7, frameon=False)
    axes.set_xlim(die[0] - 5, die[2] + 5)
    axes.set_ylim(die[1] - 5, die[3] + 5)
    axes.set_aspect("equal")
    axes.tick_params(labelsize=6)
    axes.set_xlabel("x (um)", fontsize=7)
    axes.set_ylabel("y (um)", fontsize=7)
    axes.set_title(f"rtu_top bumps, {PITCH:g} um pitch, {PAD:g} um pads on M9", fontsize=8)
    figure.savefig(path, bbox_inches="tight")
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser(description="Bump table and picture of rtu_top, with the notch's bumps marked as the cache's.")
    parser.add_argument("bumps_csv", help="the unit's bump map from the flow")
    parser.add_argument("def_path", help="a DEF of the top with the notch's placement blockage")
    parser.add_argument("--table", required=True)
    parser.add_argument("--picture", required=True)
    args = parser.parse_args()

    die, notch, _ = read_outline(args.def_path)
    sites = lattice(die, notch)
    faults = check(sites, read_bumps(args.bumps_csv))
    for fault in faults:
        print(fault)
    if faults:
        print(f"bump map: FAIL, {len(faults)} faults against the {PITCH:g} um lattice")
        return 1

    with open(args.table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["bump", "net", "x_um", "y_um", "owner"])
        writer.writeheader()
        writer.writerows(sites)
    picture(sites, die, notch, args.picture)
    counts = {owner: sum(1 for site in sites if site["owner"] == owner) for owner in ("rtu_top", "cache")}
    print(f"bump map: {counts['rtu_top']} bumps of the unit and {counts['cache']} of the cache in the notch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
