#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import sys

FLAVOURS = ("RVT", "LVT", "SLVT")
LEFT_OUT = {"WELLTAP": "taps", "SPACER": "fillers and decaps", "ENDCAP": "end caps"}


# LIBRARIES
def read_liberty_flavours(paths):
    """Threshold flavour of every Liberty cell, by the flavour in its file's name."""
    flavours = {}
    for path in paths:
        match = re.search(r"_(RVT|LVT|SLVT|SRAM)_", pathlib.Path(path).name)
        if not match:
            sys.exit(f"slvt_share: no threshold flavour in the name of {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                cell = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if not cell:
                    continue
                name = cell.group(1)
                if flavours.get(name, match.group(1)) != match.group(1):
                    sys.exit(f"slvt_share: {name} is {flavours[name]} and {match.group(1)}")
                flavours[name] = match.group(1)
    return flavours


def read_lef_classes(paths):
    classes, macro = {}, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = [word for word in words[1:] if word != ";"]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return classes


# DEF
def read_masters(path):
    """Master of every component of a DEF."""
    masters = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                masters[words[1]] = words[2]
    sys.exit(f"slvt_share: no COMPONENTS section in {path}")


# COUNT
def count(def_path, classes, flavours):
    """Standard cells with a Liberty view by flavour, and what was left out, of one level."""
    counts = {flavour: 0 for flavour in FLAVOURS}
    left_out = {}
    faults = []
    for name, master in read_masters(def_path).items():
        kind = classes.get(master)
        if kind is None:
            faults.append(f"{name}: master {master} is in no LEF")
            continue
        if kind[0] == "BLOCK":
            left_out["blocks"] = left_out.get("blocks", 0) + 1
            continue
        if kind[0] == "ENDCAP" or (len(kind) > 1 and kind[1] in LEFT_OUT):
            group = LEFT_OUT["ENDCAP" if kind[0] == "ENDCAP" else kind[1]]
            left_out[group] = left_out.get(group, 0) + 1
            continue
        if kind[0] != "CORE":
            faults.append(f"{name}: master {master} of class {' '.join(kind)} is no standard cell")
            continue
        flavour = flavours.get(master)
        if flavour is None:
            left_out["cells without a Liberty view"] = left_out.get("cells without a Liberty view", 0) + 1
            continue
        if flavour not in counts:
            faults.append(f"{name}: master {master} is of flavour {flavour}")
            continue
        counts[flavour] += 1
    return counts, left_out, faults


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells at each level of the hierarchy.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF",
                        help="a level and its layout; the instances of a hardened block count at its own level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of the counted cells")
    parser.add_argument("--out", help="table of the figures")
    args = parser.parse_args()

    classes = read_lef_classes(args.lef)
    flavours = read_liberty_flavours(args.liberty)
    lines = [f"{'level':<10} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7}  verdict  layout"]
    notes = []
    failures = 0
    for level in args.level:
        name, _, def_path = level.partition("=")
        if not def_path or not pathlib.Path(def_path).is_file():
            print(f"FAIL {name}: no layout {def_path!r}")
            failures += 1
            continue
        counts, left_out, faults = count(def_path, classes, flavours)
        total = sum(counts.values())
        for fault in faults[:5]:
            print(f"FAIL {name}: {fault}")
        if total == 0:
            faults.append("no cell counted")
            print(f"FAIL {name}: no cell counted")
        share = 100.0 * counts["SLVT"] / max(total, 1)
        verdict = "FAIL" if faults or share > args.limit else "PASS"
        failures += verdict == "FAIL"
        lines.append(f"{name:<10} {total:>7} {counts['RVT']:>7} {counts['LVT']:>7} {counts['SLVT']:>7} "
                     f"{share:>7.1f}  {verdict:<7}  {def_path}")
        notes.append(f"{name}: left out " + (", ".join(f"{number} {group}" for group, number in sorted(left_out.items()))
                                              or "nothing"))
    lines.append(f"SLVT share: {'FAIL' if failures else 'PASS'} against at most {args.limit:g}% at each level")
    text = "\n".join(lines + notes) + "\n"
    print(text, end="")
    if args.out:
        pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.out).write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
