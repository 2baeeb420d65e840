#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

WIRE = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE (\S+))? \( (-?\d+) (-?\d+)(?: -?\d+)? \) "
                  r"(?:\( (\S+) (\S+)(?: -?\d+)? \)|(\S+))")


def read_grid(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    if "SPECIALNETS" not in text:
        sys.exit(f"{def_path}: no special nets")

    # Via layers from the DEF's own vias, else from the kit's via names (VIA23 joins M2 and M3)
    via_layers = {}
    if "\nVIAS " in text:
        vias = text[text.index("\nVIAS "):text.index("END VIAS")]
        for name, body in re.findall(r"- (\S+)(.*?);", vias, re.S):
            metals = re.findall(r"\b(M\d+)\b", body)
            via_layers[name] = sorted(set(metals), key=lambda layer: int(layer[1:]))

    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    wires, vias, fill = [], Counter(), Counter()
    for block in section.split("\n    - ")[1:]:
        net = block.split()[0]
        for layer, width, shape, x1, y1, x2, y2, via in WIRE.findall(block):
            if via:
                layers = via_layers.get(via)
                if layers is None:
                    match = re.match(r"VIA(\d)(\d)", via)
                    layers = [f"M{match.group(1)}", f"M{match.group(2)}"] if match else [layer]
                vias[(net, "-".join(layers), via)] += 1
                continue
            if shape == "DRCFILL":
                fill[(net, layer)] += 1
                continue
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            wires.append({"net": net, "layer": layer, "width": int(width), "shape": shape or "STRIPE",
                          "vertical": x1 == x2, "centre": x1 if x1 == x2 else y1,
                          "length": abs(x2 - x1) + abs(y2 - y1)})
    return units, die, wires, vias, fill


def spacing(centres):
    """Most common distance between neighbouring centres, and every distinct one."""
    steps = Counter(b - a for a, b in zip(centres, centres[1:]))
    if not steps:
        return None, []
    return steps.most_common(1)[0][0], sorted(steps)


def layer_key(name):
    return int(name[1:]) if name[1:].isdigit() else 99


def note(def_path, title):
    units, die, wires, vias, fill = read_grid(def_path)
    um = lambda value: f"{value / units:.3f}".rstrip("0").rstrip(".")
    lines = [title, "=" * len(title), "",
             f"From the special nets of {def_path}. Die ({um(die[0])}, {um(die[1])}) to ({um(die[2])}, {um(die[3])}) um.",
             "Pitch is between straps of one net, offset is the first centre from the die's low edge,",
             "and a layer whose straps do not repeat evenly lists every spacing.", ""]

    groups = defaultdict(list)
    for wire in wires:
        groups[(wire["shape"], wire["layer"], wire["vertical"], wire["width"], wire["net"])].append(wire)

    for shape, heading in (("FOLLOWPIN", "Rails"), ("STRIPE", "Straps")):
        lines += [heading, "-" * len(heading), "",
                  f"{'layer':6} {'dir':4} {'net':4} {'width um':>9} {'count':>6} {'pitch um':>9} {'offset um':>10}  spacings um"]
        keys = sorted((key for key in groups if key[0] == shape), key=lambda key: (layer_key(key[1]), key[4], key[3]))
        for key in keys:
            _, layer, vertical, width, net = key
            centres = sorted({wire["centre"] for wire in groups[key]})
            pitch, steps = spacing(centres)
            low = die[0] if vertical else die[1]
            spread = "" if len(steps) <= 1 else ", ".join(um(step) for step in steps[:8]) + (" ..." if len(steps) > 8 else "")
            lines.append(f"{layer:6} {'V' if vertical else 'H':4} {net:4} {um(width):>9} {len(centres):>6} "
                         f"{um(pitch) if pitch else '-':>9} {um(centres[0] - low):>10}  {spread}")
        lines.append("")

    lines += ["Vias", "----", "", f"{'layers':8} {'net':4} {'count':>7}  via"]
    for (net, layers, via), count in sorted(vias.items(), key=lambda item: (layer_key(item[0][1].split("-")[0]), item[0])):
        lines.append(f"{layers:8} {net:4} {count:>7}  {via}")
    lines.append("")
    if fill:
        lines += ["Fill patches beside vias (DRCFILL)", "----------------------------------", ""]
        for (net, layer), count in sorted(fill.items(), key=lambda item: (layer_key(item[0][1]), item[0])):
            lines.append(f"{layer:6} {net:4} {count:>7}")
        lines.append("")
    return lines, wires


def main():
    parser = argparse.ArgumentParser(description="Note of a power grid's rails, straps and vias from a DEF's special nets.")
    parser.add_argument("def_path")
    parser.add_argument("--title", default="Power grid")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines, wires = note(args.def_path, args.title)
    if not any(wire["shape"] == "STRIPE" for wire in wires):
        print(f"{args.def_path}: no straps found")
        return 1
    open(args.out, "w").write("\n".join(lines))
    print(f"grid note: {len(wires)} wires of {args.def_path} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
