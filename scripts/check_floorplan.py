#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

CHECKS = ["utilization", "keepouts", "pins", "macros", "scan", "layers"]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# SETTINGS
def read_settings(path):
    """Source the flow's setup file in tclsh and return its plain variables as text."""
    script = f"""
        foreach name {{BUILD_DIR NETLIST}} {{
            if {{![info exists ::env($name)]}} {{ set ::env($name) . }}
        }}
        if {{[catch {{source {{{path}}}}} message]}} {{
            puts stderr $message
            exit 1
        }}
        foreach name [info globals] {{
            if {{[array exists ::$name] || $name in {{env argv argv0 argc}}}} continue
            puts "$name\t[string map {{\\n " "}} [set ::$name]]"
        }}
    """
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read {path}: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def tcl_words(text):
    """Split a Tcl list into its words, keeping nested braces inside a word."""
    words, current, depth, braced = [], [], 0, False
    for char in text:
        if depth == 0 and char.isspace():
            if current or braced:
                words.append("".join(current))
            current, braced = [], False
            continue
        if char == "{":
            depth += 1
            if depth == 1:
                braced = True
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                continue
        current.append(char)
    if current or braced:
        words.append("".join(current))
    return words


# LEF
def read_lef_sizes(paths):
    sizes, classes, dimensions, macro = {}, {}, {}, None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                    dimensions[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes, dimensions


# DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / design["units"] for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x), int(y), int(count_x) * int(step_x), int(count_y)))
    design["rows"] = rows

    components = {}
    block = section(text, "COMPONENTS")
    for entry in block.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / design["units"] if place else None,
            "y": int(place.group(3)) / design["units"] if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    block = section(text, "PINS")
    for entry in block.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pins[match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / design["units"] if place else None,
            "y": int(place.group(2)) / design["units"] if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    block = section(text, "NETS")
    for entry in block.split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    design["nets"] = nets
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", section(text, "SPECIALNETS")))
    design["blockages"] = re.findall(r"-\s+PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     section(text, "BLOCKAGES"), re.S)
    design["layer_blockages"] = [
        (layer, tuple(int(value) / design["units"] for value in box))
        for layer, *box in re.findall(r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                      section(text, "BLOCKAGES"))]
    design["special_wires"] = special_wires(section(text, "SPECIALNETS"), design["units"])
    return design


def special_wires(text, units):
    """Boxes of the straight special wires, by layer, in um."""
    wires = []
    pattern = r"(?:ROUTED|NEW)\s+(M\d|Pad)\s+(\d+)[^(;]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)"
    for layer, width, x1, y1, x2, y2 in re.findall(pattern, text):
        half = float(width) / 2
        x1, y1 = float(x1), float(y1)
        x2 = x1 if x2 == "*" else float(x2)
        y2 = y1 if y2 == "*" else float(y2)
        if x1 == x2:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        wires.append((layer, tuple(value / units for value in box)))
    return wires


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


# CHECKS
def check_utilization(design, sizes, settings, faults):
    units = design["units"]
    core = sum(width * count_y for _, _, width, count_y in design["rows"]) / units
    row_height = float(settings["row_height"])
    core_area = core * row_height
    cell_area = 0.0
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            faults.append(f"utilization: no LEF size for {component['master']}")
            return
        cell_area += sizes[component["master"]]
    utilization = cell_area / core_area
    # A block sized for its routed cells sets a floor below the target for the
    # floorplan and placement, and the routed layout is held to the target.
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    floor = float(settings.get("utilization_floor", target))
    print(f"utilization: {100 * utilization:.1f}% of a {core_area:.0f} um2 core "
          f"(target {100 * target:.1f}%, {100 * floor:.1f} to {100 * (target + tolerance):.1f}% before routing)")
    if not floor <= utilization <= target + tolerance:
        faults.append(f"utilization {100 * utilization:.1f}% outside {100 * floor:.1f} to {100 * (target + tolerance):.1f}%")


def check_keepouts(design, settings, faults):
    keepouts = [tuple(float(v) for v in tcl_words(box)) for box in tcl_words(settings.get("keepouts", ""))]
    print(f"keep-outs: {len(keepouts)} in the settings, {len(design['blockages'])} placement blockages in the layout")
    if len(keepouts) != len(design["blockages"]):
        faults.append(f"keep-outs: {len(keepouts)} set, {len(design['blockages'])} placement blockages in the layout")
    for box in keepouts:
        inside = [name for name, c in design["components"].items()
                  if c["x"] is not None and box[0] <= c["x"] < box[2] and box[1] <= c["y"] < box[3]]
        if inside:
            faults.append(f"keep-out {box} holds {len(inside)} cells, such as {inside[0]}")


def overlap_area(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


NOTCH_STANDOFF = 0.3


def check_notch(design, dimensions, settings, faults):
    """The one keep-out of an L-shaped block: a corner of the die that holds no rows, cells or wires of ours."""
    llx, lly, urx, ury = design["die"]
    units = design["units"]
    if len(design["blockages"]) != 1:
        faults.append(f"notch: {len(design['blockages'])} placement blockages, one expected")
        return
    notch = tuple(int(value) / units for value in design["blockages"][0])
    corner = settings["notch_corner"]
    corners = {"north_east": (notch[2] == urx and notch[3] == ury), "north_west": (notch[0] == llx and notch[3] == ury),
               "south_east": (notch[2] == urx and notch[1] == lly), "south_west": (notch[0] == llx and notch[1] == lly)}
    width_share = (notch[2] - notch[0]) / (urx - llx)
    height_share = (notch[3] - notch[1]) / (ury - lly)
    print(f"notch: ({notch[0]:.2f}, {notch[1]:.2f}) to ({notch[2]:.2f}, {notch[3]:.2f}) um, "
          f"{100 * width_share:.1f}% of the width and {100 * height_share:.1f}% of the height")
    if not corners[corner]:
        faults.append(f"notch: not in the {corner} corner of the die")
    wanted = [float(value) for value in tcl_words(settings["notch_share"])]
    tolerance = float(settings["notch_tolerance"])
    if abs(width_share - wanted[0]) > tolerance or abs(height_share - wanted[1]) > tolerance:
        faults.append(f"notch: {100 * width_share:.1f}% x {100 * height_share:.1f}% of the die, "
                      f"against {100 * wanted[0]:.0f}% x {100 * wanted[1]:.0f}% within {100 * tolerance:.0f}%")

    # A layer's blockage may stand off the notch's inner edges, where pins and
    # rail ends would otherwise touch it, by up to NOTCH_STANDOFF um.
    covered = {layer for layer, box in design["layer_blockages"]
               if notch[0] <= box[0] <= notch[0] + NOTCH_STANDOFF and notch[1] <= box[1] <= notch[1] + NOTCH_STANDOFF
               and box[2] == notch[2] and box[3] == notch[3]}
    uncovered = [layer for layer in LAYER_ORDER if layer.startswith("M") and layer not in covered]
    if uncovered:
        faults.append(f"notch: no routing blockage over it on {' '.join(uncovered)}")
    rows = [row for row in design["rows"]
            if overlap_area(notch, ((row[0]) / units, row[1] / units, (row[0] + row[2]) / units,
                                    row[1] / units + float(settings["row_height"]) * row[3])) > 0]
    if rows:
        faults.append(f"notch: {len(rows)} rows reach into it")
    inside = []
    for name, component in design["components"].items():
        if component["x"] is None:
            continue
        width, height = dimensions.get(component["master"], (0.0, 0.0))
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if overlap_area(notch, box) > 0 or (notch[0] <= box[0] < notch[2] and notch[1] <= box[1] < notch[3]):
            inside.append(name)
    if inside:
        faults.append(f"notch: {len(inside)} cells in it, such as {inside[0]}")
    wires = [layer for layer, box in design["special_wires"] if overlap_area(notch, box) > 0]
    if wires:
        faults.append(f"notch: {len(wires)} supply wires in it, such as one on {wires[0]}")


def side_of(pin, design, notch, tolerance=0.5):
    """The edges that a pin lies on: the die's sides, and the notch's inner sides."""
    llx, lly, urx, ury = design["die"]
    x, y = pin["x"], pin["y"]
    sides = set()
    if abs(x - llx) < tolerance:
        sides.add("west")
    if abs(x - urx) < tolerance:
        sides.add("east")
    if abs(y - lly) < tolerance:
        sides.add("south")
    if abs(y - ury) < tolerance:
        sides.add("north")
    if notch:
        if abs(x - notch[0]) < tolerance and notch[1] <= y <= notch[3]:
            sides.add("notch_west")
        if abs(y - notch[1]) < tolerance and notch[0] <= x <= notch[2]:
            sides.add("notch_south")
    return sides


def check_pin_sides(design, settings, faults):
    words = tcl_words(settings["pin_sides"])
    rules = [(side, tcl_words(patterns)) for side, patterns in zip(words[0::2], words[1::2])]
    notch = None
    if len(design["blockages"]) == 1:
        notch = tuple(int(value) / design["units"] for value in design["blockages"][0])
    counts = {side: 0 for side, _ in rules}
    misplaced, unruled = [], []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        side = next((side for side, patterns in rules if any(fnmatch.fnmatchcase(base, p) for p in patterns)), None)
        if side is None:
            unruled.append(name)
        elif pin["x"] is None or side not in side_of(pin, design, notch):
            misplaced.append(f"{name} not on the {side} side")
        else:
            counts[side] += 1
    print("pin sides: " + ", ".join(f"{side} {count}" for side, count in counts.items()))
    if unruled:
        faults.append(f"pins: {len(unruled)} signal pins have no side in the settings, such as {unruled[0]}")
    if misplaced:
        faults.append(f"pins: {len(misplaced)} off their side, such as {misplaced[0]}")


def check_pins(design, settings, faults):
    if "pin_sides" in settings:
        check_pin_sides(design, settings, faults)
        return
    llx, lly, urx, ury = design["die"]
    edge = settings["pin_edge"]
    groups = tcl_words(settings["pin_groups"])
    order = []
    for group, ports in zip(groups[0::2], groups[1::2]):
        for port in tcl_words(ports):
            order.append((group, port))
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    misplaced = []
    for name, pin in signal_pins.items():
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        on_edge = {"top": abs(pin["y"] - ury) < 0.5, "bottom": abs(pin["y"] - lly) < 0.5,
                   "left": abs(pin["x"] - llx) < 0.5, "right": abs(pin["x"] - urx) < 0.5}[edge]
        if not on_edge:
            misplaced.append(f"{name} at ({pin['x']:.2f}, {pin['y']:.2f})")
    print(f"pins: {len(signal_pins)} signal pins, {len(signal_pins) - len(misplaced)} on the {edge} edge")
    if misplaced:
        faults.append(f"pins off the {edge} edge: {len(misplaced)}, such as {misplaced[0]}")

    spans = []
    for group in groups[0::2]:
        ports = [port for name, port in order if name == group]
        xs = [pin["x"] for name, pin in signal_pins.items() if pin["x"] is not None
              and any(name == port or name.startswith(port + "[") for port in ports)]
        if not xs:
            faults.append(f"pins: group {group} has no pin")
            continue
        spans.append((group, min(xs), max(xs)))
    for (first, _, first_end), (second, second_start, _) in zip(spans, spans[1:]):
        if first_end >= second_start:
            faults.append(f"pins: group {first} reaches past the start of {second}")
    print("pin order: " + ", ".join(f"{group} {start:.1f}-{end:.1f}" for group, start, end in spans))


def check_macros(design, classes, settings, faults):
    wanted = dict(zip(tcl_words(settings.get("macro_orientations", ""))[0::2],
                      tcl_words(settings.get("macro_orientations", ""))[1::2]))
    macros = {name: c for name, c in design["components"].items() if classes.get(c["master"]) == "BLOCK"}
    def_orient = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FE", "MYR90": "FW"}
    print(f"macros: {len(macros)} placed, {len(wanted)} orientation rules")
    for name, macro in macros.items():
        rule = next((orient for pattern, orient in wanted.items() if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        if rule is None:
            faults.append(f"macro {name} has no orientation rule")
        elif macro["orient"] != def_orient.get(rule, rule):
            faults.append(f"macro {name} is {macro['orient']}, not {rule} ({def_orient.get(rule, rule)})")


def check_scan(design, settings, faults):
    components = design["components"]
    pin_net = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net

    def reach(net):
        """Scan inputs and nets reached from a net through buffers and inverters alone."""
        found, nets, frontier = [], {net}, [net]
        while frontier:
            current = frontier.pop()
            for inst, pin in design["nets"].get(current, []):
                master = components.get(inst, {}).get("master", "")
                if pin == "SI":
                    found.append(inst)
                elif pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINVDC")) and (inst, "Y") in pin_net:
                    following = pin_net[(inst, "Y")]
                    if following not in nets:
                        nets.add(following)
                        frontier.append(following)
        return found, nets

    flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    # Spare flops have their scan pins tied and stay off the chains.
    prefix = settings.get("spare_prefix")
    spares = {name for name in flops if prefix and name.startswith(prefix)}
    if spares:
        print(f"scan: {len(spares)} spare flops off the chains")
    flops -= spares
    plain = [name for name, c in components.items() if re.match(r"DFFHQN|DFFHQx|DFFL", c["master"])]
    if plain:
        faults.append(f"scan: {len(plain)} flops without scan, such as {plain[0]}")
    chains = int(settings["scan_chains"])
    seen = set()
    for chain in range(chains):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        out_net = design["pins"].get(f"scan_out[{chain}]", {}).get("net")
        length, reaches_out = 0, False
        while net is not None:
            scan_inputs, nets = reach(net)
            if len(scan_inputs) > 1:
                faults.append(f"scan chain {chain}: net {net} feeds {len(scan_inputs)} scan inputs")
                break
            if not scan_inputs:
                reaches_out = out_net in nets
                break
            inst = scan_inputs[0]
            if inst in seen:
                faults.append(f"scan chain {chain}: {inst} is on the chains twice")
                break
            seen.add(inst)
            length += 1
            net = pin_net.get((inst, "QN"))
        print(f"scan chain {chain}: {length} flops" + ("" if reaches_out else ", not reaching its scan_out"))
        if length == 0 or not reaches_out:
            faults.append(f"scan chain {chain}: {length} flops, {'ends at' if reaches_out else 'does not reach'} scan_out[{chain}]")
    missing = flops - seen
    if missing:
        faults.append(f"scan: {len(missing)} of {len(flops)} scan flops on no chain, such as {sorted(missing)[0]}")
    if f"scan_in[{chains}]" in design["pins"] or f"scan_out[{chains}]" in design["pins"]:
        faults.append(f"scan: more scan ports than {chains} chains")


def check_layers(design, settings, limits, faults):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer")
    power_pin_layer = settings.get("power_pin_layer")
    print(f"layers: signal {settings['min_routing_layer']}-{settings['max_routing_layer']}, "
          f"power pins {power_pin_layer or 'none'}; limits {top_layer}, supply {supply_layer}")
    if top_layer and settings["max_routing_layer"] != top_layer:
        faults.append(f"routing: the flow routes up to {settings['max_routing_layer']}, the limit is {top_layer}")
    if supply_layer and power_pin_layer and LAYER_ORDER.index(power_pin_layer) > LAYER_ORDER.index(supply_layer):
        faults.append(f"routing: power pins on {power_pin_layer}, above {supply_layer}")
    ceiling = LAYER_ORDER.index(top_layer) if top_layer else len(LAYER_ORDER)
    for name, pin in design["pins"].items():
        if pin["layer"] and pin["use"] not in ("POWER", "GROUND") and LAYER_ORDER.index(pin["layer"]) > ceiling:
            faults.append(f"routing: pin {name} on {pin['layer']}, above {top_layer}")
    supply_ceiling = LAYER_ORDER.index(supply_layer) if supply_layer else len(LAYER_ORDER)
    for layer in design["special_layers"]:
        if LAYER_ORDER.index(layer) > supply_ceiling:
            faults.append(f"routing: supply wires on {layer}, above {supply_layer}")


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed block (DEF) and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--checks", default=",".join(CHECKS),
                        help=f"comma-separated subset of {','.join(CHECKS)}; the others are reported as not run")
    parser.add_argument("--lef", nargs="*",
                        default=[os.environ.get("KIT_TECH_LEF", "")] + os.environ.get("KIT_CELL_LEFS", "").split())
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    sizes, classes, dimensions = read_lef_sizes([path for path in args.lef if path])
    design = read_def(args.def_file)
    chosen = args.checks.split(",")
    unknown = [name for name in chosen if name not in CHECKS]
    if unknown:
        sys.exit(f"check_floorplan: unknown checks {' '.join(unknown)}")

    faults = []
    if "utilization" in chosen:
        check_utilization(design, sizes, settings, faults)
    if "keepouts" in chosen:
        if "notch_corner" in settings:
            check_notch(design, dimensions, settings, faults)
        else:
            check_keepouts(design, settings, faults)
    if "pins" in chosen:
        check_pins(design, settings, faults)
    if "macros" in chosen:
        check_macros(design, classes, settings, faults)
    if "scan" in chosen:
        check_scan(design, settings, faults)
    if "layers" in chosen:
        check_layers(design, settings, limits, faults)
    left_out = [name for name in CHECKS if name not in chosen]
    if left_out:
        print(f"not run: {' '.join(left_out)}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"floorplan check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
